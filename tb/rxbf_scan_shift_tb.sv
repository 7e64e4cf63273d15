// ----------------------------------------------------------------------
// rxbf_scan_shift_tb.sv
// Scan shift through every chain of a routed netlist
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module rxbf_scan_shift_tb;

  // Chain lengths traced from the netlist under test
  `include "scan_chains.svh"

  localparam int  MARGIN    = 64;
  localparam real PERIOD_NS = 50.0;
  localparam int  REPORTED  = 5;

  logic              clk       = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------

  // Every functional input rests at 0 and every reset is inactive.
`ifdef SCAN_LEVEL_rxbf_top
  rxbf_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axi_aclk    (clk),
    .s_axi_aresetn (1'b1),
    .smp_data      ('0),
    .smp_valid     (1'b0),
    .cas_in_sum    ('0),
    .cas_in_beam   ('0),
    .cas_in_valid  (1'b0),
    .cas_out_sum   (),
    .cas_out_beam  (),
    .cas_out_valid (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  rxbf_partition dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .smp_data          ('0),
    .smp_valid         (1'b0),
    .ld_valid          (1'b0),
    .ld_kind           ('0),
    .ld_channel        ('0),
    .ld_beam           ('0),
    .ld_data           ('0),
    .ctl_line_start    (1'b0),
    .ctl_line_active   (1'b0),
    .ctl_advance       (1'b0),
    .ctl_zone_parity   (1'b0),
    .ctl_zone_beams    ('0),
    .ctl_line_channels ('0),
    .ctl_line_beams    ('0),
    .ctl_slot_error    (),
    .psum_sum          (),
    .psum_beam         (),
    .psum_valid        (),
    .mbist_start       (1'b0),
    .mbist_done        (),
    .mbist_fail        ()
  );
`endif

  // --------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------

  // Chain c is fed with its own random bits. After shift edge e the
  // chain's output carries the bit that was at its input before edge
  // e - length, and it is unknown before edge length, because every flop
  // starts unknown. The first known output therefore measures the length.
  bit  pattern  [CHAINS][$];
  int  measured [CHAINS];
  int  compared [CHAINS];
  int  errors   [CHAINS];
  int  longest = 0;
  int  failed  = 0;

  initial begin
    int   edges;
    logic value;
    logic expected;

    foreach (CHAIN_LENGTH[c]) begin
      longest     = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
      measured[c] = -1;
    end
    edges = 2 * longest + MARGIN;

    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c].push_back(1'($urandom));
        scan_in[c] = pattern[c][edge_index - 1];
      end
      #(PERIOD_NS / 4);
      clk = 1'b1;
      #(PERIOD_NS / 4);

      for (int c = 0; c < CHAINS; c++) begin
        value = scan_out[CHAIN_OUTPUT[c]];
        if (measured[c] < 0 && !$isunknown(value))
          measured[c] = edge_index;
        if (edge_index < CHAIN_LENGTH[c] || edge_index >= 2 * CHAIN_LENGTH[c] + MARGIN)
          continue;
        expected = pattern[c][edge_index - CHAIN_LENGTH[c]] ^ CHAIN_INVERTED[c];
        compared[c]++;
        if (value !== expected) begin
          errors[c]++;
          if (errors[c] <= REPORTED)
            $display("chain %0d: after edge %0d scan_out[%0d] is %b, expected %b (input bit %0d)",
                     c, edge_index, CHAIN_OUTPUT[c], value, expected, edge_index - CHAIN_LENGTH[c]);
        end
      end

      #(PERIOD_NS / 4);
      clk = 1'b0;
      #(PERIOD_NS / 4);
    end

    // Results
    $display("   chain  scan_out    length  measured      bits    errors");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%8d  %8d  %8d  %8d  %8d  %8d", c, CHAIN_OUTPUT[c], CHAIN_LENGTH[c], measured[c], compared[c],
               errors[c]);
      if (errors[c] != 0 || measured[c] != CHAIN_LENGTH[c] || compared[c] != CHAIN_LENGTH[c] + MARGIN)
        failed++;
    end
    if (failed != 0)
      $error("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    else
      $display("PASS scan shift: %0d chains, %0d edges", CHAINS, edges);
    $finish;
  end

endmodule
