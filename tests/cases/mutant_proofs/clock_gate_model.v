// ----------------------------------------------------------------------
// clock_gate_model.v
// Latch and AND model of the clock gate for proofs
// ----------------------------------------------------------------------

// The kit's cell has no model that the prover reads, so the gate is
// written as the latch that its enable passes while clk is low.
module rxbf_clock_gate (
    input      clk,
    input      enable,
    input      test_enable,
    output     gated_clk
);

    reg open;

    always @(*) begin
        if (!clk) begin
            open = enable || test_enable;
        end
    end

    assign gated_clk = clk && open;

endmodule
