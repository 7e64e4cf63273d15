// ----------------------------------------------------------------------
// sequencer_pair.sv
// Sequencer beside its mutated copy, compared at every output
// ----------------------------------------------------------------------

`include "rxbf_config.vh"

module rxbf_sequencer #(
    parameter CHANNELS = `RXBF_CHANNELS
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             smp_valid,
    input             arm,
    input  [8:0]      start_delay,
    input             control_head,
    input  [31:0]     law_rdata,
    input  [31:0]     apod_rdata,
    output            bank_select,
    output            law_read,
    output [7:0]      law_address,
    output            apod_read,
    output [7:0]      apod_address,
    output [3:0]      ld_valid,
    output [1:0]      ld_kind,
    output [2:0]      ld_channel,
    output [1:0]      ld_beam,
    output [31:0]     ld_data,
    output            ctl_line_start,
    output            ctl_line_active,
    output            ctl_advance,
    output            ctl_zone_parity,
    output [3:0]      ctl_zone_beams,
    output [NCH-1:0]  ctl_line_channels,
    output [3:0]      ctl_line_beams,
    output [3:0]      partition_on,
    output            schedule_valid,
    output [1:0]      schedule_beam,
    output            line_head,
    output            line_running,
    output            cascade_flush,
    output            arm_pending,
    output            loading,
    output            loaded,
    output            busy,
    output [15:0]     line_count,
    output            late_arm
);

    localparam NCH         = 4 * CHANNELS;
    localparam OUTPUT_BITS = 105 + NCH;

    wire            mutant_bank_select;
    wire            mutant_law_read;
    wire [7:0]      mutant_law_address;
    wire            mutant_apod_read;
    wire [7:0]      mutant_apod_address;
    wire [3:0]      mutant_ld_valid;
    wire [1:0]      mutant_ld_kind;
    wire [2:0]      mutant_ld_channel;
    wire [1:0]      mutant_ld_beam;
    wire [31:0]     mutant_ld_data;
    wire            mutant_ctl_line_start;
    wire            mutant_ctl_line_active;
    wire            mutant_ctl_advance;
    wire            mutant_ctl_zone_parity;
    wire [3:0]      mutant_ctl_zone_beams;
    wire [NCH-1:0]  mutant_ctl_line_channels;
    wire [3:0]      mutant_ctl_line_beams;
    wire [3:0]      mutant_partition_on;
    wire            mutant_schedule_valid;
    wire [1:0]      mutant_schedule_beam;
    wire            mutant_line_head;
    wire            mutant_line_running;
    wire            mutant_cascade_flush;
    wire            mutant_arm_pending;
    wire            mutant_loading;
    wire            mutant_loaded;
    wire            mutant_busy;
    wire [15:0]     mutant_line_count;
    wire            mutant_late_arm;
    wire            golden_smp_valid_in;
    wire            mutant_smp_valid_in;
    wire [2:0]      golden_quiet_count;
    wire [2:0]      mutant_quiet_count;

    rxbf_sequencer_golden golden (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .smp_valid         (smp_valid),
        .arm               (arm),
        .start_delay       (start_delay),
        .control_head      (control_head),
        .law_rdata         (law_rdata),
        .apod_rdata        (apod_rdata),
        .bank_select       (bank_select),
        .law_read          (law_read),
        .law_address       (law_address),
        .apod_read         (apod_read),
        .apod_address      (apod_address),
        .ld_valid          (ld_valid),
        .ld_kind           (ld_kind),
        .ld_channel        (ld_channel),
        .ld_beam           (ld_beam),
        .ld_data           (ld_data),
        .ctl_line_start    (ctl_line_start),
        .ctl_line_active   (ctl_line_active),
        .ctl_advance       (ctl_advance),
        .ctl_zone_parity   (ctl_zone_parity),
        .ctl_zone_beams    (ctl_zone_beams),
        .ctl_line_channels (ctl_line_channels),
        .ctl_line_beams    (ctl_line_beams),
        .partition_on      (partition_on),
        .schedule_valid    (schedule_valid),
        .schedule_beam     (schedule_beam),
        .line_head         (line_head),
        .line_running      (line_running),
        .cascade_flush     (cascade_flush),
        .arm_pending       (arm_pending),
        .loading           (loading),
        .loaded            (loaded),
        .busy              (busy),
        .line_count        (line_count),
        .late_arm          (late_arm),
        .smp_valid_in      (golden_smp_valid_in),
        .quiet_count       (golden_quiet_count)
    );

    rxbf_sequencer_mutant mutant (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .smp_valid         (smp_valid),
        .arm               (arm),
        .start_delay       (start_delay),
        .control_head      (control_head),
        .law_rdata         (law_rdata),
        .apod_rdata        (apod_rdata),
        .bank_select       (mutant_bank_select),
        .law_read          (mutant_law_read),
        .law_address       (mutant_law_address),
        .apod_read         (mutant_apod_read),
        .apod_address      (mutant_apod_address),
        .ld_valid          (mutant_ld_valid),
        .ld_kind           (mutant_ld_kind),
        .ld_channel        (mutant_ld_channel),
        .ld_beam           (mutant_ld_beam),
        .ld_data           (mutant_ld_data),
        .ctl_line_start    (mutant_ctl_line_start),
        .ctl_line_active   (mutant_ctl_line_active),
        .ctl_advance       (mutant_ctl_advance),
        .ctl_zone_parity   (mutant_ctl_zone_parity),
        .ctl_zone_beams    (mutant_ctl_zone_beams),
        .ctl_line_channels (mutant_ctl_line_channels),
        .ctl_line_beams    (mutant_ctl_line_beams),
        .partition_on      (mutant_partition_on),
        .schedule_valid    (mutant_schedule_valid),
        .schedule_beam     (mutant_schedule_beam),
        .line_head         (mutant_line_head),
        .line_running      (mutant_line_running),
        .cascade_flush     (mutant_cascade_flush),
        .arm_pending       (mutant_arm_pending),
        .loading           (mutant_loading),
        .loaded            (mutant_loaded),
        .busy              (mutant_busy),
        .line_count        (mutant_line_count),
        .late_arm          (mutant_late_arm),
        .smp_valid_in      (mutant_smp_valid_in),
        .quiet_count       (mutant_quiet_count)
    );

    wire [OUTPUT_BITS-1:0] golden_outputs = {
        bank_select,
        law_read,
        law_address,
        apod_read,
        apod_address,
        ld_valid,
        ld_kind,
        ld_channel,
        ld_beam,
        ld_data,
        ctl_line_start,
        ctl_line_active,
        ctl_advance,
        ctl_zone_parity,
        ctl_zone_beams,
        ctl_line_channels,
        ctl_line_beams,
        partition_on,
        schedule_valid,
        schedule_beam,
        line_head,
        line_running,
        cascade_flush,
        arm_pending,
        loading,
        loaded,
        busy,
        line_count,
        late_arm
    };

    wire [OUTPUT_BITS-1:0] mutant_outputs = {
        mutant_bank_select,
        mutant_law_read,
        mutant_law_address,
        mutant_apod_read,
        mutant_apod_address,
        mutant_ld_valid,
        mutant_ld_kind,
        mutant_ld_channel,
        mutant_ld_beam,
        mutant_ld_data,
        mutant_ctl_line_start,
        mutant_ctl_line_active,
        mutant_ctl_advance,
        mutant_ctl_zone_parity,
        mutant_ctl_zone_beams,
        mutant_ctl_line_channels,
        mutant_ctl_line_beams,
        mutant_partition_on,
        mutant_schedule_valid,
        mutant_schedule_beam,
        mutant_line_head,
        mutant_line_running,
        mutant_cascade_flush,
        mutant_arm_pending,
        mutant_loading,
        mutant_loaded,
        mutant_busy,
        mutant_line_count,
        mutant_late_arm
    };

    // Cycles since the release, held at 8
    reg [3:0] released_cycles;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released_cycles <= 4'd0;
        end else if (released_cycles != 4'd8) begin
            released_cycles <= released_cycles + 4'd1;
        end
    end

    // The line start detection of both agrees from eight cycles after a
    // release, and nothing else of the two sequencers can differ.
    always @(*) begin
        outputs_equal: assert (golden_outputs == mutant_outputs);
        if (released_cycles == 4'd8) begin
            assert (golden_smp_valid_in == mutant_smp_valid_in);
            assert (golden_quiet_count == mutant_quiet_count);
        end
    end

endmodule
