// ----------------------------------------------------------------------
// sequencer_reset_harness.sv
// Top with paired sequencers, clocks and core resets
// ----------------------------------------------------------------------

`include "rxbf_config.vh"

module sequencer_reset_harness (
    input                               rst_n,
    input                               s_axi_aresetn,
    input  [4*`RXBF_CHANNELS*14-1:0]    smp_data,
    input                               smp_valid,
    input  [23:0]                       cas_in_sum,
    input  [1:0]                        cas_in_beam,
    input                               cas_in_valid,
    input  [13:0]                       s_axi_awaddr,
    input                               s_axi_awvalid,
    input  [31:0]                       s_axi_wdata,
    input  [3:0]                        s_axi_wstrb,
    input                               s_axi_wvalid,
    input                               s_axi_bready,
    input  [13:0]                       s_axi_araddr,
    input                               s_axi_arvalid,
    input                               s_axi_rready,
    input                               test_mode,
    input                               scan_en,
    input  [18:0]                       scan_in
);

    // Clocks
    // One step of the formal clock is half a clk period. s_axi_aclk
    // rises with every second clk edge, as the two share one source.
    reg [1:0] tick = 2'd0;

    always @($global_clock) begin
        tick <= tick + 2'd1;
    end

    wire clk        = tick[0];
    wire s_axi_aclk = (tick == 2'd1) || (tick == 2'd2);

    // Functional mode
    always @(*) begin
        assume (!test_mode);
        assume (!scan_en);
    end

    // Resets
    // The check opens with a core reset of four clk periods from any
    // state, and every later pulse of either reset lasts at least as
    // long as its minimum (four clk periods, or two s_axi_aclk periods).
    localparam MINIMUM_STEPS = 8;

    reg [3:0] core_low_steps = 4'd0;
    reg [3:0] axi_low_steps  = 4'd0;
    reg       opening        = 1'b1;

    always @($global_clock) begin
        core_low_steps <= rst_n ? 4'd0 : (core_low_steps == 4'd15 ? 4'd15 : core_low_steps + 4'd1);
        axi_low_steps  <= s_axi_aresetn ? 4'd0 : (axi_low_steps == 4'd15 ? 4'd15 : axi_low_steps + 4'd1);
        if (core_low_steps == MINIMUM_STEPS - 1) begin
            opening <= 1'b0;
        end
    end

    always @(*) begin
        if (opening) begin
            assume (!rst_n);
        end
        if (core_low_steps != 4'd0 && core_low_steps < MINIMUM_STEPS) begin
            assume (!rst_n);
        end
        if (axi_low_steps != 4'd0 && axi_low_steps < MINIMUM_STEPS) begin
            assume (!s_axi_aresetn);
        end
    end

    rxbf_top top (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axi_aclk    (s_axi_aclk),
        .s_axi_aresetn (s_axi_aresetn),
        .smp_data      (smp_data),
        .smp_valid     (smp_valid),
        .cas_in_sum    (cas_in_sum),
        .cas_in_beam   (cas_in_beam),
        .cas_in_valid  (cas_in_valid),
        .cas_out_sum   (),
        .cas_out_beam  (),
        .cas_out_valid (),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (s_axi_rready),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      ()
    );

endmodule
