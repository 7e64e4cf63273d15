# ----------------------------------------------------------------------
# 8_tm2.def
# Small final layout of rxbf_top for the cell count self-test
# ----------------------------------------------------------------------

VERSION 5.8 ;
DESIGN rxbf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
COMPONENTS 12 ;
    - u_gate.gate sg13g2_slgcp_1 + PLACED ( 1000 1000 ) N ;
    - _1_ sg13g2_xor2_1 + PLACED ( 2000 1000 ) N ;
    - q_reg sg13g2_sdfrbpq_1 + PLACED ( 3000 1000 ) N ;
    - u_partition0 rxbf_partition + FIXED ( 10000 10000 ) N ;
    - u_partition1 rxbf_partition + FIXED ( 150000 10000 ) N ;
    - u_bank.memory RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 200000 200000 ) N ;
    - clkbuf_0__1_ sg13g2_inv_4 + PLACED ( 4000 1000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 5000 1000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 6000 1000 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 7000 1000 ) N ;
    - spare_00_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 8000 1000 ) N ;
    - spare_00_sdfrbpq_1_1_tie sg13g2_tielo + PLACED ( 9000 1000 ) N ;
END COMPONENTS
NETS 4 ;
    - gclk ( u_gate.gate GCLK ) ( clkbuf_0__1_ A ) + USE CLOCK ;
    - clknet_0__1_ ( clkbuf_0__1_ Y ) ( u_partition0 clk ) ( u_partition1 clk )
      ( spare_00_sdfrbpq_1_1 CLK ) + USE CLOCK ;
    - n1 ( _1_ X ) ( hold1 A ) + USE SIGNAL ;
    - spare_00_sdfrbpq_1_1_tied ( spare_00_sdfrbpq_1_1_tie L_LO ) ( spare_00_sdfrbpq_1_1 D )
      ( spare_00_sdfrbpq_1_1 SCD ) ( spare_00_sdfrbpq_1_1 SCE ) ( spare_00_sdfrbpq_1_1 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
