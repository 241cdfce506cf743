# Abstract with one blocked way in
# An L of 60 x 50 um with a 20 x 20 um notch at the south-east, three met5 supply straps and
# obstructions cleared around them, except one met5 rectangle in the east way in of the VSS strap.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_l
  FOREIGN small_l 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 50 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 24.85 0.8 25.15 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 10 14.2 30 15.8 ;
        RECT 10 41.6 50 43.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT 10 28 50 29.6 ;
    END
  END VSS
  OBS
    LAYER met1 ;
     RECT 0 0 40 20 ;
     RECT 0 20 60 50 ;
    LAYER met2 ;
     RECT 0 0 40 20 ;
     RECT 0 20 60 50 ;
    LAYER met3 ;
     RECT 0 0 40 20 ;
     RECT 0 20 60 24.85 ;
     RECT 0.8 24.85 60 25.15 ;
     RECT 0 25.15 60 50 ;
    LAYER met4 ;
     RECT 0 0 40 20 ;
     RECT 0 20 60 50 ;
    LAYER met5 ;
     RECT 0 0 40 12.6 ;
     RECT 0 17.4 40 20 ;
     RECT 0 20 60 26.4 ;
     RECT 0 31.2 60 40 ;
     RECT 0 44.8 60 50 ;
     RECT 52 27 56 30 ;
  END
END small_l

END LIBRARY
