# ----------------------------------------------------------------------
# 7_eco.def
# Small final layout of rxbf_partition for the cell count self-test
# ----------------------------------------------------------------------

VERSION 5.8 ;
DESIGN rxbf_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 10 ;
    - _1_ sg13g2_nand2_1 + PLACED ( 1000 1000 ) N ;
    - _2_ sg13g2_inv_1 + PLACED ( 2000 1000 ) N ;
    - q_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 3000 1000 ) N ;
    - _4_ sg13g2_tiehi + PLACED ( 4000 1000 ) N ;
    - u_sram.memory RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 50000 50000 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 5000 1000 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 6000 1000 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 7000 1000 ) N ;
    - spare_00_nand2_1_1 sg13g2_nand2_1 + PLACED ( 8000 1000 ) N ;
    - spare_00_nand2_1_1_tie sg13g2_tielo + PLACED ( 9000 1000 ) N ;
END COMPONENTS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( q_reg\[0\] CLK )
      ( u_sram.memory A_CLK ) + USE CLOCK ;
    - n2 ( _2_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 X ) ( q_reg\[0\] D ) + USE SIGNAL ;
    - spare_00_nand2_1_1_tied ( spare_00_nand2_1_1_tie L_LO ) ( spare_00_nand2_1_1 A )
      ( spare_00_nand2_1_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
