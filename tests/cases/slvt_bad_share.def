# Partition cells with two SLVT cells among five, and fillers that must not dilute them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- u_a NAND2xp33_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
- u_b DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
- u_c INVx2_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_d NOR2xp33_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_e BUFx2_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- FILLER_6 FILLER_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- FILLER_7 FILLER_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- FILLER_8 FILLER_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
