# ----------------------------------------------------------------------
# mutant_proofs.py
# Mutated module copies for the equivalence proofs
# ----------------------------------------------------------------------

# Each entry names a survivor of the sign-off mutants check, the module
# in which the proof is made and the edits that turn a copy of its RTL
# into the mutant. "different" marks the proof that must fail, so that
# the target is seen to find a real change.

import argparse
import pathlib
import shlex
import sys

MUTANTS = [
    {
        "name": "top_28_fetch_last",
        "survivor": "rxbf_top 28: rtl/rxbf_delay_generator.v:110, bit 4 of "
                    "'needed_wide - 15'sd2' stuck at 1 in 'last < 15'sd0' of fetch_lo",
        "top": "rxbf_delay_generator",
        "files": ["rtl/rxbf_delay_generator.v"],
        "edit": "rtl/rxbf_delay_generator.v",
        "clocks": ["clk", "beam_clk[0]", "beam_clk[1]", "beam_clk[2]", "beam_clk[3]"],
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
        "files": ["rtl/rxbf_sequencer.v"],
        "edit": "rtl/rxbf_sequencer.v",
        "clocks": ["clk"],
        "expect": "equivalent",
        "edits": [
            ("end else if (phase_next != PHASE_OUT) begin",
             "end else if ({phase_next[1], 1'b1} != PHASE_OUT) begin"),
        ],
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
        "clocks": ["clk", "beam_clk[0]", "beam_clk[1]", "beam_clk[2]", "beam_clk[3]"],
        "expect": "different",
        "edits": [
            ("first       = newest_wide + 15'sd1;", "first       = newest_wide + 15'sd2;"),
        ],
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
    for mutant in MUTANTS:
        if mutant["name"] == name:
            return mutant
    sys.exit(f"FAIL mutant proof: no entry {name}")


def prepare(mutant, root, folder):
    golden = folder / "golden"
    candidate = folder / "mutant"
    golden.mkdir(parents=True)
    candidate.mkdir(parents=True)

    # Mutated copy
    text = (root / mutant["edit"]).read_text()
    for old, new in mutant["edits"]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL mutant proof {mutant['name']}: edit matches {count} times: {old!r}")
        text = text.replace(old, new)
    if text == (root / mutant["edit"]).read_text():
        sys.exit(f"FAIL mutant proof {mutant['name']}: the copy is unchanged")

    golden_files = []
    mutant_files = []
    for path in mutant["files"]:
        source = root / path
        golden_copy = golden / source.name
        mutant_copy = candidate / source.name
        golden_copy.write_text(source.read_text())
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
    with open(folder / "settings.sh", "w") as handle:
        for key, value in settings.items():
            handle.write(f"{key}={shlex.quote(value)}\n")
    (folder / "survivor.txt").write_text(mutant["survivor"] + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["list", "prepare"])
    parser.add_argument("name", nargs="?")
    parser.add_argument("folder", nargs="?")
    args = parser.parse_args()

    if args.command == "list":
        print(" ".join(mutant["name"] for mutant in MUTANTS))
        return

    root = pathlib.Path(__file__).resolve().parent.parent
    prepare(find(args.name), root, pathlib.Path(args.folder).resolve())


if __name__ == "__main__":
    main()
