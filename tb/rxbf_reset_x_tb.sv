// ----------------------------------------------------------------------
// rxbf_reset_x_tb.sv
// Four-state check of the outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module rxbf_reset_x_tb;

  `include "rxbf_config.vh"

  localparam int  NCH         = 4 * `RXBF_CHANNELS;
  localparam real PERIOD_NS   = 6.666;
  localparam int  IDLE_CYCLES = 400;
  localparam int  REPORTED    = 20;

  // Register map
  localparam logic [13:0] A_ID          = 14'h0000;
  localparam logic [13:0] A_START_DELAY = 14'h0008;
  localparam logic [13:0] A_ARM         = 14'h000C;
  localparam logic [13:0] A_STATUS      = 14'h0010;
  localparam logic [13:0] A_ERRORS      = 14'h0014;
  localparam logic [13:0] A_LAW_BANK    = 14'h1000;
  localparam logic [13:0] A_APOD_BANK   = 14'h2000;

  // Short line: every element on the beam axis (Q = 64, DQ = -64 and
  // U = 4 at n = -1), one zone of 8 outputs on beam 0 at full weight
  localparam int          LINE_OUTPUTS = 8;
  localparam int          START_DELAY  = 8;
  localparam logic [31:0] TERMS [3]    = '{32'd64, -32'sd64, 32'd4};

  // --------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------

  logic              clk           = 1'b0;
  logic              s_axi_aclk    = 1'b0;
  logic              rst_n         = 1'b1;
  logic              s_axi_aresetn = 1'b1;
  logic [14*NCH-1:0] smp_data      = '0;
  logic              smp_valid     = 1'b0;
  logic [23:0]       cas_in_sum    = '0;
  logic [1:0]        cas_in_beam   = '0;
  logic              cas_in_valid  = 1'b0;
  wire  [23:0]       cas_out_sum;
  wire  [1:0]        cas_out_beam;
  wire               cas_out_valid;
  logic [13:0]       s_axi_awaddr  = '0;
  logic              s_axi_awvalid = 1'b0;
  wire               s_axi_awready;
  logic [31:0]       s_axi_wdata   = '0;
  logic [3:0]        s_axi_wstrb   = '0;
  logic              s_axi_wvalid  = 1'b0;
  wire               s_axi_wready;
  wire  [1:0]        s_axi_bresp;
  wire               s_axi_bvalid;
  logic              s_axi_bready  = 1'b0;
  logic [13:0]       s_axi_araddr  = '0;
  logic              s_axi_arvalid = 1'b0;
  wire               s_axi_arready;
  wire  [31:0]       s_axi_rdata;
  wire  [1:0]        s_axi_rresp;
  wire               s_axi_rvalid;
  logic              s_axi_rready  = 1'b0;
  logic              test_mode     = 1'b0;
  logic              scan_en       = 1'b0;
  logic [18:0]       scan_in       = '0;
  wire  [18:0]       scan_out;

  rxbf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .cas_in_sum    (cas_in_sum),
    .cas_in_beam   (cas_in_beam),
    .cas_in_valid  (cas_in_valid),
    .cas_out_sum   (cas_out_sum),
    .cas_out_beam  (cas_out_beam),
    .cas_out_valid (cas_out_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------

  // Every rising edge of s_axi_aclk falls on a rising edge of clk.
  int cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2);
      clk        = 1'b1;
      s_axi_aclk = 1'b1;
      #(PERIOD_NS / 2);
      clk        = 1'b0;
      #(PERIOD_NS / 2);
      clk        = 1'b1;
      s_axi_aclk = 1'b0;
      #(PERIOD_NS / 2);
      clk        = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------

  // Control outputs and cas_out_sum must be known in every cycle once the
  // resets are asserted, because the interface gives cas_out_sum as 0
  // while cas_out_valid is 0. s_axi_rdata is judged only while
  // s_axi_rvalid is 1.
  bit    checking = 1'b0;
  int    unknown_cycles [string];
  int    first_unknown  [string];
  int    reported       = 0;
  int    judged         = 0;
  int    line_words     = 0;
  int    read_words     = 0;

  task automatic judge(string name, bit unknown);
    if (!unknown)
      return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name]  = cycle;
    end
    unknown_cycles[name]++;
    if (reported < REPORTED) begin
      reported++;
      $display("cycle %0d: %s is unknown", cycle, name);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      judged++;
      judge("cas_out_valid", $isunknown(cas_out_valid));
      judge("cas_out_beam", $isunknown(cas_out_beam));
      judge("cas_out_sum", $isunknown(cas_out_sum));
      judge("s_axi_awready", $isunknown(s_axi_awready));
      judge("s_axi_wready", $isunknown(s_axi_wready));
      judge("s_axi_bvalid", $isunknown(s_axi_bvalid));
      judge("s_axi_bresp", $isunknown(s_axi_bresp));
      judge("s_axi_arready", $isunknown(s_axi_arready));
      judge("s_axi_rvalid", $isunknown(s_axi_rvalid));
      judge("s_axi_rresp", $isunknown(s_axi_rresp));
      judge("s_axi_rdata", s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata));
      judge("scan_out", $isunknown(scan_out));
      if (cas_out_valid === 1'b1)
        line_words++;
      if (s_axi_rvalid === 1'b1)
        read_words++;
    end
  end

  // --------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------

  // Stimulus changes half a clk period after the s_axi_aclk edge.
  task automatic axi_cycle();
    @(posedge s_axi_aclk);
    #(PERIOD_NS / 2);
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    bit aw_now;
    bit w_now;
    bit b_now;
    int waited = 0;
    axi_cycle();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_bready) begin
      if (waited++ > 1000)
        $fatal(1, "FAIL reset check: write of 0x%04h not answered", address);
      aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
      w_now  = s_axi_wvalid && s_axi_wready === 1'b1;
      b_now  = s_axi_bready && s_axi_bvalid === 1'b1;
      if (b_now && s_axi_bresp !== 2'b00)
        $error("FAIL reset check: write of 0x%04h answered %b", address, s_axi_bresp);
      axi_cycle();
      if (aw_now)
        s_axi_awvalid = 1'b0;
      if (w_now)
        s_axi_wvalid = 1'b0;
      if (b_now)
        s_axi_bready = 1'b0;
    end
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data);
    bit ar_now;
    bit r_now;
    int waited = 0;
    axi_cycle();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (s_axi_arvalid || s_axi_rready) begin
      if (waited++ > 1000)
        $fatal(1, "FAIL reset check: read of 0x%04h not answered", address);
      ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
      r_now  = s_axi_rready && s_axi_rvalid === 1'b1;
      if (r_now)
        data = s_axi_rdata;
      axi_cycle();
      if (ar_now)
        s_axi_arvalid = 1'b0;
      if (r_now)
        s_axi_rready = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          waited;

    // Two cycles from the unknown start state before the resets
    repeat (2) @(negedge clk);
    #1.0;

    // Both resets at their minimum length, 4 clk or 2 s_axi_aclk cycles
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    #0.1;
    checking = 1'b1;
    repeat (4) @(negedge clk);
    #1.0;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // Register access
    axi_read(A_ID, value);
    if (value !== 32'h52584246)
      $error("FAIL reset check: ID reads 0x%08h", value);
    axi_write(A_START_DELAY, START_DELAY);

    // Focal law, zone table and weights of the line into bank pair 0
    for (int channel = 0; channel < NCH; channel++)
      for (int beam = 0; beam < 4; beam++)
        for (int term = 0; term < 3; term++)
          axi_write(A_LAW_BANK + 14'(4 * (3 * (4 * channel + beam) + term)), TERMS[term]);
    axi_write(A_LAW_BANK + 14'(4 * 12 * NCH), 32'h1000 | LINE_OUTPUTS);
    axi_write(A_LAW_BANK + 14'(4 * (12 * NCH + 1)), (32'd1 << NCH) - 1);
    axi_write(A_LAW_BANK + 14'(4 * (12 * NCH + 2)), 32'd0);
    for (int channel = 0; channel < NCH; channel++)
      axi_write(A_APOD_BANK + 14'(4 * channel), 32'h000000FF);

    // Arm and wait for the load
    axi_write(A_ARM, 32'd1);
    waited = 0;
    do begin
      axi_read(A_STATUS, value);
      if (waited++ > 200)
        $fatal(1, "FAIL reset check: line not loaded, STATUS 0x%08h", value);
    end while (value[3:0] !== 4'b0100);

    // Sample train of the line, one sample every sixth cycle
    @(negedge clk);
    for (int sample = 0; sample < START_DELAY + LINE_OUTPUTS + 8; sample++) begin
      for (int channel = 0; channel < NCH; channel++)
        smp_data[14 * channel +: 14] = 14'($urandom);
      smp_valid = 1'b1;
      @(negedge clk);
      smp_valid = 1'b0;
      repeat (5) @(negedge clk);
    end
    repeat (200) @(negedge clk);

    axi_read(A_ERRORS, value);
    if (value !== 32'd0)
      $error("FAIL reset check: ERRORS reads 0x%08h after the line", value);

    // Results
    checking = 1'b0;
    $display("%0d cycles judged, %0d cascade words, %0d read responses", judged, line_words, read_words);
    foreach (unknown_cycles[name])
      $display("%s unknown in %0d cycles, first in cycle %0d", name, unknown_cycles[name], first_unknown[name]);
    if (unknown_cycles.size() != 0)
      $error("FAIL reset check: %0d outputs unknown after reset", unknown_cycles.size());
    else if (line_words != LINE_OUTPUTS)
      $error("FAIL reset check: %0d cascade words in the line, expected %0d", line_words, LINE_OUTPUTS);
    else
      $display("PASS reset check: every control output known after reset");
    $finish;
  end

endmodule
