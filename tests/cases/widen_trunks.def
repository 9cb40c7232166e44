VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN widen_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
    ;
END NONDEFAULTRULES
NETS 3 ;
    - trunk_a ( b1 X ) ( b2 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 TAPER ( 10000 20000 ) ( 30000 * )
      NEW TopMetal1 TAPER ( 30000 20000 ) ( * 60000 )
      NEW TopMetal1 TAPER ( 33360 60000 ) ( * 80000 )
      NEW Metal4 TAPER ( 10000 20000 ) ( * 21000 )
      NEW Metal5 TAPER ( 30000 20000 ) TopVia1EWNS ;
    - trunk_b ( b3 X ) ( b4 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED TopMetal1 TAPER ( 50000 10000 ) ( * 40000 )
      NEW Metal5 ( 40000 10000 ) ( 50000 * ) ;
    - data ( b5 X ) ( b6 A )
      + ROUTED TopMetal1 TAPER ( 70000 10000 ) ( * 40000 ) ;
END NETS
END DESIGN
