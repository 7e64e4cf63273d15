# ----------------------------------------------------------------------
# mutant_proof.mk
# Equivalence of a mutated module copy with its RTL
# ----------------------------------------------------------------------

# The RTL is the reference and the mutant is synthesized, so that the
# checker compares word cells with a netlist as in the level proofs.
# Both start from the reset, and unset_registers keeps its default, so a
# register that the mutant no longer resets is not chosen to suit. With
# several clocks the pulse rule is off, so glitches go unchecked.
MUTANT_PROOF_BUDGET_S ?= 600

# Both run in a proof folder, after its settings.sh
mutant_build_run = \
  $(SYNTH_EXE) ref --top $$PROOF_TOP --lib $(MUTANT_LIB) -I $$PROOF_INCLUDE \
    -o in/ref.v $$PROOF_GOLDEN > in/ref.log 2>&1 && \
  $(SYNTH_EXE) --top $$PROOF_TOP --lib $(MUTANT_LIB) --same-polarity -I $$PROOF_INCLUDE \
    --threads $(NUM_CORES) -o in/net.v $$PROOF_MUTANT > in/synth.log 2>&1 && \
  { echo "input_paths:" ; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']" ; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']" ; \
    echo "verilog_design1_top: '$$PROOF_TOP'" ; \
    echo "verilog_design2_top: '$$PROOF_TOP'" ; \
    echo "liberty_files: ['$(MUTANT_LIB)']" ; \
    echo "mode: reset" ; \
    echo "golden_x: free" ; \
    echo "coarse_cells: true" ; \
    echo "clock: [$$PROOF_CLOCKS]" ; \
    echo "reset: {rst_n: 0}" ; \
    echo "reset_cycles: 2" ; \
    if [ $$PROOF_CLOCK_COUNT -gt 1 ] ; then echo "control_rule: off" ; fi ; \
    echo "threads: $(NUM_CORES)" ; \
    echo "budget_wall_s: $(MUTANT_PROOF_BUDGET_S)" ; \
    echo "report_json: 'report.json'" ; \
    echo "log_file: 'equivalence.log'" ; } > job.yaml

# The checker exits 0 for equal designs and 1 for a difference. Any
# other code is no answer, which leaves the proof open.
mutant_check_run = \
  status=0 ; $(EQUIV_EXE) --config job.yaml > proof.log 2>&1 || status=$$? ; \
  { grep -h 'Verdict' proof.log || true ; } | sed 's/^.*Verdict/Verdict/' ; \
  case $$status in 0) verdict=equivalent ;; 1) verdict=different ;; *) verdict=open ;; esac
