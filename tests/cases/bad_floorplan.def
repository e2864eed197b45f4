VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN almada_tsdf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 20160 18900 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 963720 FS DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - bank[0].u_lane.memory.memory RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 100000 100000 ) S ;
    - u_control.phase sg13g2_dfrbpq_1 + PLACED ( 150000 120000 ) N ;
    - u_control.count sg13g2_sdfrbpq_1 + PLACED ( 20160 18900 ) N ;
END COMPONENTS
PINS 3 ;
    - pt0_valid + NET pt0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 360 ) N ;
    - pt0_ready + NET pt0_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 400000 999640 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1500 -10000 ) ( 1500 10000 )
        + FIXED ( 500000 500000 ) N ;
END PINS
END DESIGN
