# Partition cells whose hold buffers lost their name prefix
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- delay_1 BUFx2_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_a DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_b DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_c DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_d DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_e DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_f DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_g DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_h DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
