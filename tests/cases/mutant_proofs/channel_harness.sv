// ----------------------------------------------------------------------
// channel_harness.sv
// Channel and mutated copy with clock and invariants
// ----------------------------------------------------------------------

// channel_pair is made by the miter command from the two flattened
// channels, which share every input, the read data of the line buffer's
// macro and the outputs of the submodules that the proof cuts. Its
// trigger rises when an output, a register or a gate latch shown on both
// sides differs. Those that the mutant may hold differently are shown
// from inside the pair (gold. and gate.) and checked below. The inputs
// keep the pair's names, so that .* connects them.
module channel_harness (
    input         in_rst_n,
    input         in_channel_enable,
    input         in_line_channel,
    input  [3:0]  in_line_beams,
    input         in_smp_valid,
    input  [13:0] in_smp_data,
    input  [3:0]  in_gather_select,
    input         in_gather_next,
    input  [3:0]  in_update_pick,
    input  [3:0]  in_term_pick,
    input         in_tag_next,
    input  [3:0]  in_test_select,
    input  [3:0]  in_update_select,
    input  [1:0]  in_update_beam,
    input         in_slot_active,
    input         in_slot_advance,
    input         in_slot_parity,
    input         in_line_fresh,
    input  [14:0] in_position_base,
    input  [13:0] in_word_limit,
    input         in_output_valid,
    input         in_write_request,
    input  [7:0]  in_write_address,
    input         in_write_half,
    input         in_load_next_strobe,
    input  [1:0]  in_load_next_kind,
    input  [1:0]  in_load_next_beam,
    input         in_load_strobe,
    input  [1:0]  in_load_kind,
    input  [1:0]  in_load_beam,
    input  [31:0] in_load_data,
    input  [31:0] in_load_square,
    input         in_bist_en,
    input         in_bist_men,
    input         in_bist_wen,
    input         in_bist_ren,
    input  [7:0]  in_bist_addr,
    input  [31:0] in_bist_din,
    input  [31:0] in_bist_bm,
    input  [31:0] macro_dout,
    input  [55:0] in_window_index,
    input  [3:0]  in_index_write,
    input  [13:0] in_index_value,
    input         in_read_request,
    input  [7:0]  in_read_address,
    input         in_fetch_shift,
    input  [1:0]  in_tap_offset,
    input         in_tap_odd,
    input  [2:0]  in_tap_phase,
    input  [83:0] in_window_words,
    input  [14:0] in_fir_result,
    input         in_query_nonzero,
    input  [15:0] in_contribution
);

    // ------------------------------------------------------------------
    // Clock and mode
    // ------------------------------------------------------------------

    // One step is half a clk period. scan_en is 0, because only shift
    // mode raises it.
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    wire trigger;
    wire golden_test_enable;
    wire mutant_test_enable;
    wire golden_test_latch;
    wire mutant_test_latch;
    wire golden_test_clk;
    wire mutant_test_clk;

    channel_pair pair (
        .in_clk                       (clk),
        .in_scan_en                   (1'b0),
        .\in_line_buffer.macro_dout   (macro_dout),
        .\gold.test_enable            (golden_test_enable),
        .\gate.test_enable            (mutant_test_enable),
        .\gold.test_gate.gate.enable  (golden_test_latch),
        .\gate.test_gate.gate.enable  (mutant_test_latch),
        .\gold.test_clk               (golden_test_clk),
        .\gate.test_clk               (mutant_test_clk),
        .trigger                      (trigger),
        .*
    );

    // ------------------------------------------------------------------
    // Core resets
    // ------------------------------------------------------------------

    // Both copies start in reset, from any state of the mutated register
    reg first = 1'b1;

    always @($global_clock) begin
        first <= 1'b0;
    end

    always @(*) begin
        if (first) begin
            assume (!in_rst_n);
        end
    end

    // Every rst_n pulse holds three rising clk edges, as the
    // specification requires. An edge counts when rst_n was already low
    // in the step before it.
    reg       low_before  = 1'b0;
    reg [2:0] reset_edges = 3'd0;

    always @($global_clock) begin
        low_before <= !in_rst_n;
        if (in_rst_n) begin
            reset_edges <= 3'd0;
        end else if (low_before && clk && reset_edges != 3'd7) begin
            reset_edges <= reset_edges + 3'd1;
        end
    end

    always @(*) begin
        if (low_before && reset_edges < 3'd3) begin
            assume (!in_rst_n);
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // The copy without the reset of test_enable holds it until the first
    // clk edge of a reset, which then clears it as the RTL does. The
    // generator is cut, and its test stage takes test_clk only while
    // rst_n is high. CLOCK_ONLY leaves the invariant out, so that a
    // self-test must reach test_clk.
    always @(*) begin
        pair_equal: assert (!trigger);
        if (in_rst_n) begin
            test_clock_equal: assert (golden_test_clk == mutant_test_clk);
        end
`ifndef CLOCK_ONLY
        if (in_rst_n || reset_edges != 3'd0) begin
            assert (golden_test_enable == mutant_test_enable);
            assert (golden_test_latch == mutant_test_latch);
        end
`endif
    end

endmodule
