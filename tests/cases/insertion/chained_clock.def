VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 2700 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 2970 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2052 3240 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2052 3510 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2052 3780 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2052 4050 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2052 4320 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2052 4590 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2052 4860 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2052 5130 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2052 5400 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2052 5670 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2052 5940 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2052 6210 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2052 6480 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2052 6750 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2052 7020 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2052 7290 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2052 7560 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2052 7830 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2052 8100 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2052 8370 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2052 8640 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2052 8910 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2052 9180 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2052 9450 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2052 9720 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2052 9990 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2052 10260 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2052 10530 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2052 10800 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2052 11070 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2052 11340 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2052 11610 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2052 11880 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2052 12150 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2052 12420 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2052 12690 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2052 12960 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2052 13230 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2052 13500 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2052 13770 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2052 14040 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2052 14310 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2052 14580 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2052 14850 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2052 15120 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2052 15390 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2052 15660 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2052 15930 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2052 16200 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2052 16470 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2052 16740 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2052 17010 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2052 17280 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2052 17550 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2052 17820 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2052 18090 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2052 18360 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2052 18630 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2052 18900 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2052 19170 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2052 19440 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2052 19710 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2052 19980 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2052 20250 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2052 20520 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2052 20790 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2052 21060 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2052 21330 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2052 21600 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2052 21870 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2052 22140 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2052 22410 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2052 22680 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2052 22950 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2052 23220 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2052 23490 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2052 23760 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2052 24030 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2052 24300 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2052 24570 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2052 24840 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2052 25110 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2052 25380 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2052 25650 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2052 25920 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2052 26190 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2052 26460 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2052 26730 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2052 27000 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2052 27270 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2052 27540 N DO 480 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - u_clock_delay0 BUFx2_ASAP7_75t_R + PLACED ( 2052 14850 ) FS ;
    - u_clock_delay1 BUFx2_ASAP7_75t_R + PLACED ( 3240 14850 ) FS ;
    - u_clock_delay10 BUFx2_ASAP7_75t_R + PLACED ( 12420 14850 ) FS ;
    - u_clock_delay11 BUFx2_ASAP7_75t_R + PLACED ( 13284 14850 ) FS ;
    - u_clock_delay12 BUFx2_ASAP7_75t_R + PLACED ( 14040 14850 ) FS ;
    - u_clock_delay13 BUFx2_ASAP7_75t_R + PLACED ( 14904 14850 ) FS ;
    - u_clock_delay14 BUFx2_ASAP7_75t_R + PLACED ( 15606 14850 ) FS ;
    - u_clock_delay15 BUFx2_ASAP7_75t_R + PLACED ( 16524 14850 ) FS ;
    - u_clock_delay16 BUFx2_ASAP7_75t_R + PLACED ( 17280 14850 ) FS ;
    - u_clock_delay17 BUFx2_ASAP7_75t_R + PLACED ( 18252 14850 ) FS ;
    - u_clock_delay18 BUFx2_ASAP7_75t_R + PLACED ( 19116 14850 ) FS ;
    - u_clock_delay19 BUFx2_ASAP7_75t_R + PLACED ( 20142 14850 ) FS ;
    - u_clock_delay2 BUFx2_ASAP7_75t_R + PLACED ( 4428 14850 ) FS ;
    - u_clock_delay20 BUFx2_ASAP7_75t_R + PLACED ( 21168 14850 ) FS ;
    - u_clock_delay21 BUFx2_ASAP7_75t_R + PLACED ( 22356 14850 ) FS ;
    - u_clock_delay22 BUFx2_ASAP7_75t_R + PLACED ( 23544 14850 ) FS ;
    - u_clock_delay23 BUFx2_ASAP7_75t_R + PLACED ( 24894 14850 ) FS ;
    - u_clock_delay3 BUFx2_ASAP7_75t_R + PLACED ( 5562 14850 ) FS ;
    - u_clock_delay4 BUFx2_ASAP7_75t_R + PLACED ( 6696 14850 ) FS ;
    - u_clock_delay5 BUFx2_ASAP7_75t_R + PLACED ( 7722 14850 ) FS ;
    - u_clock_delay6 BUFx2_ASAP7_75t_R + PLACED ( 8748 14850 ) FS ;
    - u_clock_delay7 BUFx2_ASAP7_75t_R + PLACED ( 9774 14850 ) FS ;
    - u_clock_delay8 BUFx2_ASAP7_75t_R + PLACED ( 10692 14850 ) FS ;
    - u_clock_delay9 BUFx2_ASAP7_75t_R + PLACED ( 11610 14850 ) FS ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 26622 14580 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 26406 15390 ) FS ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 26460 14850 ) FS ;
    - u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 26622 15120 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 26460 14580 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 14931 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 29958 14931 ) N ;
    - q + NET s3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 29958 15027 ) N ;
END PINS
NETS 31 ;
    - c1 ( u_clock_delay1 A ) ( u_clock_delay0 Y ) + USE SIGNAL ;
    - c10 ( u_clock_delay9 Y ) ( u_clock_delay10 A ) + USE SIGNAL ;
    - c11 ( u_clock_delay11 A ) ( u_clock_delay10 Y ) + USE SIGNAL ;
    - c12 ( u_clock_delay12 A ) ( u_clock_delay11 Y ) + USE SIGNAL ;
    - c13 ( u_clock_delay13 A ) ( u_clock_delay12 Y ) + USE SIGNAL ;
    - c14 ( u_clock_delay14 A ) ( u_clock_delay13 Y ) + USE SIGNAL ;
    - c15 ( u_clock_delay15 A ) ( u_clock_delay14 Y ) + USE SIGNAL ;
    - c16 ( u_clock_delay16 A ) ( u_clock_delay15 Y ) + USE SIGNAL ;
    - c17 ( u_clock_delay17 A ) ( u_clock_delay16 Y ) + USE SIGNAL ;
    - c18 ( u_clock_delay18 A ) ( u_clock_delay17 Y ) + USE SIGNAL ;
    - c19 ( u_clock_delay19 A ) ( u_clock_delay18 Y ) + USE SIGNAL ;
    - c2 ( u_clock_delay2 A ) ( u_clock_delay1 Y ) + USE SIGNAL ;
    - c20 ( u_clock_delay20 A ) ( u_clock_delay19 Y ) + USE SIGNAL ;
    - c21 ( u_clock_delay21 A ) ( u_clock_delay20 Y ) + USE SIGNAL ;
    - c22 ( u_clock_delay22 A ) ( u_clock_delay21 Y ) + USE SIGNAL ;
    - c23 ( u_clock_delay23 A ) ( u_clock_delay22 Y ) + USE SIGNAL ;
    - c24 ( u_flop3 CLK ) ( u_flop2 CLK ) ( u_flop1 CLK ) ( u_flop0 CLK ) ( u_clock_delay23 Y ) + USE SIGNAL ;
    - c3 ( u_clock_delay3 A ) ( u_clock_delay2 Y ) + USE SIGNAL ;
    - c4 ( u_clock_delay4 A ) ( u_clock_delay3 Y ) + USE SIGNAL ;
    - c5 ( u_clock_delay5 A ) ( u_clock_delay4 Y ) + USE SIGNAL ;
    - c6 ( u_clock_delay6 A ) ( u_clock_delay5 Y ) + USE SIGNAL ;
    - c7 ( u_clock_delay7 A ) ( u_clock_delay6 Y ) + USE SIGNAL ;
    - c8 ( u_clock_delay8 A ) ( u_clock_delay7 Y ) + USE SIGNAL ;
    - c9 ( u_clock_delay9 A ) ( u_clock_delay8 Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_clock_delay0 A ) + USE SIGNAL ;
    - d ( PIN d ) ( u_flop0 D ) + USE SIGNAL ;
    - low ( u_tie L ) ( u_flop3 SI ) ( u_flop3 SE ) ( u_flop2 SI ) ( u_flop2 SE ) ( u_flop1 SI ) ( u_flop1 SE )
      ( u_flop0 SI ) ( u_flop0 SE ) + USE SIGNAL ;
    - s0 ( u_flop1 D ) ( u_flop0 QN ) + USE SIGNAL ;
    - s1 ( u_flop2 D ) ( u_flop1 QN ) + USE SIGNAL ;
    - s2 ( u_flop3 D ) ( u_flop2 QN ) + USE SIGNAL ;
    - s3 ( PIN q ) ( u_flop3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
