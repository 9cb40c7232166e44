VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1
      + CUTSPACING 420 420 + ENCLOSURE 100 100 470 420 + ROWCOL 1 2 ;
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
    - root_fec sg13g2_buf_4 + PLACED ( 59600 29600 ) N ;
    - leaf_fec sg13g2_buf_4 + PLACED ( 57600 9600 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal5 ( -200 -200 ) ( 200 200 ) + PLACED ( 0 50000 ) N ;
    - fec_clk + NET fec_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal5 ( -200 -200 ) ( 200 200 ) + PLACED ( 100000 20000 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( root_core A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 ( 0 50000 ) ( 20000 * ) via5_6_2200_440_1_2_840_840
      NEW TopMetal1 ( 20000 50000 ) ( * 80000 ) via5_6_2200_440_1_2_840_840
      NEW Metal5 ( 20000 80000 ) ( 30520 * )
      NEW Metal5 TAPER ( 30520 80000 ) ( 32020 * ) Via4_YX
      NEW Metal4 ( 32020 80000 ) ( * 81200 ) Via3_XY
      NEW Metal3 ( 32020 81200 ) Via2_YX
      NEW Metal2 ( 32020 81200 ) ( 32620 * ) Via1_XY ;
    - core_trunk ( root_core X ) ( leaf_core A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal1 ( 30480 81000 ) Via1_XY
      NEW Metal2 ( 30480 81000 ) ( * 82000 ) Via2_YX
      NEW Metal3 ( 30480 82000 ) Via3_XY
      NEW Metal4 ( 30480 82000 ) Via4_YX
      NEW Metal5 ( 30480 82000 ) ( 62010 * ) Via4_YX
      NEW Metal4 ( 62010 82000 ) Via3_XY
      NEW Metal3 ( 62010 82000 ) ( 63010 * ) Via2_YX
      NEW Metal2 ( 63010 82000 ) ( * 81200 ) Via1_XY ;
    - core_leaf ( leaf_core X ) ( flop CLK ) + USE CLOCK
      + ROUTED Metal2 ( 61180 81000 ) ( * 85000 ) ( 72700 * ) Via1_XY ;
    - fec_clk ( PIN fec_clk ) ( root_fec A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 ( 100000 20000 ) ( 80000 * ) via5_6_2200_440_1_2_840_840
      NEW TopMetal1 ( 80000 20000 ) ( * 30000 ) via5_6_2200_440_1_2_840_840
      NEW Metal5 ( 80000 30000 ) ( 62800 * ) Via4_YX
      NEW Metal4 ( 62800 30000 ) ( * 31200 ) Via3_XY
      NEW Metal3 ( 62800 31200 ) Via2_YX
      NEW Metal2 ( 62800 31200 ) ( 62500 * ) Via1_XY ;
    - fec_trunk ( root_fec X ) ( leaf_fec A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal1 ( 60480 31000 ) Via1_XY
      NEW Metal2 ( 60480 31000 ) ( * 30000 ) Via2_YX
      NEW Metal3 ( 60480 30000 ) Via3_XY
      NEW Metal4 ( 60480 30000 ) Via4_YX
      NEW Metal5 ( 60480 30000 ) ( * 10000 ) Via4_YX
      NEW Metal4 ( 60480 10000 ) Via3_XY
      NEW Metal3 ( 60480 10000 ) Via2_YX
      NEW Metal2 ( 60480 10000 ) ( * 11200 ) Via1_XY ;
END NETS
END DESIGN
