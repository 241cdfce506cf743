VERSION 5.8 ;
DESIGN rainfall_hdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 100 BY 1 STEP 460 0 ;
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -300 ) ( 400 300 )
        + PLACED ( 400 500000 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -300 ) ( 400 300 )
        + PLACED ( 999600 600000 ) N ;
    - hist_valid + NET hist_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 300000 999000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -400000 -800 ) ( 400000 800 )
        + FIXED ( 500000 20000 ) N ;
END PINS
END DESIGN
