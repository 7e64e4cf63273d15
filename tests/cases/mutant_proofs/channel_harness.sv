// ----------------------------------------------------------------------
// channel_harness.sv
// Channel and mutated copy with clock and invariants
// ----------------------------------------------------------------------

// channel_pair is made by the miter command from the two flattened
// channels, which share every input, the read data of the line buffer's
// macro and the outputs of the submodules that the proof cuts. Its
// trigger rises when an output, a register or a gate latch shown on both
// sides differs. Those that the mutant may hold differently are shown
// from inside the pair (gold. and gate.) and checked below, and a few
// compared registers are shown from the RTL's side for the invariants.
// The inputs keep the pair's names, so that .* connects them.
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

    // With RESET_RULE every rst_n pulse holds three rising clk edges, as
    // the specification requires. An edge counts when rst_n was already
    // low in the step before it.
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

`ifdef RESET_RULE
    always @(*) begin
        if (low_before && reset_edges < 3'd3) begin
            assume (!in_rst_n);
        end
    end
`endif

`ifdef FLAG_FIRST

    // ------------------------------------------------------------------
    // Compute flags
    // ------------------------------------------------------------------

    // The mutated flag keeps its value through a reset, which clears
    // every other flag, so the mutant may carry one flag that the RTL
    // has not. FLAG_FIRST is its position in the chain from A (0) to
    // S (8), and it moves on with every channel clock edge. OUTPUT_ONLY
    // compares the channel outputs alone, so that a self-test must reach
    // them.
    wire        trigger;
    wire [2:0]  flags_a;
    wire [2:0]  flags_m;
    wire [2:0]  flags_w;
    wire [5:0]  golden_tail;
    wire [5:0]  mutant_tail;
    wire [4:0]  golden_stage;
    wire [4:0]  mutant_stage;
    wire [4:1]  golden_latch;
    wire [4:1]  mutant_latch;
    wire [13:0] tap0;
    wire [13:0] tap1;
    wire [13:0] tap2;
    wire [13:0] tap3;
    wire [18:0] product0;
    wire [23:0] product1;
    wire [22:0] product2;
    wire [18:0] product3;
    wire [14:0] result;
    wire [23:0] apodization_product;
    wire [15:0] apodization_output;

    channel_pair pair (
        .in_clk                                  (clk),
        .in_scan_en                              (1'b0),
        .\in_line_buffer.macro_dout              (macro_dout),
        .\gold.flags_a                           (flags_a),
        .\gold.flags_m                           (flags_m),
        .\gold.flags_w                           (flags_w),
        .\gold.flag_f1                           (golden_tail[0]),
        .\gate.flag_f1                           (mutant_tail[0]),
        .\gold.flag_f2                           (golden_tail[1]),
        .\gate.flag_f2                           (mutant_tail[1]),
        .\gold.flag_f3                           (golden_tail[2]),
        .\gate.flag_f3                           (mutant_tail[2]),
        .\gold.flag_p1                           (golden_tail[3]),
        .\gate.flag_p1                           (mutant_tail[3]),
        .\gold.tag_p2                            (golden_tail[4]),
        .\gate.tag_p2                            (mutant_tail[4]),
        .\gold.tag_s                             (golden_tail[5]),
        .\gate.tag_s                             (mutant_tail[5]),
        .\gold.stage_enable                      (golden_stage),
        .\gate.stage_enable                      (mutant_stage),
        .\gold.stage_gates[1].gate.gate.enable   (golden_latch[1]),
        .\gate.stage_gates[1].gate.gate.enable   (mutant_latch[1]),
        .\gold.stage_gates[2].gate.gate.enable   (golden_latch[2]),
        .\gate.stage_gates[2].gate.gate.enable   (mutant_latch[2]),
        .\gold.stage_gates[3].gate.gate.enable   (golden_latch[3]),
        .\gate.stage_gates[3].gate.gate.enable   (mutant_latch[3]),
        .\gold.stage_gates[4].gate.gate.enable   (golden_latch[4]),
        .\gate.stage_gates[4].gate.gate.enable   (mutant_latch[4]),
        .\gold.fir.tap0                          (tap0),
        .\gold.fir.tap1                          (tap1),
        .\gold.fir.tap2                          (tap2),
        .\gold.fir.tap3                          (tap3),
        .\gold.fir.product0                      (product0),
        .\gold.fir.product1                      (product1),
        .\gold.fir.product2                      (product2),
        .\gold.fir.product3                      (product3),
        .\gold.fir.result_q                      (result),
        .\gold.apodization.product_q             (apodization_product),
        .\gold.apodization.output_q              (apodization_output),
        .trigger                                 (trigger),
        .*
    );

    // Positions A to S, and what the mutant has beyond the RTL
    wire [8:0] golden_chain = {golden_tail, flags_w[2], flags_m[2], flags_a[2]};
    wire [8:0] mutant_chain = {mutant_tail, flags_w[2], flags_m[2], flags_a[2]};
    wire [8:0] extra        = mutant_chain & ~golden_chain;
    wire [4:0] extra_stage  = mutant_stage & ~golden_stage;

    wire taps_zero     = (tap0 == 14'd0) && (tap1 == 14'd0) && (tap2 == 14'd0) && (tap3 == 14'd0);
    wire products_zero = (product0 == 19'd0) && (product1 == 24'd0) && (product2 == 23'd0) && (product3 == 19'd0);

    // Stage enable k is registered from the flag at position k + 2, which
    // the same clk edge may move one position on. The gate latches follow
    // their enables while clk is low. The channel gate is left free in
    // reset too, where an edge can only clear the mutated flag.
    integer position;

    always @(*) begin
`ifdef OUTPUT_ONLY
        outputs_equal: assert (!trigger);
`else
        pair_equal: assert (!trigger);

        // Flags of the mutant: those of the RTL and at most one more
        assert ((golden_chain & ~mutant_chain) == 9'd0);
        assert ((extra & (extra - 9'd1)) == 9'd0);
        assert ((extra & ((9'd1 << `FLAG_FIRST) - 9'd1)) == 9'd0);
        assert ((golden_stage & ~mutant_stage) == 5'd0);

        // Every flag of the RTL is at least four positions behind the
        // extra one, since both start from a reset that clears the RTL
        for (position = 3; position < 9; position = position + 1) begin
            if (extra[position]) begin
                assert ((golden_chain >> (position - 3)) == 9'd0);
            end
        end

        for (position = 0; position < 5; position = position + 1) begin
            if (golden_stage[position]) begin
                assert (golden_chain[position + 2] || golden_chain[position + 3]);
            end
            if (extra_stage[position]) begin
                assert (extra[position + 2] || extra[position + 3]);
            end
        end

        if (!clk) begin
            assert (golden_latch == golden_stage[4:1]);
            assert (mutant_latch == mutant_stage[4:1]);
        end

        // Every stage that the extra flag clocks still holds the zero of
        // the reset, so it loads zero again
        if (|extra[6:3]) begin
            assert (taps_zero && products_zero);
        end
        if (|extra[7:3]) begin
            assert (result == 15'd0);
        end
        if (|extra) begin
            assert (apodization_product == 24'd0);
            assert (apodization_output == 16'd0);
        end
`endif
    end

`else

    // ------------------------------------------------------------------
    // Test stage
    // ------------------------------------------------------------------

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

`endif

endmodule
