// ----------------------------------------------------------------------
// rxbf_top.v
// Small synthesized top for the cell count self-test
// ----------------------------------------------------------------------

module rxbf_top(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire gclk;
  sg13g2_slgcp_1 \u_gate.gate  (.CLK(clk), .GATE(a), .SCE(a), .GCLK(gclk));
  sg13g2_xor2_1 _1_ (.A(a), .B(y), .X(n1));
  sg13g2_dfrbpq_1 \q_reg  (.CLK(clk), .D(n1), .RESET_B(a), .Q(y));
  rxbf_partition u_partition0 (.clk(gclk), .a(a));
  rxbf_partition u_partition1 (.clk(gclk), .a(a));
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_bank.memory  (.A_CLK(clk));
endmodule
