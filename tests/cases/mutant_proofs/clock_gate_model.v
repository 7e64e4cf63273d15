// ----------------------------------------------------------------------
// clock_gate_model.v
// Latch and AND model of the kit's clock gate
// ----------------------------------------------------------------------

// The enable is latched while CLK is low, so that GCLK only passes
// whole high phases
module sg13g2_slgcp_1 (
    output GCLK,
    input  CLK,
    input  GATE,
    input  SCE
);

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
