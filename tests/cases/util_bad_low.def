# Partition at the floorplan whose rows hold far fewer cells than the starting utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 810 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1080 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_a DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
- u_b DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
- u_c INVx2_ASAP7_75t_L + PLACED ( 0 540 ) FS ;
- u_d NAND2xp33_ASAP7_75t_L + PLACED ( 0 810 ) N ;
- u_e BUFx2_ASAP7_75t_L + PLACED ( 0 1080 ) FS ;
END COMPONENTS
END DESIGN
