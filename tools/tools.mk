# ----------------------------------------------------------------------
# tools.mk
# Commands and options of the synthesis and layout tools
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_EXE     ?= gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  ?= medium
SYNTH_RUN      = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Constraints may source the sign-off helper, which lies outside the
# folders that the synthesis lets an SDC file read.
SYNTH_SDC_DIR := /opt/signoff

# Delay cells are left to hold repair.
SYNTH_EXTRA_DONT_USE := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# ----------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------

# The layout tool takes OpenROAD's command line and scripts, so the flow
# runs it in place of OpenROAD.
PNR_EXE       ?= /usr/local/bin/laypnr
PNR_RUN        = $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES)

# ----------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------

SIM_EXE       ?= poppy
EQUIV_EXE     ?= eqcheck

include tools/mutant_proof.mk

# ----------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its
# own folder, so it runs in the real folder with its inputs one below.
# The scan outputs leave the reference and a copy of the netlist, and
# scan_en is held at 0, which compares the scan flops in their function.
# Both designs start from their resets, because the candidate's state
# codes need not be the golden's, and the data registers that no reset
# clears take their values after it. With two clocks the pulse rule must
# be off, so glitches and crossings are left to the other checks.
EQUIV_BUDGET_S     ?= 1800
EQUIV_RESET_CYCLES ?= 4

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(SPACE),$(COMMA) ,$(strip $(EQUIV_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(SPACE),$(COMMA) ,$(strip $(EQUIV_CLOCKS)))]
constants: {scan_en: 0}
reset: {$(EQUIV_RESETS)}
reset_cycles: $(EQUIV_RESET_CYCLES)
unset_registers: chosen_after_reset
$(if $(word 2,$(EQUIV_CLOCKS)),control_rule: off)
threads: $(NUM_CORES)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: 'report.json'
log_file: 'equivalence.log'
endef
export equiv_job

EQUIV_REF_RUN = $(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
                $(addprefix --blackbox ,$(LEVEL_SYNTH_BLACKBOXES)) --remove-port scan_out \
                $(addprefix -I ,$(LEVEL_VERILOG_INCLUDE_DIRS)) --findings $(EQUIV_DIR)/in/findings.txt \
                -o $(EQUIV_DIR)/in/ref.v $(LEVEL_VERILOG_FILES)
EQUIV_RUN     = cd $(EQUIV_DIR) && echo "$$equiv_job" > job.yaml && $(EQUIV_EXE) --config job.yaml
