# ----------------------------------------------------------------------
# mutant_proofs.py
# Mutated module copies for the equivalence proofs
# ----------------------------------------------------------------------

# Each entry names a survivor of the sign-off mutants check, the module
# in which the proof is made and the edits that turn a copy of its RTL
# into the mutant. "different" marks a self-test that must fail, so that
# the target is seen to find a real change.

import argparse
import os
import pathlib
import re
import shlex
import sys

GENERATOR_CLOCKS = ["gather_clk", "test_clk", "term_clk[0]", "term_clk[1]", "term_clk[2]", "term_clk[3]"]

# The sequencer's only clock gate left out, with its registers on clk
CONTROL_GATE_BYPASS = [("    wire control_clk;\n", "    wire control_clk = clk;\n"),
                       ("        .gated_clk   (control_clk)", "        .gated_clk   ()")]

# The FIFO entry gates in functional mode
ENTRY_GATE_FUNCTIONAL = ("                .test_enable (scan_en),", "                .test_enable (1'b0),")

MUTANTS = [
    {
        "name": "top_28_fetch_last",
        "survivor": "rxbf_top 28: rtl/rxbf_delay_generator.v:110, bit 4 of "
                    "'needed_wide - 15'sd2' stuck at 1 in 'last < 15'sd0' of fetch_lo",
        "top": "rxbf_delay_generator",
        "files": ["rtl/rxbf_delay_generator.v"],
        "edit": "rtl/rxbf_delay_generator.v",
        "clocks": GENERATOR_CLOCKS,
        "expect": "equivalent",
        # The compare is shared by the zero test and the fresh-shift bit of
        # one fetch call, so both take the stuck bit in fetch_lo alone.
        "edits": [
            ("        input [13:0]        limit;\n",
             "        input [13:0]        limit;\n        input               stuck;\n"),
            ("        reg   signed [14:0] last;\n",
             "        reg   signed [14:0] last;\n        reg   signed [14:0] last_test;\n"),
            ("            distance    = needed_wide - newest_wide;\n",
             "            distance    = needed_wide - newest_wide;\n"
             "            last_test   = stuck ? (last | 15'sd16) : last;\n"),
            ("(first < 15'sd0) & (last < 15'sd0);",
             "(first < 15'sd0) & (last_test < 15'sd0);"),
            ("offset, last < 15'sd0, needed[0], word};",
             "offset, last_test < 15'sd0, needed[0], word};"),
            ("fetch(needed_lo, gather_index, word_limit);",
             "fetch(needed_lo, gather_index, word_limit, 1'b1);"),
            ("fetch(needed_hi, gather_index, word_limit);",
             "fetch(needed_hi, gather_index, word_limit, 1'b0);"),
            ("fetch(gather_hold[16:4], gather_index, word_limit);",
             "fetch(gather_hold[16:4], gather_index, word_limit, 1'b0);"),
        ],
    },
    {
        "name": "top_5_zone_beams",
        "survivor": "rxbf_top 5: rtl/rxbf_sequencer.v:615, phase_next[0] stuck at 1 "
                    "in 'phase_next != PHASE_OUT' of ctl_zone_beams",
        "top": "rxbf_sequencer",
        "files": ["rtl/rxbf_clock_gate.v", "rtl/rxbf_sequencer.v"],
        "edit": "rtl/rxbf_sequencer.v",
        "clocks": ["clk"],
        "expect": "equivalent",
        # Both copies leave the control gate out. gate_control shows that
        # its closed edges change no output.
        "shared_edits": CONTROL_GATE_BYPASS,
        "edits": [
            ("end else if (phase_next != PHASE_OUT) begin",
             "end else if ({phase_next[1], 1'b1} != PHASE_OUT) begin"),
        ],
    },
    {
        "name": "gate_control",
        "survivor": "none: the sequencer with its control gate, against the sequencer without it",
        "top": "rxbf_sequencer",
        "files": ["rtl/rxbf_clock_gate.v", "rtl/rxbf_sequencer.v"],
        "edit": "rtl/rxbf_sequencer.v",
        "clocks": ["clk"],
        "expect": "equivalent",
        # The golden leaves the gate out and the mutant is the RTL.
        "shared_edits": CONTROL_GATE_BYPASS,
        "edits": [(new, old) for old, new in CONTROL_GATE_BYPASS],
    },
    {
        "name": "top_101_entry_pointer",
        "survivor": "rxbf_top 101 (control draw): rtl/rxbf_cascade.v:154, 'write_pointer == index' "
                    "stuck at 1 in 'push && (write_pointer == index)' of u_cascade.entries[11].word",
        "top": "rxbf_cascade",
        "files": ["rtl/rxbf_clock_gate.v", "rtl/rxbf_cascade.v"],
        "edit": "rtl/rxbf_cascade.v",
        "clocks": ["clk", "datapath_clk"],
        "expect": "equivalent",
        # An entry's gate passes an edge only while the write pointer is
        # on that entry, which makes the compare redundant outside shift.
        "shared_edits": [ENTRY_GATE_FUNCTIONAL],
        "edits": [("end else if (push && (write_pointer == index)) begin",
                   "end else if (push && ((write_pointer == index) || (index == 11))) begin")],
    },
    {
        "name": "top_27_mbist_element",
        "survivor": "rxbf_top 27: rtl/rxbf_mbist.v:56, u_partition1.mbist.element "
                    "is never reset",
        "top": "rxbf_mbist_pins",
        "files": ["rtl/rxbf_mbist.v"],
        "edit": "rtl/rxbf_mbist.v",
        "clocks": ["clk"],
        "expect": "equivalent",
        "wrapper": "mbist_pins",
        # The lost reset becomes a register without reset that keeps the
        # next-state logic of the RTL, as the mutant has it.
        "edits": [
            ("            element   <= 3'd0;\n            operation <= 1'b0;\n"
             "            step      <= 8'd0;\n        end else if (!busy) begin",
             "            operation <= 1'b0;\n"
             "            step      <= 8'd0;\n        end else if (!busy) begin"),
            ("                element   <= 3'd0;\n                operation <= 1'b0;\n",
             "                operation <= 1'b0;\n"),
            ("                    if (element == LAST_ELEMENT) begin\n"
             "                        element <= 3'd0;\n"
             "                        checkerboard <= 1'b1;\n"
             "                    end else begin\n"
             "                        element <= element + 3'd1;\n"
             "                    end\n",
             "                    if (element == LAST_ELEMENT) begin\n"
             "                        checkerboard <= 1'b1;\n"
             "                    end\n"),
            ("    // Read check pipeline\n",
             "    always @(posedge clk) begin\n"
             "        if (!busy) begin\n"
             "            if (start) begin\n"
             "                element <= 3'd0;\n"
             "            end\n"
             "        end else if (active && !finish && last_op && last_step) begin\n"
             "            element <= (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;\n"
             "        end\n"
             "    end\n\n"
             "    // Read check pipeline\n"),
        ],
    },
    {
        "name": "selftest_fetch_first",
        "survivor": "none: the first word to fetch made T + 2, which skips a word",
        "top": "rxbf_delay_generator",
        "files": ["rtl/rxbf_delay_generator.v"],
        "edit": "rtl/rxbf_delay_generator.v",
        "clocks": GENERATOR_CLOCKS,
        "expect": "different",
        "edits": [
            ("first       = newest_wide + 15'sd1;", "first       = newest_wide + 15'sd2;"),
        ],
    },
]

# Survivors that the equivalence checker left open are checked with
# SymbiYosys on a miter of the RTL and the mutant, each copy renamed
# with _golden or _mutant. Mode prove is a proof, and mode bmc only a
# bounded check. "script" is the Yosys script, in which {golden},
# {mutant}, {rtl}, {cases} and {kit} name the copies, the RTL, the
# miters in tests/cases and the kit's SRAM models. "fires" names the
# assertion at which a self-test must fail.
#
# The FIR miter is flattened and optimized before the proof, so that the
# registers and multipliers that the two copies share become one. Only
# weight0, product0 and the result are then left to compare, and the
# solver no longer proves three pairs of equal multipliers equal. Both
# copies start in reset, so registers merged without an initial value
# hold the same state from the first step on.
FIR_SCRIPT = [
    "read_verilog {golden}",
    "read_verilog {mutant}",
    "proc",
    "expose " + " ".join(f"rxbf_fir_{side}/{register}"
                         for side in ("golden", "mutant")
                         for register in ("tap0", "tap1", "tap2", "tap3",
                                          "weight0", "weight1", "weight2", "weight3",
                                          "product0", "product1", "product2", "product3")),
    "read_verilog {cases}/clock_gate_model.v {rtl}/rxbf_clock_gate.v",
    "read_verilog -formal -sv {cases}/fir_weight0_miter.sv",
    "hierarchy -top fir_weight0_miter",
    "proc",
    "flatten",
    "opt",
    "prep -top fir_weight0_miter",
]

FIR_OUTPUT_SCRIPT = [line.replace("-formal -sv", "-formal -sv -DOUTPUT_ONLY") for line in FIR_SCRIPT]

SEQUENCER_SCRIPT = [
    "read_verilog -I {rtl} -lib {rtl}/rxbf_partition.v {rtl}/rxbf_memory_banks.v {rtl}/rxbf_mbist.v "
    "{rtl}/rxbf_beam_sum.v {rtl}/rxbf_cascade.v",
    "read_verilog -I {rtl} {cases}/clock_gate_model.v {rtl}/rxbf_clock_gate.v {rtl}/rxbf_top.v "
    "{rtl}/rxbf_axi_slave.v {rtl}/rxbf_registers.v {rtl}/rxbf_reset_sync.v {golden} {mutant}",
    "proc",
    "expose " + " ".join(f"rxbf_sequencer_{side}/{register}"
                         for side in ("golden", "mutant")
                         for register in ("smp_valid_in", "quiet_count")),
    "read_verilog -I {rtl} -formal -sv {cases}/sequencer_pair.sv {cases}/sequencer_reset_harness.sv",
    "hierarchy -top sequencer_reset_harness",
    "proc",
    "cutpoint -blackbox",
    "prep -top sequencer_reset_harness",
    "setundef -zero",
]

MBIST_SCRIPT = [
    "read_verilog -DFUNCTIONAL {kit}/RM_IHPSG13_1P_256x32_c2_bm_bist.v {kit}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "read_verilog {rtl}/rxbf_sram_256x32.v {golden} {mutant}",
    "read_verilog -DMBIST_MODULE=rxbf_mbist_golden -DMBIST_SIDE=mbist_macros_golden {cases}/mbist_macros.sv",
    "read_verilog -DMBIST_MODULE=rxbf_mbist_mutant -DMBIST_SIDE=mbist_macros_mutant {cases}/mbist_macros.sv",
    "hierarchy",
    "proc",
    "flatten",
    "expose " + " ".join(f"mbist_macros_{side}/{name}"
                         for side in ("golden", "mutant")
                         for name in ("*_MUX", "mbist.busy", "mbist.active", "mbist.done_flag",
                                      "mbist.fail_flags", "mbist.checkerboard", "mbist.element",
                                      "mbist.operation", "mbist.step", "mbist.check_valid1",
                                      "mbist.check_valid2", "mbist.expected1", "mbist.expected2")),
    "read_verilog -formal -sv {cases}/mbist_macros_miter.sv",
    "prep -top mbist_macros_miter",
]

# A channel and its mutated copy are flattened, and the kit's macro is
# cut, so that both line buffers read one free word. The submodules in
# "cut" are cut the same way, each output a free input that both sides
# share. Every register and gate latch of each side is shown as an output
# but those in "pairs", which the mutant may hold differently and which
# the harness reads from both sides inside the pair. "shown" are read
# from the RTL's side alone and stay compared. The gates run on a latch
# model of the kit's cell. A case table kept as a ROM would be a memory
# whose words an induction step may choose, so it stays logic.
#
# The logic of both sides reads the RTL's copy of each register in
# "shared", while the mutant's own copy is still compared in every step.
# Up to the first step in which any compared register differs this
# changes nothing, so the proof holds for the channels as they are. It
# makes the multipliers of the two sides one, which the solver then no
# longer has to prove equal. "outputs" compares the channel outputs alone,
# for a self-test that must reach them.
CHANNEL_MODULES = {
    "rxbf_delay_generator": ("{rtl}/rxbf_delay_generator.v",
                             ["window_index", "index_write", "index_value", "read_request",
                              "read_address", "fetch_shift", "tap_offset", "tap_odd", "tap_phase"]),
    "rxbf_beam_window": ("{rtl}/rxbf_beam_window.v", ["window_words"]),
    "rxbf_fir": ("{rtl}/rxbf_fir.v", ["fir_result"]),
    "rxbf_apodization": ("{rtl}/rxbf_apodization.v", ["query_nonzero", "contribution"]),
    "rxbf_line_buffer": ("{rtl}/rxbf_line_buffer.v", []),
}


# Brackets in a selection are a set of characters, so a bit of a
# generated name is matched as any character
def pattern(name):
    return name.replace("[", "?").replace("]", "?")


def channel_script(cut, pairs, defines, shown=(), shared=(), outputs=False):
    sides = ("rxbf_channel_golden", "rxbf_channel_mutant")
    pairs = [pattern(name) for name in pairs]
    kept = [CHANNEL_MODULES[name][0] for name in CHANNEL_MODULES if name not in cut]
    wires = ["line_buffer.macro_dout"] + [wire for name in cut for wire in CHANNEL_MODULES[name][1]]
    cells = ["rxbf_sram_256x32"] + cut
    if outputs:
        shared = ()
    lines = [
        "read_verilog -lib {rtl}/rxbf_sram_256x32.v " + " ".join(CHANNEL_MODULES[name][0] for name in cut),
        "read_verilog {cases}/clock_gate_model.v {rtl}/rxbf_clock_gate.v " + " ".join(kept)
        + " {golden} {mutant}",
        "proc -norom",
        "flatten " + " ".join(sides),
        "expose -input " + " ".join(f"{side}/w:{wire}" for side in sides for wire in wires),
        "delete " + " ".join(f"{side}/t:{cell}" for side in sides for cell in cells),
    ]
    if shared:
        lines.append("expose -cut " + " ".join(f"{side}/w:{name}" for side in sides for name in shared))
    if not outputs:
        lines += [f"expose -dff {side}/w:* " + " ".join(f"{side}/w:{name} %d" for name in pairs)
                  for side in sides]

    # A pair that only a cut submodule reads would be cleaned away
    lines += [
        "setattr -set keep 1 " + " ".join(f"{side}/w:{name}" for side in sides for name in pairs),
        "miter -equiv -flatten " + " ".join(sides) + " channel_pair",
    ]

    # The cut leaves each shared register an input of both sides, which
    # the miter joins into one. That input is driven from the RTL's copy.
    if shared:
        lines += ["cd channel_pair",
                  "delete -port " + " ".join(f"w:in_{name}.i" for name in shared)]
        lines += [f"connect -set in_{name}.i gold.{name}" for name in shared]
        lines.append("cd ..")
    lines += [
        "expose " + " ".join([f"channel_pair/w:{side}.{name}" for side in ("gold", "gate") for name in pairs]
                             + [f"channel_pair/w:gold.{name}" for name in shown]),
        "read_verilog -formal -sv " + " ".join(f"-D{define}" for define in defines)
        + " {cases}/channel_harness.sv",
        "prep -top channel_harness",
    ]
    return lines


# test_enable reaches only the test stage of the generator through
# test_clk, and every register on test_clk is reset by rst_n, which holds
# it while rst_n is low. So the generator is cut with the rest, and
# test_clk is compared whenever rst_n is high.
TEST_CUT   = ["rxbf_delay_generator", "rxbf_beam_window", "rxbf_fir", "rxbf_apodization"]
TEST_PAIRS = ["test_enable", "test_gate.gate.enable", "test_clk"]

TEST_ENABLE_EDITS = [
    ("            test_enable   <= 1'b0;\n", ""),
    ("            test_enable   <= line_channel & gather_enable;\n", ""),
    ("    // Weight buffer for a weight load\n",
     "    always @(posedge clk) begin\n"
     "        test_enable <= line_channel & gather_enable;\n"
     "    end\n\n"
     "    // Weight buffer for a weight load\n"),
]

# A compute flag that keeps its value through a reset can only run ahead
# of every flag of the RTL, and each stage that it clocks still holds the
# zero of the reset. The FIR and the apodization are therefore kept, with
# their registers shared as above, and the generator and the window are
# cut. No reset length is assumed.
FLAG_CUT    = ["rxbf_delay_generator", "rxbf_beam_window"]
FLAG_PAIRS  = (["flag_f1", "flag_f2", "flag_f3", "flag_p1", "tag_p2", "tag_s", "stage_enable"]
               + [f"stage_gates[{stage}].gate.gate.enable" for stage in range(1, 5)])
FLAG_SHOWN  = (["flags_a", "flags_m", "flags_w"]
               + [f"fir.{register}" for register in ("tap0", "tap1", "tap2", "tap3", "product0",
                                                     "product1", "product2", "product3", "result_q")]
               + ["apodization.product_q", "apodization.output_q"])
FLAG_SHARED = (["fields_f1", "fields_p1"]
               + [f"fir.{register}{index}" for register in ("tap", "weight", "product") for index in range(4)]
               + ["fir.result_q", "apodization.weights0", "apodization.weights1",
                  "apodization.product_q", "apodization.output_q"])

# Position of each flag in the chain from A (0) to S (8), and the flag
# that it takes
FLAG_CHAIN = {"flag_f1": (3, "flags_w[2]"), "flag_f2": (4, "flag_f1"), "flag_f3": (5, "flag_f2")}


def flag_script(flag, outputs=False):
    defines = [f"FLAG_FIRST={FLAG_CHAIN[flag][0]}"] + (["OUTPUT_ONLY"] if outputs else [])
    return channel_script(FLAG_CUT, FLAG_PAIRS, defines, FLAG_SHOWN, FLAG_SHARED, outputs)


def flag_edits(flag):
    source = FLAG_CHAIN[flag][1]
    return [
        (f"            {flag} <= 1'b0;\n", ""),
        (f"            {flag} <= {source};\n", ""),
        ("    wire [4:0] field_enable;\n",
         "    always @(posedge channel_clk) begin\n"
         f"        {flag} <= {source};\n"
         "    end\n\n"
         "    wire [4:0] field_enable;\n"),
    ]


# Self-tests: the flag takes the one two positions before it, so that its beam
# skips a stage
FLAG_SKIPS = {"flag_f1": "flags_m[2]", "flag_f2": "flags_w[2]", "flag_f3": "flag_f1"}


def flag_skip_edits(flag):
    return [(f"            {flag} <= {FLAG_CHAIN[flag][1]};\n", f"            {flag} <= {FLAG_SKIPS[flag]};\n")]


MBIST_BUSY_SCRIPT = [line.replace("-formal -sv {cases}/mbist_macros_miter.sv",
                                   "-formal -sv -DBUSY_RESET {cases}/mbist_macros_miter.sv")
                     for line in MBIST_SCRIPT]

MBIST_BUSY_OUTPUT_SCRIPT = [line.replace("-DBUSY_RESET", "-DBUSY_RESET -DOUTPUT_ONLY")
                            for line in MBIST_BUSY_SCRIPT]

# The lost reset keeps the next-state logic of busy, which a reset step
# then clears, because active and check_valid1 read 0 in it
BUSY_EDITS = [
    ("            busy      <= 1'b0;\n            active    <= 1'b0;\n",
     "            active    <= 1'b0;\n"),
    ("                busy      <= 1'b1;\n", ""),
    ("        end else if (!check_valid1) begin\n            busy <= 1'b0;\n        end\n",
     "        end\n"),
    ("    // Read check pipeline\n",
     "    always @(posedge clk) begin\n"
     "        if (!busy) begin\n"
     "            if (start) begin\n"
     "                busy <= 1'b1;\n"
     "            end\n"
     "        end else if (!active && !check_valid1) begin\n"
     "            busy <= 1'b0;\n"
     "        end\n"
     "    end\n\n"
     "    // Read check pipeline\n"),
]

FIR_WEIGHT0_EDITS = [
    ("            weight0 <= 5'd0;\n", ""),
    ("            weight0 <= coefficient0;\n", ""),
    ("    // ------------------------------------------------------------------\n"
     "    // F2: products\n",
     "    always @(posedge tap_clk) begin\n"
     "        if (load) begin\n"
     "            weight0 <= WEIGHT0_NEXT;\n"
     "        end\n"
     "    end\n\n"
     "    // ------------------------------------------------------------------\n"
     "    // F2: products\n"),
]

SMP_VALID_EDITS = [
    ("            smp_valid_in <= 1'b0;\n", ""),
    ("            smp_valid_in <= smp_valid;\n", ""),
    ("    wire start_event = ",
     "    always @(posedge clk) begin\n"
     "        smp_valid_in <= smp_valid;\n"
     "    end\n\n"
     "    wire start_event = "),
]


def weight0_edits(value):
    return [(old, new.replace("WEIGHT0_NEXT", value)) for old, new in FIR_WEIGHT0_EDITS]


FORMAL = [
    {
        "name": "top_14_fir_weight0",
        "survivor": "rxbf_top 14: rtl/rxbf_fir.v:99, u_partition0.channels[0].unit.fir.weight0 "
                    "is never reset",
        "top": "rxbf_fir",
        "edit": "rtl/rxbf_fir.v",
        "expect": "equivalent",
        "mode": "prove",
        "depth": 4,
        "multiclock": True,
        # z3, because yices gave no answer in 10 minutes on the products
        "engine": "smtbmc z3",
        "budget_s": 600,
        "script": FIR_SCRIPT,
        "edits": weight0_edits("coefficient0"),
    },
    {
        "name": "top_20_smp_valid_in",
        "survivor": "rxbf_top 20: rtl/rxbf_sequencer.v:141, u_sequencer.smp_valid_in "
                    "is never reset",
        "top": "rxbf_sequencer",
        "edit": "rtl/rxbf_sequencer.v",
        "expect": "equivalent",
        "mode": "bmc",
        # Steps of half a clk period: the reset of four cycles and 26 cycles
        # after it, of which 23 follow the core's release
        "depth": 60,
        "multiclock": True,
        "engine": "smtbmc yices",
        "budget_s": 600,
        "script": SEQUENCER_SCRIPT,
        "edits": SMP_VALID_EDITS,
    },
    {
        "name": "top_27_mbist_model",
        "survivor": "rxbf_top 27: rtl/rxbf_mbist.v:56, u_partition1.mbist.element "
                    "is never reset, at the kit model's multiplexed pins",
        "top": "rxbf_mbist",
        "edit": "rtl/rxbf_mbist.v",
        "expect": "equivalent",
        "mode": "prove",
        "depth": 2,
        "engine": "smtbmc yices",
        "budget_s": 600,
        "script": MBIST_SCRIPT,
        "edits": next(entry["edits"] for entry in MUTANTS if entry["name"] == "top_27_mbist_element"),
    },
    {
        "name": "partition_106_test_enable",
        "survivor": "rxbf_partition 106: rtl/rxbf_channel.v:383, channels[1].unit.test_enable is never reset",
        "top": "rxbf_channel",
        "edit": "rtl/rxbf_channel.v",
        "expect": "equivalent",
        "mode": "prove",
        "depth": 4,
        "multiclock": True,
        "engine": "smtbmc yices",
        "budget_s": 600,
        "script": channel_script(TEST_CUT, TEST_PAIRS, ["RESET_RULE"]),
        "edits": TEST_ENABLE_EDITS,
    },
    {
        "name": "partition_92_mbist_busy",
        "survivor": "rxbf_partition 92: rtl/rxbf_mbist.v:56, mbist.busy is never reset",
        "top": "rxbf_mbist",
        "edit": "rtl/rxbf_mbist.v",
        "expect": "equivalent",
        "mode": "prove",
        "depth": 2,
        "engine": "smtbmc yices",
        "budget_s": 600,
        "script": MBIST_BUSY_SCRIPT,
        "edits": BUSY_EDITS,
    },
    {
        "name": "partition_16_flag_f1",
        "survivor": "rxbf_partition 16: rtl/rxbf_channel.v:242, channels[0].unit.flag_f1 is never reset",
        "top": "rxbf_channel",
        "edit": "rtl/rxbf_channel.v",
        "expect": "equivalent",
        "mode": "prove",
        "depth": 4,
        "multiclock": True,
        "engine": "smtbmc z3",
        "budget_s": 600,
        "script": flag_script("flag_f1"),
        "edits": flag_edits("flag_f1"),
    },
    {
        "name": "partition_95_flag_f3",
        "survivor": "rxbf_partition 95: rtl/rxbf_channel.v:242, channels[0].unit.flag_f3 is never reset",
        "top": "rxbf_channel",
        "edit": "rtl/rxbf_channel.v",
        "expect": "equivalent",
        "mode": "prove",
        "depth": 4,
        "multiclock": True,
        "engine": "smtbmc z3",
        "budget_s": 600,
        "script": flag_script("flag_f3"),
        "edits": flag_edits("flag_f3"),
    },
    {
        "name": "partition_99_flag_f2",
        "survivor": "rxbf_partition 99: rtl/rxbf_channel.v:242, channels[2].unit.flag_f2 is never reset",
        "top": "rxbf_channel",
        "edit": "rtl/rxbf_channel.v",
        "expect": "equivalent",
        "mode": "prove",
        "depth": 4,
        "multiclock": True,
        "engine": "smtbmc z3",
        "budget_s": 600,
        "script": flag_script("flag_f2"),
        "edits": flag_edits("flag_f2"),
    },
    {
        "name": "selftest_fir_weight0",
        "survivor": "none: weight0 loads coefficient0 with bit 0 inverted",
        "top": "rxbf_fir",
        "edit": "rtl/rxbf_fir.v",
        "expect": "different",
        "mode": "prove",
        "depth": 12,
        "multiclock": True,
        "engine": "smtbmc z3",
        "budget_s": 600,
        "script": FIR_SCRIPT,
        "edits": weight0_edits("coefficient0 ^ 5'd1"),
    },
    {
        "name": "selftest_fir_output",
        "survivor": "none: weight0 loads coefficient0 with bit 0 inverted, outputs alone compared",
        "top": "rxbf_fir",
        "edit": "rtl/rxbf_fir.v",
        "expect": "different",
        "mode": "bmc",
        "depth": 16,
        "multiclock": True,
        "engine": "smtbmc z3",
        "budget_s": 600,
        "script": FIR_OUTPUT_SCRIPT,
        "fires": "result_equal",
        "edits": weight0_edits("coefficient0 ^ 5'd1"),
    },
    {
        "name": "selftest_smp_valid_quiet",
        "survivor": "none: a line start after five quiet cycles instead of six",
        "top": "rxbf_sequencer",
        "edit": "rtl/rxbf_sequencer.v",
        "expect": "different",
        "mode": "bmc",
        "depth": 60,
        "multiclock": True,
        "engine": "smtbmc yices",
        "budget_s": 600,
        "script": SEQUENCER_SCRIPT,
        "fires": "outputs_equal",
        "edits": [("smp_valid_in && (quiet_count == 3'd6);",
                   "smp_valid_in && (quiet_count == 3'd5);")],
    },
    {
        "name": "selftest_mbist_model",
        "survivor": "none: a BIST run starts at March element 1",
        "top": "rxbf_mbist",
        "edit": "rtl/rxbf_mbist.v",
        "expect": "different",
        "mode": "prove",
        "depth": 6,
        "engine": "smtbmc yices",
        "budget_s": 600,
        "script": MBIST_SCRIPT,
        "edits": [("                checkerboard   <= 1'b0;\n"
                   "                element   <= 3'd0;\n",
                   "                checkerboard   <= 1'b0;\n"
                   "                element   <= 3'd1;\n")],
    },
    {
        "name": "selftest_test_enable",
        "survivor": "none: test_enable follows gather_enable without line_channel, test_clk alone compared",
        "top": "rxbf_channel",
        "edit": "rtl/rxbf_channel.v",
        "expect": "different",
        "mode": "bmc",
        "depth": 12,
        "multiclock": True,
        "engine": "smtbmc yices",
        "budget_s": 600,
        "script": channel_script(TEST_CUT, TEST_PAIRS, ["RESET_RULE", "CLOCK_ONLY"]),
        "fires": "test_clock_equal",
        "edits": [("            test_enable   <= line_channel & gather_enable;\n",
                   "            test_enable   <= gather_enable;\n")],
    },
    {
        "name": "selftest_flag_f1",
        "survivor": "none: flag_f1 takes the flag two positions before it, outputs alone compared",
        "top": "rxbf_channel",
        "edit": "rtl/rxbf_channel.v",
        "expect": "different",
        "mode": "bmc",
        "depth": 40,
        "multiclock": True,
        "engine": "smtbmc z3",
        "budget_s": 600,
        "script": flag_script("flag_f1", outputs=True),
        "fires": "outputs_equal",
        "edits": flag_skip_edits("flag_f1"),
    },
    {
        "name": "selftest_flag_f3",
        "survivor": "none: flag_f3 takes the flag two positions before it, outputs alone compared",
        "top": "rxbf_channel",
        "edit": "rtl/rxbf_channel.v",
        "expect": "different",
        "mode": "bmc",
        "depth": 40,
        "multiclock": True,
        "engine": "smtbmc z3",
        "budget_s": 600,
        "script": flag_script("flag_f3", outputs=True),
        "fires": "outputs_equal",
        "edits": flag_skip_edits("flag_f3"),
    },
    {
        "name": "selftest_flag_f2",
        "survivor": "none: flag_f2 takes the flag two positions before it, outputs alone compared",
        "top": "rxbf_channel",
        "edit": "rtl/rxbf_channel.v",
        "expect": "different",
        "mode": "bmc",
        "depth": 40,
        "multiclock": True,
        "engine": "smtbmc z3",
        "budget_s": 600,
        "script": flag_script("flag_f2", outputs=True),
        "fires": "outputs_equal",
        "edits": flag_skip_edits("flag_f2"),
    },
    {
        "name": "selftest_shared_beam",
        "survivor": "none: fields_p1 takes the beam of F3 with bit 0 inverted, on the miter of "
                    "partition_95_flag_f3, whose logic reads the RTL's copy of fields_p1",
        "top": "rxbf_channel",
        "edit": "rtl/rxbf_channel.v",
        "expect": "different",
        "mode": "bmc",
        "depth": 24,
        "multiclock": True,
        "engine": "smtbmc z3",
        "budget_s": 600,
        "script": flag_script("flag_f3"),
        "fires": "pair_equal",
        "edits": [("            fields_p1 <= fields_f3;\n", "            fields_p1 <= fields_f3 ^ 3'd1;\n")],
    },
    {
        "name": "selftest_mbist_busy",
        "survivor": "none: a reset sets busy, outputs alone compared",
        "top": "rxbf_mbist",
        "edit": "rtl/rxbf_mbist.v",
        "expect": "different",
        "mode": "bmc",
        "depth": 8,
        "engine": "smtbmc yices",
        "budget_s": 600,
        "script": MBIST_BUSY_OUTPUT_SCRIPT,
        "fires": "outputs_equal",
        "edits": [("            busy      <= 1'b0;\n            active    <= 1'b0;\n",
                   "            busy      <= 1'b1;\n            active    <= 1'b0;\n")],
    },
]

# The kit's SRAM model multiplexes every BIST pin but A_BIST_EN with
# A_BIST_EN, so a BIST pin counts only while bist_en is 1. The proof
# compares the pins as the macro takes them.
WRAPPERS = {
    "mbist_pins": """\
module rxbf_mbist_pins (
    input          clk,
    input          rst_n,
    input          start,
    output         done,
    output [2:0]   fail,
    output         bist_en,
    output         bist_men,
    output         bist_wen,
    output         bist_ren,
    output [7:0]   bist_addr,
    output [31:0]  bist_din,
    output [31:0]  bist_bm,
    input  [95:0]  rdata
);

    wire        men;
    wire        wen;
    wire        ren;
    wire [7:0]  addr;
    wire [31:0] din;
    wire [31:0] bm;

    rxbf_mbist #(
        .MEMORIES (3)
    ) mbist (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .done      (done),
        .fail      (fail),
        .bist_en   (bist_en),
        .bist_men  (men),
        .bist_wen  (wen),
        .bist_ren  (ren),
        .bist_addr (addr),
        .bist_din  (din),
        .bist_bm   (bm),
        .rdata     (rdata)
    );

    assign bist_men  = bist_en & men;
    assign bist_wen  = bist_en & wen;
    assign bist_ren  = bist_en & ren;
    assign bist_addr = {8{bist_en}} & addr;
    assign bist_din  = {32{bist_en}} & din;
    assign bist_bm   = {32{bist_en}} & bm;

endmodule
""",
}


def find(name):
    for mutant in MUTANTS + FORMAL:
        if mutant["name"] == name:
            return mutant
    sys.exit(f"FAIL mutant proof: no entry {name}")


def apply_edits(mutant, text, edits):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL mutant proof {mutant['name']}: edit matches {count} times: {old!r}")
        text = text.replace(old, new)
    return text


# Shared edits go into both copies, the edits into the mutant alone
def golden_text(mutant, root):
    return apply_edits(mutant, (root / mutant["edit"]).read_text(), mutant.get("shared_edits", []))


def mutate(mutant, root):
    golden = golden_text(mutant, root)
    text = apply_edits(mutant, golden, mutant["edits"])
    if text == golden:
        sys.exit(f"FAIL mutant proof {mutant['name']}: the copy is unchanged")
    return text


def rename(mutant, text, suffix):
    pattern = re.compile(rf"^module {mutant['top']}\b", re.MULTILINE)
    renamed, count = pattern.subn(f"module {mutant['top']}_{suffix}", text)
    if count != 1:
        sys.exit(f"FAIL mutant proof {mutant['name']}: module {mutant['top']} found {count} times")
    return renamed


def write_settings(mutant, folder, settings):
    with open(folder / "settings.sh", "w") as handle:
        for key, value in settings.items():
            handle.write(f"{key}={shlex.quote(value)}\n")
    (folder / "survivor.txt").write_text(mutant["survivor"] + "\n")


def prepare_formal(mutant, root, folder):
    folder.mkdir(parents=True)
    source = root / mutant["edit"]
    golden = folder / f"{source.stem}_golden.v"
    candidate = folder / f"{source.stem}_mutant.v"
    golden.write_text(rename(mutant, source.read_text(), "golden"))
    candidate.write_text(rename(mutant, mutate(mutant, root), "mutant"))

    # The kit's models are read where the PDK keeps them
    names = {
        "golden": str(golden),
        "mutant": str(candidate),
        "rtl": str(root / "rtl"),
        "cases": str(root / "tests" / "cases" / "mutant_proofs"),
        "kit": os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog"),
    }
    lines = [
        "[options]",
        f"mode {mutant['mode']}",
        f"depth {mutant['depth']}",
        f"timeout {mutant['budget_s']}",
    ]
    if mutant.get("multiclock"):
        lines.append("multiclock on")
    lines += ["", "[engines]", mutant["engine"], "", "[script]"]
    lines += [line.format(**names) for line in mutant["script"]]
    (folder / "proof.sby").write_text("\n".join(lines) + "\n")

    # A pass of a bounded check is no proof, and its line says so.
    bounded = mutant["mode"] == "bmc"
    cycles = mutant["depth"] // 2 if mutant.get("multiclock") else mutant["depth"]
    write_settings(mutant, folder, {
        "PROOF_NAME": mutant["name"],
        "PROOF_EXPECT": mutant["expect"],
        "PROOF_BUDGET_S": str(mutant["budget_s"]),
        "PROOF_KIND": "bounded check" if bounded else "proof",
        "PROOF_EQUAL": f"no difference in {cycles} clk cycles" if bounded else "equivalent",
        "PROOF_FIRES": mutant.get("fires", ""),
    })


def prepare(mutant, root, folder):
    if mutant in FORMAL:
        prepare_formal(mutant, root, folder)
        return

    golden = folder / "golden"
    candidate = folder / "mutant"
    golden.mkdir(parents=True)
    candidate.mkdir(parents=True)

    # Mutated copy
    text = mutate(mutant, root)

    golden_files = []
    mutant_files = []
    for path in mutant["files"]:
        source = root / path
        golden_copy = golden / source.name
        mutant_copy = candidate / source.name
        golden_copy.write_text(golden_text(mutant, root) if path == mutant["edit"] else source.read_text())
        mutant_copy.write_text(text if path == mutant["edit"] else source.read_text())
        golden_files.append(golden_copy)
        mutant_files.append(mutant_copy)

    if "wrapper" in mutant:
        for side, files in ((golden, golden_files), (candidate, mutant_files)):
            wrapper = side / f"{mutant['top']}.v"
            wrapper.write_text(WRAPPERS[mutant["wrapper"]])
            files.append(wrapper)

    settings = {
        "PROOF_NAME": mutant["name"],
        "PROOF_TOP": mutant["top"],
        "PROOF_GOLDEN": " ".join(str(f) for f in golden_files),
        "PROOF_MUTANT": " ".join(str(f) for f in mutant_files),
        "PROOF_INCLUDE": str(root / "rtl"),
        "PROOF_CLOCKS": ", ".join(f"'{clock}'" for clock in mutant["clocks"]),
        "PROOF_CLOCK_COUNT": str(len(mutant["clocks"])),
        "PROOF_EXPECT": mutant["expect"],
    }
    write_settings(mutant, folder, settings)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["list", "prepare"])
    parser.add_argument("name", nargs="?")
    parser.add_argument("folder", nargs="?")
    args = parser.parse_args()

    # list prints the checker's entries, list formal the others
    if args.command == "list":
        entries = FORMAL if args.name == "formal" else MUTANTS
        print(" ".join(mutant["name"] for mutant in entries))
        return

    root = pathlib.Path(__file__).resolve().parent.parent
    prepare(find(args.name), root, pathlib.Path(args.folder).resolve())


if __name__ == "__main__":
    main()
