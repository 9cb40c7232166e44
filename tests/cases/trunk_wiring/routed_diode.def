# Hand-written test case for scripts/trunk_wiring.py: routed.def with an
# antenna diode that the trunk route added on core_trunk.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 2 ;
    - via4_5_2200_2200_4_4_410_410 + VIARULE viagen45 + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5
      + CUTSPACING 220 220 + ENCLOSURE 390 390 390 390 + ROWCOL 4 4 ;
    - via5_6_3280_3280_2_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1
      + CUTSPACING 420 420 + ENCLOSURE 1010 1010 1010 1010 + ROWCOL 2 2 ;
END VIAS
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280 ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - root_core sg13g2_buf_4 + PLACED ( 29600 79600 ) N ;
    - leaf_core sg13g2_buf_4 + PLACED ( 60300 79600 ) N ;
    - flop sg13g2_dfrbp_1 + PLACED ( 66000 83380 ) N ;
    - drive sg13g2_buf_1 + PLACED ( 40000 60000 ) N ;
    - ANTENNA_7 sg13g2_antennanp + PLACED ( 45000 79600 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal5 ( -200 -200 ) ( 200 200 ) + PLACED ( 0 50000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 60000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 90000 ) ( 100000 90000 )
      NEW Metal4 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 90000 ) via4_5_2200_2200_4_4_410_410 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 ) ;
END SPECIALNETS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( root_core A ) + USE CLOCK
      + ROUTED Metal5 ( 0 50000 ) ( 20000 * ) via5_6_3280_3280_2_2_840_840
      NEW TopMetal1 ( 20000 50000 ) ( * 80000 ) via5_6_3280_3280_2_2_840_840
      NEW Metal5 ( 20000 80000 ) ( 30500 * ) Via4_YX
      NEW Metal4 ( 30500 80000 ) ( * 81200 ) Via3_XY
      NEW Metal3 ( 30500 81200 ) ( 30000 * ) ;
    - core_trunk ( root_core X ) ( leaf_core A ) ( ANTENNA_7 A )
      + ROUTED Metal3 ( 31200 81000 ) Via3_XY
      NEW Metal4 ( 31200 81000 ) ( * 82000 ) Via4_YX
      NEW Metal5 ( 31200 82000 ) ( 61000 * ) Via4_YX
      NEW Metal4 ( 61000 82000 ) ( * 81000 ) Via3_XY
      NEW Metal3 ( 61000 81000 ) ( 60800 * ) ;
END NETS
END DESIGN
