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

# ----------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version
