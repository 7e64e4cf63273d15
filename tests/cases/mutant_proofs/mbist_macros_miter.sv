// ----------------------------------------------------------------------
// mbist_macros_miter.sv
// BIST with its macros beside a mutated copy
// ----------------------------------------------------------------------

// Both sides are flattened first, and their BIST registers and the
// multiplexed pins inside each macro model are exposed as outputs.
module mbist_macros_miter (
    input          clk,
    input          rst_n,
    input          start,
    input  [2:0]   men,
    input  [2:0]   wen,
    input  [2:0]   ren,
    input  [23:0]  addr,
    input  [95:0]  din,
    input  [95:0]  bm,
    input  [95:0]  rdata
);

    wire         golden_done;
    wire [2:0]   golden_fail;
    wire         golden_busy;
    wire         golden_active;
    wire         golden_done_flag;
    wire [2:0]   golden_fail_flags;
    wire         golden_checkerboard;
    wire [2:0]   golden_element;
    wire         golden_operation;
    wire [7:0]   golden_step;
    wire         golden_check_valid1;
    wire         golden_check_valid2;
    wire [31:0]  golden_expected1;
    wire [31:0]  golden_expected2;
    wire [7:0]   golden_addr0;
    wire [31:0]  golden_din0;
    wire [31:0]  golden_bm0;
    wire         golden_men0;
    wire         golden_wen0;
    wire         golden_ren0;
    wire [7:0]   golden_addr1;
    wire [31:0]  golden_din1;
    wire [31:0]  golden_bm1;
    wire         golden_men1;
    wire         golden_wen1;
    wire         golden_ren1;
    wire [7:0]   golden_addr2;
    wire [31:0]  golden_din2;
    wire [31:0]  golden_bm2;
    wire         golden_men2;
    wire         golden_wen2;
    wire         golden_ren2;

    wire         mutant_done;
    wire [2:0]   mutant_fail;
    wire         mutant_busy;
    wire         mutant_active;
    wire         mutant_done_flag;
    wire [2:0]   mutant_fail_flags;
    wire         mutant_checkerboard;
    wire [2:0]   mutant_element;
    wire         mutant_operation;
    wire [7:0]   mutant_step;
    wire         mutant_check_valid1;
    wire         mutant_check_valid2;
    wire [31:0]  mutant_expected1;
    wire [31:0]  mutant_expected2;
    wire [7:0]   mutant_addr0;
    wire [31:0]  mutant_din0;
    wire [31:0]  mutant_bm0;
    wire         mutant_men0;
    wire         mutant_wen0;
    wire         mutant_ren0;
    wire [7:0]   mutant_addr1;
    wire [31:0]  mutant_din1;
    wire [31:0]  mutant_bm1;
    wire         mutant_men1;
    wire         mutant_wen1;
    wire         mutant_ren1;
    wire [7:0]   mutant_addr2;
    wire [31:0]  mutant_din2;
    wire [31:0]  mutant_bm2;
    wire         mutant_men2;
    wire         mutant_wen2;
    wire         mutant_ren2;

    mbist_macros_golden golden (
        .clk   (clk),
        .rst_n (rst_n),
        .start (start),
        .men   (men),
        .wen   (wen),
        .ren   (ren),
        .addr  (addr),
        .din   (din),
        .bm    (bm),
        .rdata (rdata),
        .done  (golden_done),
        .fail  (golden_fail),
        .\mbist.busy (golden_busy),
        .\mbist.active (golden_active),
        .\mbist.done_flag (golden_done_flag),
        .\mbist.fail_flags (golden_fail_flags),
        .\mbist.checkerboard (golden_checkerboard),
        .\mbist.element (golden_element),
        .\mbist.operation (golden_operation),
        .\mbist.step (golden_step),
        .\mbist.check_valid1 (golden_check_valid1),
        .\mbist.check_valid2 (golden_check_valid2),
        .\mbist.expected1 (golden_expected1),
        .\mbist.expected2 (golden_expected2),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX (golden_addr0),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.DIN_MUX (golden_din0),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.BM_MUX (golden_bm0),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.MEN_MUX (golden_men0),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.WEN_MUX (golden_wen0),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.REN_MUX (golden_ren0),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX (golden_addr1),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.DIN_MUX (golden_din1),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.BM_MUX (golden_bm1),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.MEN_MUX (golden_men1),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.WEN_MUX (golden_wen1),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.REN_MUX (golden_ren1),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX (golden_addr2),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.DIN_MUX (golden_din2),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.BM_MUX (golden_bm2),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.MEN_MUX (golden_men2),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.WEN_MUX (golden_wen2),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.REN_MUX (golden_ren2)
    );

    mbist_macros_mutant mutant (
        .clk   (clk),
        .rst_n (rst_n),
        .start (start),
        .men   (men),
        .wen   (wen),
        .ren   (ren),
        .addr  (addr),
        .din   (din),
        .bm    (bm),
        .rdata (rdata),
        .done  (mutant_done),
        .fail  (mutant_fail),
        .\mbist.busy (mutant_busy),
        .\mbist.active (mutant_active),
        .\mbist.done_flag (mutant_done_flag),
        .\mbist.fail_flags (mutant_fail_flags),
        .\mbist.checkerboard (mutant_checkerboard),
        .\mbist.element (mutant_element),
        .\mbist.operation (mutant_operation),
        .\mbist.step (mutant_step),
        .\mbist.check_valid1 (mutant_check_valid1),
        .\mbist.check_valid2 (mutant_check_valid2),
        .\mbist.expected1 (mutant_expected1),
        .\mbist.expected2 (mutant_expected2),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX (mutant_addr0),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.DIN_MUX (mutant_din0),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.BM_MUX (mutant_bm0),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.MEN_MUX (mutant_men0),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.WEN_MUX (mutant_wen0),
        .\macros[0].macro.memory.i_SRAM_1P_behavioral_bm_bist.REN_MUX (mutant_ren0),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX (mutant_addr1),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.DIN_MUX (mutant_din1),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.BM_MUX (mutant_bm1),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.MEN_MUX (mutant_men1),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.WEN_MUX (mutant_wen1),
        .\macros[1].macro.memory.i_SRAM_1P_behavioral_bm_bist.REN_MUX (mutant_ren1),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX (mutant_addr2),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.DIN_MUX (mutant_din2),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.BM_MUX (mutant_bm2),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.MEN_MUX (mutant_men2),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.WEN_MUX (mutant_wen2),
        .\macros[2].macro.memory.i_SRAM_1P_behavioral_bm_bist.REN_MUX (mutant_ren2)
    );

    // Both start in reset
    reg first = 1'b1;

    always @(posedge clk) begin
        first <= 1'b0;
    end

    always @(*) begin
        if (first) begin
            assume (!rst_n);
        end
    end

`ifdef BUSY_RESET
    // The partition clears the start register at its pin and the request
    // registers of its line buffers in a reset, so that neither a start
    // nor a functional access reaches these pins while rst_n is low.
    always @(*) begin
        if (!rst_n) begin
            assume (!start);
            assume (men == 3'd0);
        end
    end

    // Outputs and the access that each array makes, then the invariant.
    // A model without its enable leaves the array and its output as they
    // are, so the other pins count only with it. busy may differ only
    // while rst_n is low, and every step of a reset holds a clk edge.
    // OUTPUT_ONLY leaves the invariant out, so that a self-test must
    // reach the outputs.
    always @(*) begin
        outputs_equal: assert (golden_done == mutant_done && golden_fail == mutant_fail &&
                           golden_men0 == mutant_men0 &&
                           (!golden_men0 || (golden_addr0 == mutant_addr0 && golden_din0 == mutant_din0 &&
                                           golden_bm0 == mutant_bm0 && golden_wen0 == mutant_wen0 &&
                                           golden_ren0 == mutant_ren0)) &&
                           golden_men1 == mutant_men1 &&
                           (!golden_men1 || (golden_addr1 == mutant_addr1 && golden_din1 == mutant_din1 &&
                                           golden_bm1 == mutant_bm1 && golden_wen1 == mutant_wen1 &&
                                           golden_ren1 == mutant_ren1)) &&
                           golden_men2 == mutant_men2 &&
                           (!golden_men2 || (golden_addr2 == mutant_addr2 && golden_din2 == mutant_din2 &&
                                           golden_bm2 == mutant_bm2 && golden_wen2 == mutant_wen2 &&
                                           golden_ren2 == mutant_ren2)));
`ifndef OUTPUT_ONLY
        assert (!rst_n || golden_busy == mutant_busy);
        assert (golden_active == mutant_active);
        assert (golden_done_flag == mutant_done_flag);
        assert (golden_fail_flags == mutant_fail_flags);
        assert (golden_checkerboard == mutant_checkerboard);
        assert (golden_element == mutant_element);
        assert (golden_operation == mutant_operation);
        assert (golden_step == mutant_step);
        assert (golden_check_valid1 == mutant_check_valid1);
        assert (golden_check_valid2 == mutant_check_valid2);
        assert (golden_expected1 == mutant_expected1);
        assert (golden_expected2 == mutant_expected2);
`endif
    end
`else
    // Outputs and the pins that each array takes, then the invariant.
    // element may differ only while the controller is idle, when every
    // model takes its functional pins, and so may the expected words
    // that an idle element sets and no compare uses.
    always @(*) begin
        assert (golden_done == mutant_done);
        assert (golden_fail == mutant_fail);
        assert (golden_addr0 == mutant_addr0);
        assert (golden_din0 == mutant_din0);
        assert (golden_bm0 == mutant_bm0);
        assert (golden_men0 == mutant_men0);
        assert (golden_wen0 == mutant_wen0);
        assert (golden_ren0 == mutant_ren0);
        assert (golden_addr1 == mutant_addr1);
        assert (golden_din1 == mutant_din1);
        assert (golden_bm1 == mutant_bm1);
        assert (golden_men1 == mutant_men1);
        assert (golden_wen1 == mutant_wen1);
        assert (golden_ren1 == mutant_ren1);
        assert (golden_addr2 == mutant_addr2);
        assert (golden_din2 == mutant_din2);
        assert (golden_bm2 == mutant_bm2);
        assert (golden_men2 == mutant_men2);
        assert (golden_wen2 == mutant_wen2);
        assert (golden_ren2 == mutant_ren2);
        assert (golden_busy == mutant_busy);
        assert (golden_active == mutant_active);
        assert (golden_done_flag == mutant_done_flag);
        assert (golden_fail_flags == mutant_fail_flags);
        assert (golden_checkerboard == mutant_checkerboard);
        assert (!(golden_busy || golden_active) || golden_element == mutant_element);
        assert (golden_operation == mutant_operation);
        assert (golden_step == mutant_step);
        assert (golden_check_valid1 == mutant_check_valid1);
        assert (golden_check_valid2 == mutant_check_valid2);
        assert (!golden_check_valid1 || golden_expected1 == mutant_expected1);
        assert (!golden_check_valid2 || golden_expected2 == mutant_expected2);
    end
`endif

endmodule
