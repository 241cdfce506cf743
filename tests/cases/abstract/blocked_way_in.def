VERSION 5.8 ;
DESIGN small_l ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 0 ) ( 40000 20000 ) ( 60000 20000 ) ( 60000 50000 ) ( 0 50000 ) ;
END DESIGN
