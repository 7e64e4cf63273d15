// ----------------------------------------------------------------------
// rxbf_partition_phase_tb.sv
// Partition outputs against the slot phase at line start
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module rxbf_partition_phase_tb;

  `include "rxbf_config.vh"

  localparam int  CH        = `RXBF_CHANNELS;
  localparam int  SUM_WIDTH = 16 + `RXBF_CLOG2(CH);
  localparam real PERIOD_NS = 6.666;

  // Copy 0 plays the case as it stands. Copy k plays it with one extra
  // sample pulse 17 + k cycles ahead of each line's first pulse, so that
  // the six copies meet each line start in each of the six slot phases.
  localparam int COPIES = 7;
  localparam int AHEAD  = 18;
  localparam int QUIET  = 36;

  // Case file, as model/partition_cases.py writes it
  localparam int          CASE_WORDS  = 1 << 17;
  localparam logic [31:0] CASE_MAGIC  = 32'h52585043;
  localparam int          T_SAMPLES   = 1;
  localparam int          T_CONTROL   = 4;
  localparam int          T_LOAD_DATA = 5;
  localparam int          T_END       = 15;

  // --------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic [14*CH-1:0]     smp_data;
  logic                 smp_valid;
  logic [COPIES-1:0]    extra_pulse;
  logic                 ld_valid;
  logic [1:0]           ld_kind;
  logic [2:0]           ld_channel;
  logic [1:0]           ld_beam;
  logic [31:0]          ld_data;
  logic                 ctl_line_start;
  logic                 ctl_line_active;
  logic                 ctl_advance;
  logic                 ctl_zone_parity;
  logic [3:0]           ctl_zone_beams;
  logic [CH-1:0]        ctl_line_channels;
  logic [3:0]           ctl_line_beams;
  logic                 mbist_start;

  wire  [SUM_WIDTH+CH+5:0] seen [COPIES];

  genvar copy;
  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : copies
      wire                 ctl_slot_error;
      wire [SUM_WIDTH-1:0] psum_sum;
      wire [1:0]           psum_beam;
      wire                 psum_valid;
      wire                 mbist_done;
      wire [CH-1:0]        mbist_fail;
      wire [3:0]           scan_out;

      rxbf_partition dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (4'd0),
        .scan_out          (scan_out),
        .smp_data          (smp_data),
        .smp_valid         (smp_valid | extra_pulse[copy]),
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
        .ctl_slot_error    (ctl_slot_error),
        .psum_sum          (psum_sum),
        .psum_beam         (psum_beam),
        .psum_valid        (psum_valid),
        .mbist_start       (mbist_start),
        .mbist_done        (mbist_done),
        .mbist_fail        (mbist_fail)
      );

      assign seen[copy] = {scan_out[0], mbist_fail, mbist_done, ctl_slot_error, psum_valid, psum_beam, psum_sum};
    end
  endgenerate

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // --------------------------------------------------------------------
  // Case
  // --------------------------------------------------------------------

  logic [31:0] case_words [CASE_WORDS];
  bit          pulses [];
  int          entries;
  int          length;

  // The case's smp_valid in every cycle
  task automatic read_case(string path);
    logic [31:0] control;
    int          at;

    control = '0;
    at      = 0;
    $readmemh(path, case_words);
    if (case_words[0] !== CASE_MAGIC) begin
      $error("FAIL phase check: %s is not a partition case", path);
      $finish;
    end
    entries = case_words[1];
    length  = int'(case_words[2 + 2 * (entries - 1)][23:0]);
    pulses  = new[length + 1];
    for (int k = 0; k < entries; k++) begin
      while (at < int'(case_words[2 + 2 * k][23:0])) begin
        pulses[at] = control[1];
        at++;
      end
      if (int'(case_words[2 + 2 * k][31:24]) == T_CONTROL)
        control = case_words[3 + 2 * k];
    end
    pulses[at] = control[1];
  endtask

  // A line's first pulse follows at least QUIET cycles without one
  function automatic bit line_start(int at);
    if (at < QUIET || !pulses[at])
      return 1'b0;
    for (int back = 1; back <= QUIET; back++)
      if (pulses[at - back])
        return 1'b0;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------
  // Play and compare
  // --------------------------------------------------------------------

  initial begin
    string       path;
    int          index;
    int          starts;
    int          sums;
    int          mismatches;
    bit          judged;
    logic [31:0] control;
    logic [95:0] samples;

    index      = 0;
    starts     = 0;
    sums       = 0;
    mismatches = 0;
    judged     = 1'b0;
    control    = '0;
    samples    = '0;
    if (!$value$plusargs("case=%s", path))
      path = "tests/cases/partition_workload.hex";
    read_case(path);
    extra_pulse = '0;

    for (int at = 0; at <= length; at++) begin
      @(negedge clk);

      // Outputs of the cycle before
      if (judged) begin
        if (seen[0][SUM_WIDTH+2])
          sums++;
        for (int k = 1; k < COPIES; k++) begin
          if (seen[k] !== seen[0]) begin
            mismatches++;
            if (mismatches <= 4)
              $display("copy %0d cycle %0d: outputs %h, copy 0 %h", k, at, seen[k], seen[0]);
          end
        end
      end

      while (index < entries && int'(case_words[2 + 2 * index][23:0]) == at) begin
        case (int'(case_words[2 + 2 * index][31:24]))
          T_SAMPLES, T_SAMPLES + 1, T_SAMPLES + 2:
            samples[32 * (int'(case_words[2 + 2 * index][31:24]) - T_SAMPLES) +: 32] = case_words[3 + 2 * index];
          T_CONTROL:   control = case_words[3 + 2 * index];
          T_LOAD_DATA: ld_data = case_words[3 + 2 * index];
          default: ;
        endcase
        index++;
      end

      smp_data          = samples[14*CH-1:0];
      rst_n             = control[0];
      smp_valid         = control[1];
      ld_valid          = control[2];
      ld_kind           = control[4:3];
      ld_channel        = control[7:5];
      ld_beam           = control[9:8];
      ctl_line_start    = control[10];
      ctl_line_active   = control[11];
      ctl_advance       = control[12];
      ctl_zone_parity   = control[13];
      ctl_zone_beams    = control[17:14];
      ctl_line_beams    = control[21:18];
      ctl_line_channels = control[22 +: CH];
      mbist_start       = control[27];

      extra_pulse = '0;
      for (int k = 1; k < COPIES; k++)
        if (at + AHEAD + k - 1 <= length && line_start(at + AHEAD + k - 1))
          extra_pulse[k] = 1'b1;
      if (at + AHEAD <= length && line_start(at + AHEAD))
        starts++;
      if (!rst_n)
        judged = 1'b1;
    end

    if (starts == 0 || sums == 0)
      $error("FAIL phase check: %s gives %0d line starts and %0d partial sums", path, starts, sums);
    else if (mismatches != 0)
      $error("FAIL phase check: %s, %0d mismatches over %0d line starts", path, mismatches, starts);
    else
      $display("PASS phase check: %s, %0d line starts in each of six phases, %0d partial sums alike", path,
               starts, sums);
    $finish;
  end

endmodule
