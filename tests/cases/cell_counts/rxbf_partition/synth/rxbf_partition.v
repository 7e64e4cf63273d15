// ----------------------------------------------------------------------
// rxbf_partition.v
// Small synthesized partition for the cell count self-test
// ----------------------------------------------------------------------

module rxbf_partition(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire one;
  sg13g2_nand2_1 _1_ (.A(a), .B(one), .Y(n1));
  sg13g2_inv_1 _2_ (.A(n1), .Y(n2));
  sg13g2_buf_2 _3_ (.A(n2), .X(n3));
  sg13g2_dfrbpq_1 \q_reg[0]  (.CLK(clk), .D(n3), .RESET_B(one), .Q(y));
  sg13g2_tiehi _4_ (.L_HI(one));
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_sram.memory  (.A_CLK(clk));
endmodule
