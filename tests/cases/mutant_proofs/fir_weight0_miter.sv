// ----------------------------------------------------------------------
// fir_weight0_miter.sv
// FIR beside a mutated copy, with the tap invariant
// ----------------------------------------------------------------------

module fir_weight0_miter (
    input         rst_n,
    input         tap_enable,
    input         product_enable,
    input         result_enable,
    input         load,
    input  [83:0] words,
    input  [1:0]  offset,
    input         odd,
    input  [2:0]  phase
);

    // ------------------------------------------------------------------
    // Clock and stage gates
    // ------------------------------------------------------------------

    // One step is half a clk period. Each stage has its own gate with a
    // free enable, so that the proof covers every pattern of stage clocks
    // that the channel can give.
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    wire tap_clk;
    wire product_clk;
    wire result_clk;

    rxbf_clock_gate tap_gate (
        .clk         (clk),
        .enable      (tap_enable),
        .test_enable (1'b0),
        .gated_clk   (tap_clk)
    );

    rxbf_clock_gate product_gate (
        .clk         (clk),
        .enable      (product_enable),
        .test_enable (1'b0),
        .gated_clk   (product_clk)
    );

    rxbf_clock_gate result_gate (
        .clk         (clk),
        .enable      (result_enable),
        .test_enable (1'b0),
        .gated_clk   (result_clk)
    );

    // ------------------------------------------------------------------
    // RTL and mutant
    // ------------------------------------------------------------------

    wire [14:0] golden_result;
    wire [14:0] mutant_result;
    wire [13:0] golden_tap0,    mutant_tap0;
    wire [13:0] golden_tap1,    mutant_tap1;
    wire [13:0] golden_tap2,    mutant_tap2;
    wire [13:0] golden_tap3,    mutant_tap3;
    wire [4:0]  golden_weight0, mutant_weight0;
    wire [9:0]  golden_weight1, mutant_weight1;
    wire [8:0]  golden_weight2, mutant_weight2;
    wire [4:0]  golden_weight3, mutant_weight3;
    wire [18:0] golden_product0, mutant_product0;
    wire [23:0] golden_product1, mutant_product1;
    wire [22:0] golden_product2, mutant_product2;
    wire [18:0] golden_product3, mutant_product3;

    rxbf_fir_golden golden (
        .tap_clk     (tap_clk),
        .product_clk (product_clk),
        .result_clk  (result_clk),
        .rst_n       (rst_n),
        .load        (load),
        .words       (words),
        .offset      (offset),
        .odd         (odd),
        .phase       (phase),
        .result      (golden_result),
        .tap0        (golden_tap0),
        .tap1        (golden_tap1),
        .tap2        (golden_tap2),
        .tap3        (golden_tap3),
        .weight0     (golden_weight0),
        .weight1     (golden_weight1),
        .weight2     (golden_weight2),
        .weight3     (golden_weight3),
        .product0    (golden_product0),
        .product1    (golden_product1),
        .product2    (golden_product2),
        .product3    (golden_product3)
    );

    rxbf_fir_mutant mutant (
        .tap_clk     (tap_clk),
        .product_clk (product_clk),
        .result_clk  (result_clk),
        .rst_n       (rst_n),
        .load        (load),
        .words       (words),
        .offset      (offset),
        .odd         (odd),
        .phase       (phase),
        .result      (mutant_result),
        .tap0        (mutant_tap0),
        .tap1        (mutant_tap1),
        .tap2        (mutant_tap2),
        .tap3        (mutant_tap3),
        .weight0     (mutant_weight0),
        .weight1     (mutant_weight1),
        .weight2     (mutant_weight2),
        .weight3     (mutant_weight3),
        .product0    (mutant_product0),
        .product1    (mutant_product1),
        .product2    (mutant_product2),
        .product3    (mutant_product3)
    );

    // ------------------------------------------------------------------
    // Reset and assertions
    // ------------------------------------------------------------------

    // Both start in reset
    reg first = 1'b1;

    always @($global_clock) begin
        first <= 1'b0;
    end

    always @(*) begin
        if (first) begin
            assume (!rst_n);
        end
    end

    // Outputs, then the invariant that makes them inductive. tap0 and
    // weight0 share the reset, the tap clock and the load, so a weight0
    // that the reset left alone only ever meets a zero tap0. OUTPUT_ONLY
    // leaves the invariant out, so that a self-test must reach the output.
    always @(*) begin
        result_equal: assert (golden_result == mutant_result);
`ifndef OUTPUT_ONLY
        assert (golden_tap0 == mutant_tap0);
        assert (golden_tap1 == mutant_tap1);
        assert (golden_tap2 == mutant_tap2);
        assert (golden_tap3 == mutant_tap3);
        assert (golden_tap0 == 14'd0 || golden_weight0 == mutant_weight0);
        assert (golden_weight1 == mutant_weight1);
        assert (golden_weight2 == mutant_weight2);
        assert (golden_weight3 == mutant_weight3);
        assert (golden_product0 == mutant_product0);
        assert (golden_product1 == mutant_product1);
        assert (golden_product2 == mutant_product2);
        assert (golden_product3 == mutant_product3);
`endif
    end

endmodule
