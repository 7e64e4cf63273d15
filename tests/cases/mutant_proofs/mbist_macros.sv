// ----------------------------------------------------------------------
// mbist_macros.sv
// BIST controller driving three SRAM macros
// ----------------------------------------------------------------------

// The functional pins of each macro and the read data are free inputs,
// as in a partition whose line buffers feed rdata back.
module `MBIST_SIDE (
    input          clk,
    input          rst_n,
    input          start,
    input  [2:0]   men,
    input  [2:0]   wen,
    input  [2:0]   ren,
    input  [23:0]  addr,
    input  [95:0]  din,
    input  [95:0]  bm,
    input  [95:0]  rdata,
    output         done,
    output [2:0]   fail
);

    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [7:0]  bist_addr;
    wire [31:0] bist_din;
    wire [31:0] bist_bm;

    `MBIST_MODULE #(
        .MEMORIES (3)
    ) mbist (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .done      (done),
        .fail      (fail),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm),
        .rdata     (rdata)
    );

    genvar memory;
    generate
        for (memory = 0; memory < 3; memory = memory + 1) begin : macros
            rxbf_sram_256x32 macro (
                .clk       (clk),
                .men       (men[memory]),
                .wen       (wen[memory]),
                .ren       (ren[memory]),
                .addr      (addr[8*memory +: 8]),
                .din       (din[32*memory +: 32]),
                .bm        (bm[32*memory +: 32]),
                .dout      (),
                .bist_en   (bist_en),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  (bist_din),
                .bist_bm   (bist_bm)
            );
        end
    endgenerate

endmodule
