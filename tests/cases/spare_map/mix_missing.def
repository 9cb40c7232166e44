# Hand-written test case for scripts/spare_map.py: the passing case with the
# A21OI spare of c001 removed, together with its three tied inputs.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN divrx_comb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
COMPONENTS 22 ;
    - sparetie_c000_0 sg13g2_tielo + PLACED ( 140000 98280 ) N ;
    - sparetie_c000_1 sg13g2_tielo + PLACED ( 143000 98280 ) N ;
    - spare_c000_inv_1_0 sg13g2_inv_1 + PLACED ( 146000 98280 ) N ;
    - spare_c000_inv_1_1 sg13g2_inv_1 + PLACED ( 148000 98280 ) N ;
    - spare_c000_nand2_1_0 sg13g2_nand2_1 + PLACED ( 150000 98280 ) N ;
    - spare_c000_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 140000 102060 ) FS ;
    - spare_c000_dfrbpq_1_0 sg13g2_dfrbpq_1 + PLACED ( 143000 102060 ) FS ;
    - sparetie_c001_0 sg13g2_tielo + PLACED ( 440000 98280 ) N ;
    - sparetie_c001_1 sg13g2_tielo + PLACED ( 443000 98280 ) N ;
    - spare_c001_inv_1_0 sg13g2_inv_1 + PLACED ( 446000 98280 ) N ;
    - spare_c001_inv_1_1 sg13g2_inv_1 + PLACED ( 448000 98280 ) N ;
    - spare_c001_nand2_1_0 sg13g2_nand2_1 + PLACED ( 450000 98280 ) N ;
    - spare_c001_dfrbpq_1_0 sg13g2_dfrbpq_1 + PLACED ( 443000 102060 ) FS ;
    - u_left sg13g2_buf_1 + PLACED ( 10000 7560 ) N ;
    - u_mid sg13g2_nand2_1 + PLACED ( 300000 98280 ) N ;
    - u_right sg13g2_buf_1 + PLACED ( 590000 185220 ) N ;
    - u_reg sg13g2_dfrbpq_1 + PLACED ( 420000 60480 ) N ;
    - u_tie sg13g2_tielo + PLACED ( 200000 52920 ) FS ;
    - u_fill sg13g2_fill_1 + SOURCE DIST + PLACED ( 300000 385560 ) N ;
    - u_decap sg13g2_decap_4 + SOURCE DIST + PLACED ( 290000 385560 ) N ;
    - u_ant sg13g2_antennanp + PLACED ( 310000 385560 ) N ;
    - u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 250000 300000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 200000 ) N ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 10000 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 600000 190000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 600000 60000 ) N ;
END PINS
NETS 12 ;
    - sparetie_c000_0_lo ( sparetie_c000_0 L_LO ) ( spare_c000_inv_1_0 A ) ( spare_c000_inv_1_1 A ) ( spare_c000_nand2_1_0 A )
      ( spare_c000_nand2_1_0 B ) ( spare_c000_a21oi_1_0 A1 ) ( spare_c000_a21oi_1_0 A2 ) ( spare_c000_a21oi_1_0 B1 )
      ( spare_c000_dfrbpq_1_0 CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 141000 99500 ) ( * 103000 ) Via1_XY
      NEW Metal1 ( 141000 103000 ) ( 150000 * ) ;
    - sparetie_c000_1_lo ( sparetie_c000_1 L_LO ) ( spare_c000_dfrbpq_1_0 D ) ( spare_c000_dfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - sparetie_c001_0_lo ( sparetie_c001_0 L_LO ) ( spare_c001_inv_1_0 A ) ( spare_c001_inv_1_1 A ) ( spare_c001_nand2_1_0 A )
      ( spare_c001_nand2_1_0 B ) ( spare_c001_dfrbpq_1_0 CLK ) + USE SIGNAL ;
    - sparetie_c001_1_lo ( sparetie_c001_1 L_LO ) ( spare_c001_dfrbpq_1_0 D ) ( spare_c001_dfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - spare_c000_inv_1_0_Y ( spare_c000_inv_1_0 Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_reg CLK ) + USE CLOCK ;
    - in ( PIN in ) ( u_left A ) + USE SIGNAL ;
    - n1 ( u_left X ) ( u_mid A ) ( u_mid B ) ( u_ant A ) + USE SIGNAL ;
    - n2 ( u_mid Y ) ( u_reg D ) + USE SIGNAL ;
    - rst ( u_tie L_LO ) ( u_reg RESET_B ) + USE SIGNAL ;
    - q ( u_reg Q ) ( u_right A ) ( PIN q ) + USE SIGNAL ;
    - out ( u_right X ) ( PIN out ) + USE SIGNAL ;
END NETS
END DESIGN
