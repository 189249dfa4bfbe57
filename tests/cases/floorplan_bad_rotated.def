# Partition with a register file turned by 180 degrees
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18360 30240 ) ;
ROW ROW_0 asap7sc7p5t 10530 1080 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 10530 1350 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 10530 1620 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 10530 1890 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 10530 2160 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 10530 2430 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 10530 2700 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 10530 2970 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 10530 3240 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 10530 3510 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 10530 3780 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 10530 4050 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 10530 4320 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 10530 4590 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 10530 4860 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 10530 5130 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 10530 5400 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 10530 5670 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 10530 5940 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 10530 6210 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 10530 6480 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 10530 6750 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 10530 7020 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 10530 7290 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 10530 7560 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 10530 7830 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 10530 8100 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 10530 8370 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 10530 8640 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 10530 8910 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 10530 9180 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 10530 9450 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 10530 9720 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 10530 9990 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 10530 10260 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 10530 10530 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 10530 10800 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 10530 11070 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 10530 11340 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 10530 11610 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 10530 11880 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 10530 12150 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 10530 12420 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 10530 12690 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 10530 12960 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 10530 13230 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 10530 13500 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 10530 13770 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 10530 14040 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 10530 14310 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 10530 14580 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 10530 14850 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 10530 15120 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 10530 15390 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 10530 15660 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 10530 15930 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 10530 16200 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 10530 16470 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 10530 16740 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 10530 17010 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 10530 17280 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 10530 17550 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 10530 17820 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 10530 18090 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 10530 18360 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 10530 18630 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 10530 18900 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 10530 19170 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 10530 19440 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 10530 19710 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 10530 19980 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 10530 20250 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 10530 20520 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 10530 20790 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 10530 21060 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 10530 21330 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 10530 21600 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 10530 21870 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 10530 22140 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 10530 22410 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 10530 22680 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 10530 22950 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 10530 23220 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 10530 23490 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 10530 23760 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 10530 24030 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 10530 24300 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 10530 24570 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 10530 24840 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 10530 25110 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 10530 25380 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 10530 25650 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 10530 25920 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 10530 26190 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 10530 26460 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 10530 26730 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 10530 27000 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 10530 27270 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 10530 27540 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 10530 27810 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 10530 28080 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 10530 28350 FS DO 125 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 10530 28620 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 10530 28890 FS DO 125 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_tags fakeregfile_64x64 + FIXED ( 1080 1080 ) S + HALO 1080 1080 1080 1080 ;
    - u_chain0 SDFHx1_ASAP7_75t_L + PLACED ( 12960 7020 ) N ;
    - u_chain1 SDFHx1_ASAP7_75t_L + PLACED ( 12960 12420 ) N ;
    - u_chain2 SDFHx1_ASAP7_75t_L + PLACED ( 12960 17820 ) N ;
    - u_chain3 SDFHx1_ASAP7_75t_L + PLACED ( 12960 23220 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 18360 4812 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 18360 6732 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 18360 8652 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 18360 10572 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 18360 12492 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 18360 14412 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 18360 16332 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 18360 18252 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 18360 20172 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 18360 22092 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_chain0 CLK ) ( u_chain1 CLK ) ( u_chain2 CLK ) ( u_chain3 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_chain0 SE ) ( u_chain1 SE ) ( u_chain2 SE ) ( u_chain3 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_chain3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
