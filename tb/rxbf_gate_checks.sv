// ----------------------------------------------------------------------
// rxbf_gate_checks.sv
// Check-only monitor of the test gate schedule, drives nothing
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

// ----------------------------------------------------------------------
// Shared state
// ----------------------------------------------------------------------

package rxbf_gate_checks_pkg;

  localparam int MAX_CHANNELS = 64;

  string channel_names [MAX_CHANNELS];
  int    channel_count = 0;
  bit    has_gather    [MAX_CHANNELS];
  bit    has_test      [MAX_CHANNELS];
  logic  gather_open   [MAX_CHANNELS];
  int    checks        = 0;

  function automatic int channel_slot(string name);
    for (int i = 0; i < channel_count; i++)
      if (channel_names[i] == name)
        return i;
    if (channel_count == MAX_CHANNELS)
      return -1;
    channel_names[channel_count] = name;
    has_gather[channel_count]    = 1'b0;
    has_test[channel_count]      = 1'b0;
    channel_count++;
    return channel_count - 1;
  endfunction

  // Escaped names of a flattened design carry a backslash and a space
  function automatic string plain_name(string name);
    string plain = "";
    for (int i = 0; i < name.len(); i++)
      if (name[i] != "\\" && name[i] != " ")
        plain = {plain, name.substr(i, i)};
    return plain;
  endfunction

  function automatic bit ends_with(string name, string suffix);
    if (name.len() < suffix.len())
      return 1'b0;
    return name.substr(name.len() - suffix.len(), name.len() - 1) == suffix;
  endfunction

endpackage

// ----------------------------------------------------------------------
// Probe on every clock gate cell
// ----------------------------------------------------------------------

// Only the cells keep their names in every form of the design (RTL,
// netlist and the flattened copy of the mutants check), so each gate is
// known by its instance name and a channel by the name ahead of it.
module rxbf_gate_probe (
  input clock,
  input enable
);

  import rxbf_gate_checks_pkg::*;

  localparam string GATHER_SUFFIX = ".gather_gate.gate.gate_probe";
  localparam string TEST_SUFFIX   = ".test_gate.gate.gate_probe";

  bit    gather = 1'b0;
  bit    test   = 1'b0;
  int    slot   = -1;
  int    edges  = 0;
  int    misses = 0;
  string path;
  string channel;

  initial begin
    path = plain_name($sformatf("%m"));
    if (ends_with(path, GATHER_SUFFIX)) begin
      gather  = 1'b1;
      channel = path.substr(0, path.len() - GATHER_SUFFIX.len() - 1);
    end else if (ends_with(path, TEST_SUFFIX)) begin
      test    = 1'b1;
      channel = path.substr(0, path.len() - TEST_SUFFIX.len() - 1);
    end
    if (gather || test) begin
      slot = channel_slot(channel);
      if (slot < 0)
        $error("gate check: more than %0d channels", MAX_CHANNELS);
      else if (gather)
        has_gather[slot] = 1'b1;
      else
        has_test[slot] = 1'b1;
    end
  end

  // A test gate may open only in the cycle after its channel's gather
  // gate was open. Each enable is sampled at the falling edge, where it
  // holds the value that the gate passes at the next rising edge, and the
  // gather sample is stored with a nonblocking assignment, so that the
  // test probe at the same edge reads the sample of the cycle before.
  always @(negedge clock) begin
    if (gather && slot >= 0)
      gather_open[slot] <= enable;
    if (test && slot >= 0) begin
      if (edges > 0) begin
        checks++;
        if (enable === 1'b1 && gather_open[slot] === 1'b0) begin
          if (misses == 0)
            $error("gate check: test gate of %s open in a cycle after no gather", channel);
          misses++;
        end
      end
      edges++;
    end
  end

endmodule

// ----------------------------------------------------------------------
// Verdict
// ----------------------------------------------------------------------

module rxbf_gate_verdict;

  import rxbf_gate_checks_pkg::*;

  final begin
    if (channel_count == 0)
      $error("gate check: no test or gather gate found");
    for (int i = 0; i < channel_count; i++)
      if (!has_gather[i] || !has_test[i])
        $error("gate check: channel %s lacks its gather or test gate", channel_names[i]);
    if (checks == 0)
      $error("gate check: no test gate edge was checked");
  end

endmodule

bind sg13g2_slgcp_1 rxbf_gate_probe gate_probe (
  .clock  (CLK),
  .enable (GATE)
);

bind rxbf_top rxbf_gate_verdict gate_verdict ();
