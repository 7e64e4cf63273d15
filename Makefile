# ----------------------------------------------------------------------
# Makefile
# Build of the beamformer levels from RTL to layout views
# ----------------------------------------------------------------------

LEVEL         ?= rxbf_partition
LEVELS        := rxbf_partition rxbf_top
OUTLINE_B     := rxbf_partition_b rxbf_top_b
# Results repeat exactly only at one thread count, so it is fixed.
NUM_CORES     := 4
SIGNOFF_CORES ?= 8
FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk
ABSTRACT_FROM ?= eco

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help
export PDK_ROOT FLOW_HOME

include tools/tools.mk
include tools/sim.mk

BUILD         ?= build/$(LEVEL)
# Outline B's levels take the limits and function of the level they
# derive from.
BASE_LEVEL    := $(patsubst %_b,%,$(LEVEL))
CONFIG        ?= flow/$(LEVEL)/config.mk
STAMPS        := $(BUILD)/stamps
DEFS          := $(BUILD)/def

# ----------------------------------------------------------------------
# Flow call
# ----------------------------------------------------------------------

# Every stage of a level runs in the flow's own make, from the root of
# this checkout, so that the paths in a level's config.mk count from here.
# The flow's SDC leaves the scan controls free (see the constraints).
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(CURDIR)/$(BUILD) \
       OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
       FLOW_SCAN_CONTROLS_FREE=1

# Hooks of each stage, by the flow's variable names
SYNTH_HOOKS     := PRE_SYNTH_TCL POST_SYNTH_TCL
FLOORPLAN_HOOKS := PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL IO_CONSTRAINTS FOOTPRINT_TCL \
                   MAKE_TRACKS FASTROUTE_TCL PRE_MACRO_PLACE_TCL MACRO_PLACEMENT_TCL \
                   MACRO_PLACEMENT POST_MACRO_PLACE_TCL PRE_TAPCELL_TCL TAPCELL_TCL \
                   POST_TAPCELL_TCL PRE_PDN_TCL PDN_TCL POST_PDN_TCL
PLACE_HOOKS     := PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL \
                   PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL PRE_GLOBAL_PLACE_TCL \
                   POST_GLOBAL_PLACE_TCL PRE_RESIZE_TCL POST_RESIZE_TCL \
                   PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
CTS_HOOKS       := PRE_CTS_TCL POST_CTS_TCL CLOCK_BALANCE_TCL
ROUTE_HOOKS     := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL \
                   POST_DETAIL_ROUTE_TCL PRE_FILLCELL_TCL POST_FILLCELL_TCL
FINAL_HOOKS     := PRE_DENSITY_FILL_TCL POST_DENSITY_FILL_TCL PRE_FINAL_REPORT_TCL \
                   POST_FINAL_REPORT_TCL

FLOW_VARIABLES  := DESIGN_NAME PLATFORM_DIR RESULTS_DIR VERILOG_FILES VERILOG_INCLUDE_DIRS SDC_FILE \
                   SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF \
                   ADDITIONAL_LEFS DONT_USE_CELLS SYNTH_BLACKBOXES HARDENED_BLOCKS HARDENED_BLOCK_LEVELS \
                   $(SYNTH_HOOKS) $(FLOORPLAN_HOOKS) $(PLACE_HOOKS) $(CTS_HOOKS) \
                   $(ROUTE_HOOKS) $(FINAL_HOOKS) FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES \
                   SPARE_CLUSTERS SPARE_MIX

# The flow's variables of this level, read once a run
ifneq ($(wildcard $(CONFIG)),)
$(shell mkdir -p $(BUILD) && $(ORFS) -s $(addprefix print-,$(FLOW_VARIABLES)) \
  | sed -nE 's/^([A-Z_0-9]+): ?(.*)$$/LEVEL_\1 := \2/p' > $(BUILD)/flow_variables.mk)
include $(BUILD)/flow_variables.mk
endif

RESULTS := $(patsubst $(CURDIR)/%,%,$(LEVEL_RESULTS_DIR))
TOP     := $(LEVEL_DESIGN_NAME)
hooks    = $(strip $(foreach hook,$(1),$(LEVEL_$(hook))))

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage's key is a hash over the content of its inputs and the key of
# the stage before it. A key file is rewritten only when the hash
# changes, so make redoes a stage after an edit of content, never after
# a touch.
define write_key
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) ; echo "$(2)" ; } | sha256sum > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; echo "$(LEVEL): inputs of $(basename $(@F)) changed" ; fi
endef

.PHONY: FORCE
FORCE:

RTL_INCLUDES   := $(foreach dir,$(LEVEL_VERILOG_INCLUDE_DIRS),$(wildcard $(dir)/*.vh))
LEVEL_SDCS     := $(wildcard constraints/$(BASE_LEVEL).*.sdc)
# A block is built by the level of its own name, or by the level that
# HARDENED_BLOCK_LEVELS names in the same place.
BLOCK_LEVELS   := $(or $(LEVEL_HARDENED_BLOCK_LEVELS),$(LEVEL_HARDENED_BLOCKS))
block_views     = build/$(1)/abstract/$(2).lef $(foreach corner,slow typ fast,build/$(1)/abstract/$(2)_$(corner).lib)
BLOCK_VIEWS    := $(foreach index,$(shell seq 1 $(words $(LEVEL_HARDENED_BLOCKS))),\
                    $(call block_views,$(word $(index),$(BLOCK_LEVELS)),$(word $(index),$(LEVEL_HARDENED_BLOCKS))))
SYNTH_SETTINGS := $(TOP) $(LEVEL_VERILOG_FILES) $(LEVEL_SLOW_LIB_FILES) $(LEVEL_DONT_USE_CELLS) \
                  $(LEVEL_SYNTH_BLACKBOXES) $(LEVEL_ADDITIONAL_LEFS) $(SYNTH_EFFORT)

$(STAMPS)/synth.key: $(LEVEL_VERILOG_FILES) $(RTL_INCLUDES) $(LEVEL_SDCS) $(SYNTH_SCRIPT) \
                     tools/tools.mk $(call hooks,$(SYNTH_HOOKS)) FORCE | $(if $(LEVEL_HARDENED_BLOCKS),block-views)
	$(call write_key,$(filter-out FORCE,$^) $(BLOCK_VIEWS),$(SYNTH_SETTINGS))

# Hooks may source other scripts of their level, which count from the
# floorplan on.
LEVEL_SCRIPTS  := $(wildcard $(dir $(CONFIG))*.tcl)

$(STAMPS)/floorplan.key: $(STAMPS)/synth.key $(CONFIG) $(call hooks,$(FLOORPLAN_HOOKS)) $(LEVEL_SCRIPTS) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(STAMPS)/place.key: $(STAMPS)/floorplan.key $(call hooks,$(PLACE_HOOKS)) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(STAMPS)/cts.key: $(STAMPS)/place.key $(call hooks,$(CTS_HOOKS)) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(STAMPS)/route.key: $(STAMPS)/cts.key $(call hooks,$(ROUTE_HOOKS)) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(STAMPS)/final.key: $(STAMPS)/route.key $(call hooks,$(FINAL_HOOKS)) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(STAMPS)/eco.key: $(STAMPS)/final.key flow/common/eco.tcl scripts/scale_spef.py $(LEVEL_FASTROUTE_TCL) FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_ROUNDS) $(ECO_C_FACTORS))

$(STAMPS)/abstract.key: $(STAMPS)/$(ABSTRACT_FROM).key flow/common/abstract.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ABSTRACT_FROM))

# ----------------------------------------------------------------------
# Hardened blocks of a level
# ----------------------------------------------------------------------

# The views of each block are brought up to date before the level's
# synthesis hashes them.
.PHONY: block-views
block-views:
	for block in $(BLOCK_LEVELS) ; do \
	  $(MAKE) --no-print-directory LEVEL=$$block BUILD=build/$$block abstract ; \
	done

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

SYNTH_OUT    := $(BUILD)/synth
SYNTH_LEFS    = $(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) $(LEVEL_ADDITIONAL_LEFS)

# $(call synth_env,OUT,SOURCES,INCLUDE DIRS): the synthesis settings of the level
synth_env = SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(2)" \
	SYNTH_INCLUDE="$(3)" SYNTH_BLACKBOXES="$(LEVEL_SYNTH_BLACKBOXES)" \
	SYNTH_LIBS="$(LEVEL_SLOW_LIB_FILES)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(LEVEL_DONT_USE_CELLS) $(SYNTH_EXTRA_DONT_USE)" \
	SYNTH_SDC=$(LEVEL_SDC_FILE) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	NUM_CORES=$(NUM_CORES) FLOW_SCAN_CONTROLS_FREE=1

$(SYNTH_OUT)/$(TOP).v: $(STAMPS)/synth.key
	@mkdir -p $(SYNTH_OUT) $(RESULTS)
	$(call synth_env,$(SYNTH_OUT),$(LEVEL_VERILOG_FILES),$(LEVEL_VERILOG_INCLUDE_DIRS)) \
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_OUT)/synth.log

$(RESULTS)/1_synth.odb: $(SYNTH_OUT)/$(TOP).v
	cp $(SYNTH_OUT)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(LEVEL_SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan
	$(call export_def,2_floorplan)

$(RESULTS)/3_place.odb: $(STAMPS)/place.key $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	$(call export_def,3_place)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.key $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	$(call export_def,4_cts)

$(RESULTS)/5_route.odb: $(STAMPS)/route.key $(RESULTS)/4_cts.odb
	$(ORFS) do-route
	$(call export_def,5_route)

# Global routing alone, to judge a floorplan before detailed routing
$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.key $(RESULTS)/4_cts.odb
	$(ORFS) do-grt
	$(call export_def,5_1_grt)

$(RESULTS)/6_final.gds: $(STAMPS)/final.key $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call export_def,6_final)

# The last stage repairs what the extracted layout still misses, routes
# the changed nets again and streams the GDS once more, as a variant of
# the flow's final stage, in up to ECO_ROUNDS rounds, each from the
# extraction of the round before. A layout with nothing to fix passes
# unchanged.
ECO_VARIANT      := eco
ECO_RESULTS      := $(patsubst %/base,%/$(ECO_VARIANT),$(RESULTS))
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN  ?= 0.05
ECO_ROUNDS       ?= 3
ECO_BUFFER_CELL  ?= sg13g2_buf_4

# The sign-off command takes the slow and fast corners' capacitance as
# 1.12 and 0.88 times that of the kit's nominal rules.
C_FACTOR_slow    := 1.12
C_FACTOR_fast    := 0.88
ECO_C_FACTORS    := ECO_C_FACTOR_slow=$(C_FACTOR_slow) ECO_C_FACTOR_fast=$(C_FACTOR_fast)

# One ECO run on the final layout, with its SDC and output folder
eco_run = ECO_ODB=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef ECO_SDC=$(1) ECO_OUT=$(2) \
	ECO_LIBS_slow="$(LEVEL_SLOW_LIB_FILES)" ECO_LIBS_fast="$(LEVEL_FAST_LIB_FILES)" \
	ECO_FASTROUTE_TCL=$(LEVEL_FASTROUTE_TCL) ECO_FILL_CELLS="$(LEVEL_FILL_CELLS)" \
	ECO_RCX_RULES=$(LEVEL_RCX_RULES) ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) $(ECO_C_FACTORS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) \
	MIN_ROUTING_LAYER=$(LEVEL_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(LEVEL_MAX_ROUTING_LAYER) \
	FLOW_SCAN_CONTROLS_FREE=1 $(PNR_RUN) flow/common/eco.tcl

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.key $(RESULTS)/6_final.gds
	@mkdir -p $(ECO_RESULTS) $(BUILD)/eco
	$(call eco_run,$(LEVEL_SDC_FILE),$(ECO_RESULTS)) 2>&1 | tee $(BUILD)/eco/eco.log
	grep -E '^ECO(: nothing to fix| round| changed:| after:| left)' $(BUILD)/eco/eco.log > $(BUILD)/eco/summary.txt
	! grep -q '^ECO left' $(BUILD)/eco/eco.log
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	$(call export_def,7_eco,$(ECO_RESULTS)/6_final.odb)

# The repair path, on a copy of the final layout timed at a shorter
# period, must change the layout and end with no setup violation. The
# period is 0.666 ns short of the target, more than the partition's
# setup slack with its inputs registered at the pins (+0.495 ns before
# the ECO stage), so that the copy starts with violations (-0.171 ns),
# which two rounds mend. At 6.3 ns it had none left to repair.
ECO_SELFTEST        := $(BUILD)/eco-selftest
ECO_SELFTEST_PERIOD := 6.0
ECO_SELFTEST_HALF   := 3.0

.PHONY: eco-selftest
eco-selftest: $(RESULTS)/6_final.gds
	rm -rf $(ECO_SELFTEST)
	@mkdir -p $(ECO_SELFTEST)
	sed -E 's/^set period 6\.666$$/set period $(ECO_SELFTEST_PERIOD)/; s/-period 6\.666 +-waveform \{0 3\.333\}/-period $(ECO_SELFTEST_PERIOD) -waveform {0 $(ECO_SELFTEST_HALF)}/' \
	  $(LEVEL_SDC_FILE) > $(ECO_SELFTEST)/short_period.sdc
	! cmp -s $(LEVEL_SDC_FILE) $(ECO_SELFTEST)/short_period.sdc
	$(call eco_run,$(ECO_SELFTEST)/short_period.sdc,$(ECO_SELFTEST)) > $(ECO_SELFTEST)/eco.log 2>&1
	grep -E '^ECO found setup' $(ECO_SELFTEST)/eco.log
	grep -E '^ECO changed: ' $(ECO_SELFTEST)/eco.log
	grep -E '^ECO after: setup [0-9]' $(ECO_SELFTEST)/eco.log
	@echo "ECO self-test: the short period was repaired"

# ----------------------------------------------------------------------
# TopMetal2 spacing of the top
# ----------------------------------------------------------------------

# The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where one
# is wider than 5.0 um over a run of more than 50 um. The top's layout
# from the repair stage breaks it at the ring's three pairs of uprights
# and at the strap pair of each channel, so the upright of VDD in each
# pair is narrowed until the gap is 5.5 um
# (flow/common/topmetal2_space.tcl), in TopMetal2 and TopVia2 alone. The
# mended layout is the top's final one: the sign-off runs, the hand-off
# and ECO 1 start from it. The flow's final report and GDS merge run on
# it as a variant of their own.
TM2_VARIANT  := tm2
TM2_RESULTS  := $(patsubst %/base,%/$(TM2_VARIANT),$(RESULTS))

# The stage, and flow variant, of each level's final layout: the top's
# TopMetal2 mend, and otherwise the repair stage
FINAL_STAGE_rxbf_top := $(TM2_VARIANT)
final_stage   = $(or $(FINAL_STAGE_$(1)),$(ECO_VARIANT))
TM2_SETTINGS := TM2_SPACE_NET=VDD TM2_SPACE_GAP=5.5 TM2_SPACE_MIN=5.0 TM2_SPACE_WIDE=5.0 TM2_SPACE_RUN=50.0
tm2_level     = $(if $(filter rxbf_top,$(LEVEL)),,$(error the TopMetal2 mend runs with LEVEL=rxbf_top))

$(STAMPS)/tm2.key: $(STAMPS)/eco.key flow/common/topmetal2_space.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(TM2_SETTINGS))

$(TM2_RESULTS)/6_final.gds: $(STAMPS)/tm2.key $(ECO_RESULTS)/6_final.gds
	$(tm2_level)
	@mkdir -p $(TM2_RESULTS) $(BUILD)/tm2
	rm -f $(TM2_RESULTS)/6_1_fill.odb
	$(TM2_SETTINGS) TM2_SPACE_ODB=$(ECO_RESULTS)/6_final.odb TM2_SPACE_OUT=$(TM2_RESULTS) \
	  $(PNR_RUN) flow/common/topmetal2_space.tcl > $(BUILD)/tm2/tm2.log 2>&1 || { tail -5 $(BUILD)/tm2/tm2.log ; exit 1 ; }
	grep -E '^\[INFO FLW-04(03|09|10|12|14)\]' $(BUILD)/tm2/tm2.log | tee $(BUILD)/tm2/summary.txt
	test -s $(TM2_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(TM2_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(TM2_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(TM2_VARIANT) do-gds
	$(call export_def,8_tm2,$(TM2_RESULTS)/6_final.odb)

.PHONY: tm2
tm2: $(TM2_RESULTS)/6_final.gds

# A layout goes to the picture and the checks as DEF, which every tool reads.
define export_def
	@mkdir -p $(DEFS)
	DEF_ODB=$(or $(2),$(RESULTS)/$(1).odb) DEF_OUT=$(DEFS)/$(1).def $(PNR_RUN) flow/common/write_def.tcl \
	  > $(DEFS)/$(1).log 2>&1
endef

STAGE_RESULT_synth     := $(RESULTS)/1_synth.odb
STAGE_RESULT_floorplan := $(RESULTS)/2_floorplan.odb
STAGE_RESULT_place     := $(RESULTS)/3_place.odb
STAGE_RESULT_cts       := $(RESULTS)/4_cts.odb
STAGE_RESULT_route     := $(RESULTS)/5_route.odb
STAGE_RESULT_groute    := $(RESULTS)/5_1_grt.odb
STAGE_RESULT_final     := $(RESULTS)/6_final.gds
STAGE_RESULT_eco       := $(ECO_RESULTS)/6_final.gds
STAGE_ODB_floorplan    := 2_floorplan
STAGE_ODB_place        := 3_place
STAGE_ODB_cts          := 4_cts
STAGE_ODB_route        := 5_route
STAGE_ODB_groute       := 5_1_grt
STAGE_ODB_final        := 6_final
STAGE_ODB_eco          := 6_final
STAGE_DEF_eco          := 7_eco
STAGE_RESULT_tm2       := $(TM2_RESULTS)/6_final.gds
STAGE_ODB_tm2          := 6_final
STAGE_DEF_tm2          := 8_tm2
ECO1_RESULTS           := build/rxbf_top_eco1/results/ihp-sg13g2/rxbf_top/base
STAGE_RESULT_eco1      := $(ECO1_RESULTS)/6_final.gds
STAGE_ODB_eco1         := 6_final
ECO2_RESULTS           := build/rxbf_top_eco2/results/ihp-sg13g2/rxbf_top/base
STAGE_RESULT_eco2      := $(ECO2_RESULTS)/6_final.gds
STAGE_ODB_eco2         := 6_final
ECO3_RESULTS           := build/rxbf_top_eco3/results/ihp-sg13g2/rxbf_top/base
STAGE_RESULT_eco3      := $(ECO3_RESULTS)/6_final.gds
STAGE_ODB_eco3         := 6_final
stage_dir               = $(if $(filter eco3,$(1)),$(ECO3_RESULTS),$(if $(filter eco2,$(1)),$(ECO2_RESULTS),$(if $(filter eco1,$(1)),$(ECO1_RESULTS),$(if $(filter eco,$(1)),$(ECO_RESULTS),$(if $(filter tm2,$(1)),$(TM2_RESULTS),$(RESULTS))))))
stage_def               = $(DEFS)/$(or $(STAGE_DEF_$(1)),$(STAGE_ODB_$(1))).def

.PHONY: synth floorplan place cts groute route final eco
synth:     $(STAGE_RESULT_synth)
floorplan: $(STAGE_RESULT_floorplan)
place:     $(STAGE_RESULT_place)
cts:       $(STAGE_RESULT_cts)
groute:    $(STAGE_RESULT_groute)
route:     $(STAGE_RESULT_route)
final:     $(STAGE_RESULT_final)
eco:       $(STAGE_RESULT_eco)

# Redo one stage now, whatever its stamps say
.PHONY: redo-floorplan redo-place redo-cts redo-route redo-final redo-eco
redo-floorplan redo-place redo-cts redo-route redo-final redo-eco: redo-%:
	rm -f $(STAGE_RESULT_$*)
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) $*

# ----------------------------------------------------------------------
# Abstract views for the level above
# ----------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, from the
# SDC without its driving cells, which the model would count into every
# arc. The scan controls stay free, so that the views hold the shift arcs
# beside the functional ones.
ABSTRACT      := $(BUILD)/abstract
ABSTRACT_SDC  := $(ABSTRACT)/$(TOP).views.sdc

define abstract_corner
	ABSTRACT_ODB=$(call stage_dir,$(ABSTRACT_FROM))/$(STAGE_ODB_$(ABSTRACT_FROM)).odb ABSTRACT_SDC=$(ABSTRACT_SDC) \
	ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(2)" ABSTRACT_OUT=$(ABSTRACT) ABSTRACT_TOP=$(TOP) \
	ABSTRACT_TREE=$(if $(filter place,$(ABSTRACT_FROM)),0,1) ABSTRACT_RC=$(LEVEL_PLATFORM_DIR)/setRC.tcl \
	ABSTRACT_SPEF=$(call stage_dir,$(ABSTRACT_FROM))/$(STAGE_ODB_$(ABSTRACT_FROM)).spef FLOW_SCAN_CONTROLS_FREE=1 \
	MAX_ROUTING_LAYER=$(LEVEL_MAX_ROUTING_LAYER) \
	$(PNR_RUN) flow/common/abstract.tcl > $(ABSTRACT)/$(1).log 2>&1

endef

$(ABSTRACT)/$(TOP).lef: $(STAMPS)/abstract.key $(STAGE_RESULT_$(ABSTRACT_FROM))
	@mkdir -p $(ABSTRACT)
	grep -v '^ *set_driving_cell' $(LEVEL_SDC_FILE) > $(ABSTRACT_SDC)
	$(call abstract_corner,slow,$(LEVEL_SLOW_LIB_FILES))
	$(call abstract_corner,typ,$(LEVEL_TYP_LIB_FILES))
	$(call abstract_corner,fast,$(LEVEL_FAST_LIB_FILES))

$(ABSTRACT)/$(TOP)_slow.lib $(ABSTRACT)/$(TOP)_typ.lib $(ABSTRACT)/$(TOP)_fast.lib: $(ABSTRACT)/$(TOP).lef

.PHONY: abstract
abstract: $(ABSTRACT)/$(TOP).lef

# ----------------------------------------------------------------------
# Pictures, counts and checks
# ----------------------------------------------------------------------

PICTURE_FROM ?= place
PICTURE_DEF  := $(call stage_def,$(PICTURE_FROM))

.PHONY: picture
picture: $(STAGE_RESULT_$(PICTURE_FROM))
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_OUT=doc/images/$(LEVEL).png \
	PICTURE_LEFS="$(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) $(LEVEL_ADDITIONAL_LEFS)" \
	openroad -exit -no_splash -no_init flow/common/picture.tcl > $(DEFS)/picture.log 2>&1

# Setup and hold of a stage at the slow and fast corners
TIMING_FROM ?= place
.PHONY: timing
timing: $(STAGE_RESULT_$(TIMING_FROM))
	TIMING_ODB=$(call stage_dir,$(TIMING_FROM))/$(STAGE_ODB_$(TIMING_FROM)).odb TIMING_SDC=$(LEVEL_SDC_FILE) \
	TIMING_TREE=$(if $(filter floorplan place,$(TIMING_FROM)),0,1) TIMING_RC=$(LEVEL_PLATFORM_DIR)/setRC.tcl \
	TIMING_CORNERS="slow fast" TIMING_LIBS_slow="$(LEVEL_SLOW_LIB_FILES)" TIMING_LIBS_fast="$(LEVEL_FAST_LIB_FILES)" \
	TIMING_ROUTED=$(if $(filter route final eco,$(TIMING_FROM)),1,0) TIMING_RCX_RULES=$(LEVEL_RCX_RULES) \
	TIMING_C_FACTOR_slow=$(C_FACTOR_slow) TIMING_C_FACTOR_fast=$(C_FACTOR_fast) TIMING_OUT=$(BUILD)/timing_$(TIMING_FROM) \
	FLOW_SCAN_CONTROLS_FREE=1 $(PNR_RUN) flow/common/report_timing.tcl 2>&1 | tee $(BUILD)/timing_$(TIMING_FROM).txt

# Cells of each synthesized level, with and without buffers
.PHONY: synth-count
synth-count:
	@printf '%-16s %8s %8s %8s %8s %8s %12s\n' level cells buffers logic flops macros area_um2
	@for level in $(LEVELS) ; do \
	  stat=build/$$level/synth/synth_stat.txt ; \
	  if [ -f $$stat ] ; then \
	    awk -v level=$$level -f scripts/synth_count.awk $$stat ; \
	  else \
	    printf '%-16s not synthesized\n' $$level ; \
	  fi ; \
	done

# Cells of each level and of the chip by kind, from the synthesized
# netlists and final layouts that the sign-off configurations name
CELL_COUNTS_BUILD    ?= build
CELL_COUNTS_SELFTEST := build/cell-counts-selftest

.PHONY: cell-counts cell-counts-selftest
cell-counts:
	python3 scripts/cell_counts.py --build $(CELL_COUNTS_BUILD)

# The small case must give its known counts, and a master that is neither
# a kit cell nor a macro, a component list cut short and a synthesized
# cell under the spare prefix must fail.
cell-counts-selftest:
	rm -rf $(CELL_COUNTS_SELFTEST)
	@mkdir -p $(CELL_COUNTS_SELFTEST)
	python3 scripts/cell_counts.py --build tests/cases/cell_counts > $(CELL_COUNTS_SELFTEST)/small.txt
	diff tests/cases/cell_counts/expected.txt $(CELL_COUNTS_SELFTEST)/small.txt
	cp -r tests/cases/cell_counts $(CELL_COUNTS_SELFTEST)/unknown
	sed -i 's/ sg13g2_xor2_1 / sg13g2_xor9_1 /' $(CELL_COUNTS_SELFTEST)/unknown/rxbf_top/def/8_tm2.def
	! python3 scripts/cell_counts.py --build $(CELL_COUNTS_SELFTEST)/unknown | tee $(CELL_COUNTS_SELFTEST)/unknown.txt
	grep -q '^FAIL cell counts: .* sg13g2_xor9_1 is neither' $(CELL_COUNTS_SELFTEST)/unknown.txt
	cp -r tests/cases/cell_counts $(CELL_COUNTS_SELFTEST)/short
	sed -i '/ rebuffer1 /d' $(CELL_COUNTS_SELFTEST)/short/rxbf_partition/def/7_eco.def
	! python3 scripts/cell_counts.py --build $(CELL_COUNTS_SELFTEST)/short | tee $(CELL_COUNTS_SELFTEST)/short.txt
	grep -q '^FAIL cell counts: .* COMPONENTS gives 10 and lists 9' $(CELL_COUNTS_SELFTEST)/short.txt
	cp -r tests/cases/cell_counts $(CELL_COUNTS_SELFTEST)/spare_name
	sed -i 's/ _2_ (/ spare_00_inv_1_1 (/' $(CELL_COUNTS_SELFTEST)/spare_name/rxbf_partition/synth/rxbf_partition.v
	! python3 scripts/cell_counts.py --build $(CELL_COUNTS_SELFTEST)/spare_name | tee $(CELL_COUNTS_SELFTEST)/spare_name.txt
	grep -q '^FAIL cell counts: .* spare_00_inv_1_1 has the spare prefix' $(CELL_COUNTS_SELFTEST)/spare_name.txt
	@echo "PASS cell counts self-test: the small case counted as expected, the unknown master, the short list and the spare name failed"

# The placed layout against the floorplan and scan targets
CHECK_FROM ?= place
.PHONY: check-floorplan
check-floorplan: $(STAGE_RESULT_$(CHECK_FROM))
	openroad -python -exit -no_splash scripts/check_floorplan.py --level $(LEVEL) \
	  --def $(call stage_def,$(CHECK_FROM)) --config $(CONFIG) \
	  --limits signoff/$(BASE_LEVEL).limits.toml --lef $(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) $(LEVEL_ADDITIONAL_LEFS)

# The check must fail on the rule of each fault that its self-test puts
# into the placed layout, its settings or the pending list, and on that
# rule alone.
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(STAGE_RESULT_$(CHECK_FROM))
	scripts/check_floorplan_selftest.sh $(LEVEL) $(call stage_def,$(CHECK_FROM)) $(CONFIG) \
	  $(BUILD)/floorplan-selftest $(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) $(LEVEL_ADDITIONAL_LEFS)

# Distance from every logic cell to its nearest spare cluster. The
# bounds hold each level to what release 1.3 reached (324.7 um in the
# partition, 784.2 um in the top region). The top's bound covers its
# region alone, because the sample strip's cells lie up to 2.2 mm from the
# clusters along the north edge.
SPARE_FROM                  ?= eco
SPARE_DEF                   ?= $(call stage_def,$(SPARE_FROM))
SPARE_BOUND_rxbf_partition  := 330
SPARE_BOUND_rxbf_top        := 790
SPARE_REGION_rxbf_top       := 0 1566.18 3023.04 1901.34
SPARE_MOVED_rxbf_partition  := 00
SPARE_MOVED_rxbf_top        := 07
SPARE_BOUND_rxbf_partition_b := 180
SPARE_BOUND_rxbf_top_b       := 180
SPARE_MOVED_rxbf_partition_b := 00
SPARE_MOVED_rxbf_top_b       := 00
SPARE_CLUSTER_CELLS          = $(shell echo $(LEVEL_SPARE_MIX) | awk '{ for (k = 2; k <= NF; k += 2) n += $$k ; print 2 * n }')
SPARE_SELFTEST              := $(BUILD)/spare-distances-selftest
spare_distances = python3 scripts/spare_distances.py --def $(1) \
	--lef $(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) $(LEVEL_ADDITIONAL_LEFS) \
	$(if $(LEVEL_SPARE_CLUSTERS),--clusters $(LEVEL_SPARE_CLUSTERS)) --cluster-cells $(SPARE_CLUSTER_CELLS) \
	--max-distance $(SPARE_BOUND_$(LEVEL)) $(if $(SPARE_REGION_$(LEVEL)),--bound-region $(SPARE_REGION_$(LEVEL))) --tile 200

.PHONY: spare-distances spare-distances-selftest
spare-distances:
	$(call spare_distances,$(SPARE_DEF))

# The check must fail on a layout whose spares lost their prefix, one
# whose cluster far from the others has moved 2 mm east, one with a
# spare 300 um from its cluster and one without its COMPONENTS section.
spare-distances-selftest:
	rm -rf $(SPARE_SELFTEST)
	@mkdir -p $(SPARE_SELFTEST)
	sed -E 's/^( *- )spare_/\1extra_/' $(SPARE_DEF) > $(SPARE_SELFTEST)/renamed.def
	! $(call spare_distances,$(SPARE_SELFTEST)/renamed.def) | tee $(SPARE_SELFTEST)/renamed.txt
	grep -q '^FAIL spare distances: no spare cluster' $(SPARE_SELFTEST)/renamed.txt
	awk '/^ *- spare_$(SPARE_MOVED_$(LEVEL))_/ && match($$0, /PLACED \( -?[0-9]+ /) { \
	  x = substr($$0, RSTART + 9, RLENGTH - 10) + 2000000 ; \
	  $$0 = substr($$0, 1, RSTART + 8) x substr($$0, RSTART + RLENGTH - 1) } { print }' \
	  $(SPARE_DEF) > $(SPARE_SELFTEST)/moved.def
	! $(call spare_distances,$(SPARE_SELFTEST)/moved.def) | tee $(SPARE_SELFTEST)/moved.txt
	grep -q '^FAIL spare distances: .* lies .* um from a cluster, more than' $(SPARE_SELFTEST)/moved.txt
	awk '!done && /^ *- spare_00_nand2_1_1 / && match($$0, /PLACED \( -?[0-9]+ /) { \
	  x = substr($$0, RSTART + 9, RLENGTH - 10) + 300000 ; done = 1 ; \
	  $$0 = substr($$0, 1, RSTART + 8) x substr($$0, RSTART + RLENGTH - 1) } { print }' \
	  $(SPARE_DEF) > $(SPARE_SELFTEST)/stray.def
	! $(call spare_distances,$(SPARE_SELFTEST)/stray.def) | tee $(SPARE_SELFTEST)/stray.txt
	grep -q '^FAIL spare distances: cluster 00 spans' $(SPARE_SELFTEST)/stray.txt
	sed '/^COMPONENTS /,/^END COMPONENTS/d' $(SPARE_DEF) > $(SPARE_SELFTEST)/no_components.def
	! $(call spare_distances,$(SPARE_SELFTEST)/no_components.def) | tee $(SPARE_SELFTEST)/no_components.txt
	grep -q '^FAIL spare distances: .* no COMPONENTS section' $(SPARE_SELFTEST)/no_components.txt
	@echo "PASS spare distances self-test: the renamed spares, the moved cluster, the stray spare" \
	  "and the missing COMPONENTS section failed"

# ----------------------------------------------------------------------
# Stricter antenna rules
# ----------------------------------------------------------------------

# The kit's antenna deck, made stricter at run time in a temporary folder
# (scripts/antenna_deck.py says how), on the GDS that a sign-off
# configuration names: ANTENNA_CONFIG = rxbf_partition, rxbf_top or
# rxbf_top_eco1. Any item under any rule fails. It is not a step of make
# signoff, since the top takes about 20 minutes at four threads. A control
# run with ANTENNA_RATIO_LIMIT below the rule's 200 (Ant.b, without a
# diode) must find items, which shows that the deck reads the nets.
ANTENNA_CONFIG   ?= $(LEVEL)
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DIR       = build/antenna/$(ANTENNA_CONFIG)
ANTENNA_GDS       = $(shell sed -n 's/^gds *= *"\(.*\)"/\1/p' signoff/$(ANTENNA_CONFIG).toml)
ANTENNA_TOP       = $(if $(filter rxbf_partition,$(ANTENNA_CONFIG)),rxbf_partition,rxbf_top)
ANTENNA_TIMEOUT  ?= 7200
ANTENNA_RATIO_LIMIT ?=
ANTENNA_SELFTEST := build/antenna-selftest

.PHONY: antenna-strict antenna-strict-selftest
antenna-strict:
	test -n "$(ANTENNA_GDS)" && test -s "$(ANTENNA_GDS)"
	rm -rf $(ANTENNA_DIR)
	@mkdir -p $(ANTENNA_DIR)
	deck=$$(mktemp -d) && trap 'rm -rf $$deck' EXIT && \
	python3 scripts/antenna_deck.py --kit-deck $(ANTENNA_KIT_DECK) --out $$deck/antenna.drc \
	  $(if $(ANTENNA_RATIO_LIMIT),--ratio-limit $(ANTENNA_RATIO_LIMIT)) && \
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $$deck/antenna.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(NUM_CORES) \
	  > $(ANTENNA_DIR)/antenna.log 2>&1
	python3 scripts/antenna_report.py --report $(ANTENNA_DIR)/antenna.lyrdb --name $(ANTENNA_CONFIG) \
	  | tee $(ANTENNA_DIR)/verdict.txt

# The verdict must fail on a report with one item, on one that lacks the
# rules after Metal3, on one cut off and on none; the deck's variant must
# not be written from a kit deck whose diode test reads otherwise.
antenna-strict-selftest:
	rm -rf $(ANTENNA_SELFTEST)
	@mkdir -p $(ANTENNA_SELFTEST)
	python3 tests/cases/antenna_report/make_cases.py $(ANTENNA_SELFTEST)
	python3 scripts/antenna_report.py --report $(ANTENNA_SELFTEST)/clean.lyrdb --name clean
	for case in one_item short broken missing ; do \
	  ! python3 scripts/antenna_report.py --report $(ANTENNA_SELFTEST)/$$case.lyrdb --name $$case \
	    > $(ANTENNA_SELFTEST)/$$case.txt || exit 1 ; \
	  grep -q '^FAIL antenna (strict): ' $(ANTENNA_SELFTEST)/$$case.txt || exit 1 ; \
	done
	sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' $(ANTENNA_KIT_DECK) > $(ANTENNA_SELFTEST)/changed.drc
	! python3 scripts/antenna_deck.py --kit-deck $(ANTENNA_SELFTEST)/changed.drc --out $(ANTENNA_SELFTEST)/variant.drc
	python3 scripts/antenna_deck.py --kit-deck $(ANTENNA_KIT_DECK) --out $(ANTENNA_SELFTEST)/variant.drc
	@echo "PASS antenna self-test: the report with an item, the short, the cut-off and the missing" \
	  "report failed, and the changed deck was refused"

# ----------------------------------------------------------------------
# Wide-line spacing of TopMetal2
# ----------------------------------------------------------------------

# The kit's rule TM2.bR (scripts/topmetal2_space.py) on the GDS of each
# top's sign-off configuration, where the sign-off's DRC does not report
# two wide lines too close. Any place fails.
TM2_CONFIGS    ?= rxbf_top rxbf_top_eco1 rxbf_top_eco2 rxbf_top_eco3
TM2_RULES      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
TM2_CHECK       = python3 scripts/topmetal2_space.py --rules $(TM2_RULES)
TM2_UNMENDED   := build/rxbf_top/results/ihp-sg13g2/rxbf_top/eco/6_final.gds
TM2_SELFTEST   := build/tm2-selftest
# $(call config_gds,CONFIG): the GDS of a sign-off configuration
config_gds      = $$(python3 -c 'import sys, tomllib ; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["gds"])' \
                  signoff/$(1).toml)

.PHONY: check-topmetal2 check-topmetal2-selftest
check-topmetal2:
	failed= ; for config in $(TM2_CONFIGS) ; do \
	  $(TM2_CHECK) --gds $(call config_gds,$$config) --top rxbf_top --name $$config || failed="$$failed $$config" ; \
	done ; \
	if [ -n "$$failed" ] ; then echo "failed:$$failed" ; exit 1 ; fi

# Cases of one place, of none and of no input (tests/cases/topmetal2_space),
# and the top's layout before its mend, whose six places must be found
check-topmetal2-selftest: $(TM2_UNMENDED)
	rm -rf $(TM2_SELFTEST)
	@mkdir -p $(TM2_SELFTEST)
	python3 tests/cases/topmetal2_space/make_cases.py $(TM2_SELFTEST)
	for case in short_run narrow at_space ; do \
	  $(TM2_CHECK) --gds $(TM2_SELFTEST)/$$case.gds --top CASE --name $$case || exit 1 ; \
	done
	for case in wide_pair wide_by_narrow no_metal missing ; do \
	  ! $(TM2_CHECK) --gds $(TM2_SELFTEST)/$$case.gds --top CASE --name $$case > $(TM2_SELFTEST)/$$case.txt || exit 1 ; \
	  grep -q '^FAIL TM2.bR: ' $(TM2_SELFTEST)/$$case.txt || exit 1 ; \
	done
	grep -q '^FAIL TM2.bR: wide_pair: 1 place closer' $(TM2_SELFTEST)/wide_pair.txt
	grep -q '^FAIL TM2.bR: wide_by_narrow: 1 place closer' $(TM2_SELFTEST)/wide_by_narrow.txt
	! $(TM2_CHECK) --gds $(TM2_SELFTEST)/wide_pair.gds --top OTHER --name no_top > $(TM2_SELFTEST)/no_top.txt
	grep -q '^FAIL TM2.bR: no_top: .* has no cell OTHER' $(TM2_SELFTEST)/no_top.txt
	! python3 scripts/topmetal2_space.py --rules $(TM2_SELFTEST)/no_rule.json --gds $(TM2_SELFTEST)/wide_pair.gds \
	  --top CASE --name no_rule > $(TM2_SELFTEST)/no_rule.txt
	grep -q '^FAIL TM2.bR: no_rule: .* has no TM2_bR' $(TM2_SELFTEST)/no_rule.txt
	! $(TM2_CHECK) --gds $(TM2_UNMENDED) --top rxbf_top --name unmended > $(TM2_SELFTEST)/unmended.txt
	cat $(TM2_SELFTEST)/unmended.txt
	grep -q '^FAIL TM2.bR: unmended: 6 places closer' $(TM2_SELFTEST)/unmended.txt
	@echo "PASS TopMetal2 self-test: the cases of one place, of no metal, of no top cell, of no rule and" \
	  "the missing GDS failed, those of none passed, and the top before its mend failed on six places"

# Highest utilization of the top that its outline allows, from the
# floorplan's numbers and the placed top
BOUND_DEF      ?= build/rxbf_top/def/3_place.def
BOUND_SELFTEST := build/bound-selftest

.PHONY: top-utilization-bound top-utilization-bound-selftest
top-utilization-bound:
	python3 scripts/top_utilization_bound.py --def $(BOUND_DEF)

# A core too narrow for the partitions and a floorplan without its
# keep-out must fail.
top-utilization-bound-selftest:
	rm -rf $(BOUND_SELFTEST)
	@mkdir -p $(BOUND_SELFTEST)
	sed -E 's/^(export CORE_AREA += [0-9.]+ [0-9.]+) [0-9.]+/\1 2896.16/' flow/rxbf_top/config.mk > $(BOUND_SELFTEST)/narrow.mk
	! cmp -s flow/rxbf_top/config.mk $(BOUND_SELFTEST)/narrow.mk
	! python3 scripts/top_utilization_bound.py --def $(BOUND_DEF) --config $(BOUND_SELFTEST)/narrow.mk \
	  | tee $(BOUND_SELFTEST)/narrow.txt
	grep -q '^FAIL top utilization bound: channels of -3.57 um' $(BOUND_SELFTEST)/narrow.txt
	grep -v 'variable keepout_size' flow/rxbf_top/floorplan.tcl > $(BOUND_SELFTEST)/no_keepout.tcl
	! python3 scripts/top_utilization_bound.py --def $(BOUND_DEF) --floorplan $(BOUND_SELFTEST)/no_keepout.tcl \
	  | tee $(BOUND_SELFTEST)/no_keepout.txt
	grep -q '^FAIL top utilization bound: .* no variable keepout_size' $(BOUND_SELFTEST)/no_keepout.txt
	@echo "PASS top utilization bound self-test: the narrow core and the missing keep-out failed"

# The last netlist of the flow against the RTL. Macros and hardened
# blocks are compared at their pins.
EQUIV_FROM   ?= place
EQUIV_DIR     = $(realpath $(BUILD))/equivalence
EQUIV_LIBS    = $(abspath $(filter-out build/%,$(LEVEL_SLOW_LIB_FILES)))
EQUIV_CLOCKS  = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
EQUIV_RESETS  = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
                print(", ".join("%s: %d" % (r["port"], r["active"] == "high") for r in [d["reset"]] + d.get("more_resets", [])))' \
                $(DESIGN_JSON))
DESIGN_JSON   = $(or $(DESIGN_JSON_$(LEVEL)),designs/$(LEVEL).json)
DESIGN_JSON_rxbf_top          := design.json
DESIGN_JSON_rxbf_top_b        := eco/rxbf_top_eco1.json
DESIGN_JSON_rxbf_partition_b  := designs/rxbf_partition.json
COMMA        := ,
SPACE        := $(subst ,, )

.PHONY: equivalence
# $(call equivalence_steps,ODB): the reference, the layout's netlist
# without its scan outputs, and the proof
define equivalence_steps
	rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF_RUN) > $(EQUIV_DIR)/in/ref.log 2>&1
	NETLIST_ODB=$(1) NETLIST_OUT=$(EQUIV_DIR)/in/placed.v \
	  $(PNR_RUN) flow/common/write_netlist.tcl > $(EQUIV_DIR)/in/netlist.log 2>&1
	sed -E -e '/^module $(TOP) *\(/,/\);/ s/ scan_out,//' -e 's/^( *)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/' \
	  $(EQUIV_DIR)/in/placed.v > $(EQUIV_DIR)/in/net.v
	$(EQUIV_RUN)
endef

equivalence: $(STAGE_RESULT_$(EQUIV_FROM))
	$(call equivalence_steps,$(call stage_dir,$(EQUIV_FROM))/$(STAGE_ODB_$(EQUIV_FROM)).odb)

# ----------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------

# Survivors of the sign-off mutants check that change no output are
# proved equal to the RTL, each in its own module. Survivor 20 changes an
# output after a reset shorter than the specified minimum, and its check
# is bounded, not a proof. The self-tests must be found different, so
# that the target is seen to fail on a real change.
MUTANT_PROOF_DIR := $(shell mkdir -p build/mutant_proofs && realpath build/mutant_proofs)
MUTANT_PROOFS    := $(shell python3 scripts/mutant_proofs.py list)
MUTANT_FORMAL    := $(shell python3 scripts/mutant_proofs.py list formal)
MUTANT_LIB        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS)) $(addprefix mutant-formal-,$(MUTANT_FORMAL))

mutant-proof-%:
	rm -rf $(MUTANT_PROOF_DIR)/$*
	python3 scripts/mutant_proofs.py prepare $* $(MUTANT_PROOF_DIR)/$*
	cd $(MUTANT_PROOF_DIR)/$* && mkdir in && . ./settings.sh && $(mutant_build_run)
	cd $(MUTANT_PROOF_DIR)/$* && . ./settings.sh && $(mutant_check_run) ; \
	  if [ $$verdict = $$PROOF_EXPECT ] ; then \
	    echo "PASS mutant proof $*: $$verdict, as expected" ; \
	  else \
	    echo "FAIL mutant proof $*: $$verdict, expected $$PROOF_EXPECT" ; exit 1 ; \
	  fi

# Survivors that the equivalence checker left open, as SymbiYosys proofs
# or bounded checks on a miter. SymbiYosys exits 0 on a pass and 2 on a
# counterexample. Anything else, an unknown induction and a time-out
# among them, is no answer and fails the target. A self-test that names
# an assertion must fail at that one.
mutant-formal-%:
	rm -rf $(MUTANT_PROOF_DIR)/$*
	python3 scripts/mutant_proofs.py prepare $* $(MUTANT_PROOF_DIR)/$*
	cd $(MUTANT_PROOF_DIR)/$* && . ./settings.sh && \
	  start=$$(date +%s) ; status=0 ; \
	  timeout $$((PROOF_BUDGET_S + 60)) sby -f proof.sby > proof.log 2>&1 || status=$$? ; \
	  seconds=$$(( $$(date +%s) - start )) ; \
	  { grep -h ' DONE \| summary: *failed assertion .* step [0-9]' proof.log || true ; } | sed 's/^.*\(DONE\|failed assertion\)/\1/' ; \
	  case $$status in 0) verdict=equivalent ;; 2) verdict=different ;; *) verdict=open ;; esac ; \
	  shown=$$verdict ; \
	  if [ $$verdict = equivalent ] ; then shown="$$PROOF_EQUAL" ; fi ; \
	  if [ $$verdict = different ] && [ -n "$$PROOF_FIRES" ] ; then \
	    shown="different at $$PROOF_FIRES" ; \
	    grep -q "summary: *failed assertion [^ ]*\.$$PROOF_FIRES at" proof.log || verdict=elsewhere ; \
	  fi ; \
	  if [ $$verdict = $$PROOF_EXPECT ] ; then \
	    echo "PASS mutant $$PROOF_KIND $*: $$shown, as expected, $$seconds s" ; \
	  else \
	    echo "FAIL mutant $$PROOF_KIND $*: $$verdict, expected $$PROOF_EXPECT$${PROOF_FIRES:+ at $$PROOF_FIRES}, $$seconds s" ; exit 1 ; \
	  fi

# ----------------------------------------------------------------------
# Input registers
# ----------------------------------------------------------------------

# The port budgets give the inside of a partition pin a third of the
# period, which holds only while every input but the clock, reset and
# scan controls goes straight to a register at its pin. The synthesized
# netlist is checked in functional mode, and INPUT_NETLIST may name
# another build's.
INPUT_NETLIST  ?= $(SYNTH_OUT)/$(TOP).v
INPUT_SELFTEST := $(BUILD)/input-registers-selftest
INPUT_FREE     := clk rst_n test_mode scan_en scan_in

# $(call input_check,NETLIST,LIBERTY)
input_check = python3 scripts/check_input_registers.py --netlist $(1) --top $(TOP) --liberty $(2) \
              --free $(INPUT_FREE) --constant test_mode=0 scan_en=0

.PHONY: check-input-registers check-input-registers-selftest
check-input-registers: $(INPUT_NETLIST)
	$(call input_check,$(INPUT_NETLIST),$(LEVEL_SLOW_LIB_FILES)) | tee $(BUILD)/input_registers.txt

# Three copies must fail: one in which ld_valid reaches its register
# through an AND with ld_kind[0], one in which ctl_line_active gates the
# smp_valid load enable of a sample register, as in release 1.2, and the
# netlist read without the standard cells' library, as unreadable.
check-input-registers-selftest: $(INPUT_NETLIST)
	rm -rf $(INPUT_SELFTEST)
	@mkdir -p $(INPUT_SELFTEST)
	awk '/^  sg13g2_dfrbpq_[0-9] \\control\.load_valid_q\$$/ { inside = 1 } \
	  inside && sub(/\.D\(ld_valid\)/, ".D(selftest_gated)") { inside = 0 ; planted++ } \
	  /^endmodule/ && planted == 1 { print "  wire selftest_gated;" ; \
	    print "  sg13g2_and2_1 selftest_gate (.X(selftest_gated), .A(ld_valid), .B(ld_kind[0]));" } \
	  { print }' $(INPUT_NETLIST) > $(INPUT_SELFTEST)/gated.v
	test $$(grep -c selftest_gated $(INPUT_SELFTEST)/gated.v) -eq 3
	! $(call input_check,$(INPUT_SELFTEST)/gated.v,$(LEVEL_SLOW_LIB_FILES)) | tee $(INPUT_SELFTEST)/gated.txt
	grep -q '^fault ld_valid reaches control\.load_valid_q.* through logic of 2 signals' $(INPUT_SELFTEST)/gated.txt
	grep -q '^FAIL input registers: .* (ld_valid, ld_kind)$$' $(INPUT_SELFTEST)/gated.txt

	awk '/^  sg13g2_dfrbpq_[0-9] \\channels\[1\]\.unit\.sample\[0\]\$$/ { inside = 1 } \
	  inside && match($$0, /\.D\([^)]*\)/) { load = substr($$0, RSTART + 3, RLENGTH - 4) ; \
	    sub(/\.D\([^)]*\)/, ".D(selftest_loaded)") ; inside = 0 ; planted++ } \
	  /^endmodule/ && planted == 1 { print "  wire selftest_loaded;" ; \
	    print "  sg13g2_mux2_1 selftest_load (.X(selftest_loaded), .A0(\\channels[1].unit.sample[0] ), .A1(" load "), .S(ctl_line_active));" } \
	  { print }' $(INPUT_NETLIST) > $(INPUT_SELFTEST)/gated_enable.v
	test $$(grep -c selftest_loaded $(INPUT_SELFTEST)/gated_enable.v) -eq 3
	! $(call input_check,$(INPUT_SELFTEST)/gated_enable.v,$(LEVEL_SLOW_LIB_FILES)) | tee $(INPUT_SELFTEST)/gated_enable.txt
	grep -q '^fault smp_valid reaches channels\[1\]\.unit\.sample\[0\].* through a load enable of 2 signals (ctl_line_active, smp_valid)$$' \
	  $(INPUT_SELFTEST)/gated_enable.txt
	grep -q '^FAIL input registers: 2 faults on 2 of [0-9]* inputs of $(TOP) (smp_valid, ctl_line_active)$$' \
	  $(INPUT_SELFTEST)/gated_enable.txt

	! $(call input_check,$(INPUT_NETLIST),$(filter-out %sg13g2_stdcell_slow_1p08V_125C.lib,$(LEVEL_SLOW_LIB_FILES))) \
	  | tee $(INPUT_SELFTEST)/no_cells.txt
	grep -q '^FAIL input registers: no library cell for sg13g2_' $(INPUT_SELFTEST)/no_cells.txt
	@echo "PASS input register self-test: the gated ld_valid, the gated smp_valid enable and the missing cell library failed"

# ----------------------------------------------------------------------
# Bank macro inputs
# ----------------------------------------------------------------------

# rst_n is asserted at any phase of clk, and its paths are false paths,
# so a register that it clears asynchronously, or one that samples it,
# could move a bank macro pin inside the macro's setup window. Every input
# of the four bank macros but their clocks is followed back, through logic
# in functional mode, to the clk registers and clock gates behind it and
# on through their data and gate enables. Each of them must have its
# asynchronous pins inactive or driven only by registers that change just
# after a clk edge. A first stage, which samples rst_n or the reset
# synchronizer, may drive only a second stage. The cone stops at the
# s_axi_aclk registers, whose crossings are checked elsewhere, and at
# these outputs, each for the reason given:
#   u_partition*/mbist_done*  falls at the assertion, but only partition_done samples it, and that reaches the
#                             macro pins only through bist_running, one edge later, which the bank reset clears
#   u_memory_banks.*/A_DOUT*  changes only after a clk edge, on a read that the checked pins requested
# The rules run with the top's libraries, so they call themselves with
# LEVEL=rxbf_top.
BANK_NETLIST  ?= $(ECO3_RESULTS)/6_final.v
BANK_RELEASED ?= $(ECO2_RESULTS)/6_final.v
BANK_MACRO    := RM_IHPSG13_1P_256x32_c2_bm_bist
BANK_BOUNDARY := u_partition*/mbist_done* u_memory_banks.*/A_DOUT*
BANK_SELFTEST := $(BUILD)/bank-inputs-selftest

# $(call bank_check,NETLIST,LIBERTY[,OPTIONS])
bank_check = python3 scripts/check_bank_inputs.py --netlist $(1) --top $(TOP) --liberty $(2) \
             --macro $(BANK_MACRO) --instances 'u_memory_banks.*' --count 4 --hold test_mode=0 --hold scan_en=0 \
             --clock clk --reset-port rst_n $(foreach pattern,$(BANK_BOUNDARY),--boundary '$(pattern)') $(3)

.PHONY: check-bank-inputs check-bank-inputs-selftest check-bank-inputs-level check-bank-inputs-selftest-level
check-bank-inputs check-bank-inputs-selftest:
	$(MAKE) --no-print-directory LEVEL=rxbf_top $@-level

check-bank-inputs-level: $(BANK_NETLIST)
	$(call bank_check,$(BANK_NETLIST),$(LEVEL_SLOW_LIB_FILES)) | tee $(BUILD)/bank_inputs.txt

# Four netlists must fail. Release 1.6's layout must show its core state
# register, a first stage, clearing the bank requests, and the sequencer's
# state cleared by the core release. A copy of BANK_NETLIST in which
# host_valid takes the cascade's core reset again must fail on host_valid
# alone. BANK_NETLIST must also fail when read without the SRAM's library,
# as unreadable, and with a boundary pattern that matches no output in the
# cone.
check-bank-inputs-selftest-level: $(BANK_RELEASED) $(BANK_NETLIST)
	rm -rf $(BANK_SELFTEST)
	@mkdir -p $(BANK_SELFTEST)
	! $(call bank_check,$(BANK_RELEASED),$(LEVEL_SLOW_LIB_FILES)) | tee $(BANK_SELFTEST)/released.txt
	grep -q '^fault first stage u_registers\.core_state[^ ]*, which samples core_release[^ ]*, drives [0-9]* pins in the cone ([1-9][0-9]* asynchronous, ' \
	  $(BANK_SELFTEST)/released.txt
	grep -q '^fault u_registers\.host_valid[^ ]*: RESET_B from first stage u_registers\.core_state[^ ]*$$' $(BANK_SELFTEST)/released.txt
	grep -q '^fault u_sequencer\.state\[[0-9]\][^ ]*: RESET_B from core_release[^ ]*, which rst_n clears at any phase$$' \
	  $(BANK_SELFTEST)/released.txt
	grep -q '^FAIL bank inputs: [0-9]* of [0-9]* bits on [0-9]* of [0-9]* pins of 4 $(BANK_MACRO) macros fail, [0-9]* faults$$' \
	  $(BANK_SELFTEST)/released.txt

	core=$$(awk '/^ *sg13g2_[a-z0-9_]+ \\u_cascade\.cas_out_valid\$$/ { inside = 1 } \
	  inside && match($$0, /\.RESET_B\([^)]*\)/) { print substr($$0, RSTART + 9, RLENGTH - 10) ; exit }' $(BANK_NETLIST)) ; \
	test -n "$$core" ; \
	awk -v core="$$core" '/^ *sg13g2_[a-z0-9_]+ \\u_registers\.host_valid\$$/ { inside = 1 } \
	  inside && sub(/\.RESET_B\([^)]*\)/, ".RESET_B(" core ")") { inside = 0 ; moved++ } \
	  inside && /\);/ { inside = 0 } \
	  { print } END { exit moved != 1 }' $(BANK_NETLIST) > $(BANK_SELFTEST)/moved.v
	! $(call bank_check,$(BANK_SELFTEST)/moved.v,$(LEVEL_SLOW_LIB_FILES)) | tee $(BANK_SELFTEST)/moved.txt
	grep -q '^fault u_registers\.host_valid[^ ]*: RESET_B from core_release[^ ]*, which rst_n clears at any phase$$' \
	  $(BANK_SELFTEST)/moved.txt
	! grep '^fault' $(BANK_SELFTEST)/moved.txt | grep -v '^fault u_registers\.host_valid[^ ]*: '

	! $(call bank_check,$(BANK_NETLIST),$(filter-out %$(BANK_MACRO)_slow_1p08V_125C.lib,$(LEVEL_SLOW_LIB_FILES))) \
	  | tee $(BANK_SELFTEST)/no_macro.txt
	grep -q '^FAIL bank inputs: no library cell for $(BANK_MACRO)$$' $(BANK_SELFTEST)/no_macro.txt

	! $(call bank_check,$(BANK_NETLIST),$(LEVEL_SLOW_LIB_FILES),--boundary 'u_partition*/psum_valid') \
	  | tee $(BANK_SELFTEST)/unmatched.txt
	grep -q '^fault --boundary u_partition\*/psum_valid matches no macro or block output in the cone$$' $(BANK_SELFTEST)/unmatched.txt
	! grep '^fault' $(BANK_SELFTEST)/unmatched.txt | grep -v '^fault --boundary '
	@echo "PASS bank input self-test: release 1.6's layout, the core reset on host_valid, the missing SRAM library" \
	  "and the unmatched boundary failed"

# ----------------------------------------------------------------------
# Clear timing
# ----------------------------------------------------------------------

# The registers that hold the bank macros' inputs clear from a register
# on clk through a reset tree, and sign-off leaves clear and preset arcs
# out of its timing. Every path from a clk edge through such an arc to a
# bank macro input must therefore be timed here, at each corner in its
# own session, against the macro's hold at that edge and its setup at
# the next. The rules run with the top's libraries, so they call
# themselves with LEVEL=rxbf_top.
CLEAR_RESULTS   ?= $(ECO3_RESULTS)
CLEAR_DIR       ?= build/clear-timing
CLEAR_CORNERS   := slow fast
CLEAR_SDC       ?= $(ECO3_SRC)/constraints/rxbf_top.func.sdc
CLEAR_SDC_EXTRA ?=
CLEAR_LIBS_slow  = $(LEVEL_SLOW_LIB_FILES)
CLEAR_LIBS_fast  = $(LEVEL_FAST_LIB_FILES)

# Each corner reads the layout's extraction with its capacitance scaled
# as the sign-off corners scale it.
# $(call clear_session,RESULTS,OUT,CORNER)
clear_session = python3 scripts/scale_spef.py $(1)/6_final.spef $(2)/$(3).spef $(C_FACTOR_$(3)) > $(2)/$(3).log 2>&1 && \
	CLEAR_CORNER=$(3) CLEAR_LIBS="$(CLEAR_LIBS_$(3))" CLEAR_ODB=$(1)/6_final.odb \
	CLEAR_SPEF=$(2)/$(3).spef CLEAR_SDC=$(CLEAR_SDC) CLEAR_SDC_EXTRA="$(CLEAR_SDC_EXTRA)" \
	CLEAR_MACRO=$(BANK_MACRO) CLEAR_MACRO_INSTANCES='u_memory_banks.*' CLEAR_MACRO_COUNT=4 \
	CLEAR_REPORT=$(2)/$(3).txt $(PNR_RUN) flow/common/clear_timing.tcl >> $(2)/$(3).log 2>&1

# $(call clear_verdict,REPORTS,OPTIONS)
clear_verdict = python3 scripts/check_clear_timing.py $(addprefix --corner ,$(CLEAR_CORNERS)) $(2) $(1)

# $(call clear_timing,RESULTS,OUT)
clear_timing = rm -rf $(2) && mkdir -p $(2) && failed= ; \
	$(foreach corner,$(CLEAR_CORNERS),$(call clear_session,$(1),$(2),$(corner)) || failed="$$failed --failed $(corner)" ; ) \
	$(call clear_verdict,$(foreach corner,$(CLEAR_CORNERS),$(2)/$(corner).txt),$$failed) | tee $(2)/check.txt

.PHONY: check-clear-timing check-clear-timing-selftest check-clear-timing-level check-clear-timing-selftest-level
check-clear-timing check-clear-timing-selftest:
	$(MAKE) --no-print-directory LEVEL=rxbf_top $@-level

check-clear-timing-level: $(ECO3_SOURCES)
	test -s $(CLEAR_RESULTS)/6_final.odb || { echo "FAIL clear timing: $(CLEAR_RESULTS)/6_final.odb is missing" ; exit 1 ; }
	$(call clear_timing,$(CLEAR_RESULTS),$(CLEAR_DIR)/check)

# Release 1.6's layout must fail on its setup into the BIST data of the
# fourth bank. Its reports must then fail cut short, with one line that
# can't be parsed, and without the fast corner.
CLEAR_RELEASED     ?= $(ECO2_RESULTS)
CLEAR_RELEASED_PIN := u_memory_banks\.memory\[3\]\.u_sram\.memory/A_BIST_DIN\[[0-9]*\]
CLEAR_SELFTEST     := $(CLEAR_DIR)/selftest

check-clear-timing-selftest-level: CLEAR_SDC = constraints/rxbf_top.func.sdc
check-clear-timing-selftest-level:
	test -s $(CLEAR_RELEASED)/6_final.odb || { echo "FAIL clear timing self-test: $(CLEAR_RELEASED)/6_final.odb is missing" ; exit 1 ; }
	! { $(call clear_timing,$(CLEAR_RELEASED),$(CLEAR_SELFTEST)/released) ; }
	grep -q '^FAIL clear timing: [0-9]* negative slacks, worst slow setup -[0-9.]* ns at $(CLEAR_RELEASED_PIN);' \
	  $(CLEAR_SELFTEST)/released/check.txt
	grep -q '^fault: slow setup $(CLEAR_RELEASED_PIN) slack -' $(CLEAR_SELFTEST)/released/check.txt

	@mkdir -p $(CLEAR_SELFTEST)/cut $(CLEAR_SELFTEST)/unparsed
	head -n -20 $(CLEAR_SELFTEST)/released/slow.txt > $(CLEAR_SELFTEST)/cut/slow.txt
	! $(call clear_verdict,$(CLEAR_SELFTEST)/cut/slow.txt $(CLEAR_SELFTEST)/released/fast.txt) \
	  | tee $(CLEAR_SELFTEST)/cut/check.txt
	grep -q '^FAIL clear timing: $(CLEAR_SELFTEST)/cut/slow.txt: is cut short' $(CLEAR_SELFTEST)/cut/check.txt

	awk '!changed && sub(/ slack /, " slack: ") { changed++ } { print } END { exit changed != 1 }' \
	  $(CLEAR_SELFTEST)/released/fast.txt > $(CLEAR_SELFTEST)/unparsed/fast.txt
	! $(call clear_verdict,$(CLEAR_SELFTEST)/released/slow.txt $(CLEAR_SELFTEST)/unparsed/fast.txt) \
	  | tee $(CLEAR_SELFTEST)/unparsed/check.txt
	grep -q "^FAIL clear timing: $(CLEAR_SELFTEST)/unparsed/fast.txt: line [0-9]* can't be parsed: .* slack: " \
	  $(CLEAR_SELFTEST)/unparsed/check.txt

	! $(call clear_verdict,$(CLEAR_SELFTEST)/released/slow.txt) | tee $(CLEAR_SELFTEST)/no_fast.txt
	grep -q '^FAIL clear timing: no report of corner fast;' $(CLEAR_SELFTEST)/no_fast.txt
	@echo "PASS clear timing self-test: release 1.6's setup, the cut report, the unparsed line and the missing corner failed"

# ----------------------------------------------------------------------
# Scan shift and four-state reset checks
# ----------------------------------------------------------------------

KIT_MODELS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS     := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_TIMEOUT  ?= 1800

# Netlists are copied before a check, because the flow may rewrite them.
# Each level's results folder is found from that of the level in use.
define copy_netlists
	@mkdir -p $(2)
	@for module in $(1) ; do \
	  netlist=$(subst /$(LEVEL)/,/$$module/,$(ECO_RESULTS)/)6_final.v ; \
	  if [ ! -s $$netlist ] ; then echo "FAIL: no routed netlist $$netlist" ; exit 1 ; fi ; \
	  cp $$netlist $(2)/$$module.v ; \
	done
endef

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

SCAN_DIR       = build/scan/$(LEVEL)
SCAN_MODULES   = $(TOP) $(LEVEL_HARDENED_BLOCKS)
SCAN_NETLISTS  = $(foreach module,$(SCAN_MODULES),$(SCAN_DIR)/netlist/$(module).v)
SCAN_BASE      =

# Chain 1 runs through the partition's own flops, chain 17 through the top's.
SCAN_BROKEN_CHAIN = $(if $(LEVEL_HARDENED_BLOCKS),17,1)

# $(call scan_shift_run,NETLISTS,LOG)
scan_shift_run = timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST_FLAGS) $(SIM_INCLUDE) $(SCAN_DIR) \
                 $(SIM_TOP) rxbf_scan_shift_tb $(SIM_MODELS) $(1) tb/rxbf_scan_shift_tb.sv 2>&1 | tee $(2)

.PHONY: scan-shift
# The chains traced from the netlists in SCAN_DIR, and a pattern shifted
# through each
define scan_shift_steps
	python3 scripts/scan_chains.py --top $(TOP) --netlist $(SCAN_NETLISTS) $(SCAN_BASE) \
	  --header $(SCAN_DIR)/scan_chains.svh --report $(SCAN_DIR)/chains.txt
	$(call scan_shift_run,$(SCAN_NETLISTS),$(SCAN_DIR)/shift.log)
	grep -q '^PASS scan shift' $(SCAN_DIR)/shift.log
endef

scan-shift:
	rm -rf $(SCAN_DIR)
	$(call copy_netlists,$(SCAN_MODULES),$(SCAN_DIR)/netlist)
	$(scan_shift_steps)

# Two scan data inputs of one chain are swapped in a copy of the netlist.
# The trace must find the flops that fell off the chain, and the shift,
# with the lengths of the good netlist, must miss bits on that chain.
.PHONY: scan-shift-selftest
scan-shift-selftest: scan-shift
	rm -rf $(SCAN_DIR)/selftest
	mkdir -p $(SCAN_DIR)/selftest
	python3 scripts/scan_chains.py --top $(TOP) --netlist $(SCAN_NETLISTS) \
	  --break-chain $(SCAN_BROKEN_CHAIN) --broken $(SCAN_DIR)/selftest/$(TOP).v
	! python3 scripts/scan_chains.py --top $(TOP) \
	  --netlist $(SCAN_DIR)/selftest/$(TOP).v $(filter-out %/$(TOP).v,$(SCAN_NETLISTS)) | tee $(SCAN_DIR)/selftest/chains.txt
	grep -q '^FAIL scan chains: .* on no chain' $(SCAN_DIR)/selftest/chains.txt
	! $(call scan_shift_run,$(SCAN_DIR)/selftest/$(TOP).v $(filter-out %/$(TOP).v,$(SCAN_NETLISTS)),$(SCAN_DIR)/selftest/shift.log)
	grep -q '^chain $(SCAN_BROKEN_CHAIN): after edge' $(SCAN_DIR)/selftest/shift.log
	grep -q 'FAIL scan shift: 1 of' $(SCAN_DIR)/selftest/shift.log
	@echo "PASS scan shift self-test: chain $(SCAN_BROKEN_CHAIN) broken and found"

# ----------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------

XCHECK_DIR     := build/xcheck
XCHECK_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# $(call x_check_run,FLAGS,INCLUDE DIR,FILES,LOG)
x_check_run = timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(1) $(SIM_INCLUDE) $(2) $(SIM_TOP) rxbf_reset_x_tb \
              $(SIM_MODELS) $(3) tb/rxbf_reset_x_tb.sv 2>&1 | tee $(4)

.PHONY: x-check x-check-rtl x-check-netlist
x-check: x-check-rtl x-check-netlist

x-check-rtl:
	@mkdir -p $(XCHECK_DIR)/rtl
	$(call x_check_run,,rtl,$(XCHECK_FILES),$(XCHECK_DIR)/rtl/reset.log)
	grep -q '^PASS reset check' $(XCHECK_DIR)/rtl/reset.log

x-check-netlist:
	rm -rf $(XCHECK_DIR)/netlist
	$(call copy_netlists,rxbf_top rxbf_partition,$(XCHECK_DIR)/netlist)
	$(call x_check_run,$(SIM_NETLIST_FLAGS),rtl,$(XCHECK_DIR)/netlist/rxbf_top.v $(XCHECK_DIR)/netlist/rxbf_partition.v,$(XCHECK_DIR)/netlist/reset.log)
	grep -q '^PASS reset check' $(XCHECK_DIR)/netlist/reset.log

# A copy of the RTL loses the reset of s_axi_bvalid, which must then be
# found unknown.
.PHONY: x-check-selftest
x-check-selftest:
	rm -rf $(XCHECK_DIR)/selftest
	mkdir -p $(XCHECK_DIR)/selftest/rtl
	cp rtl/*.v rtl/*.vh $(XCHECK_DIR)/selftest/rtl/
	sed -i '0,/^ *s_axi_bvalid *<= *1.b0;/{//d}' $(XCHECK_DIR)/selftest/rtl/rxbf_axi_slave.v
	! cmp -s rtl/rxbf_axi_slave.v $(XCHECK_DIR)/selftest/rtl/rxbf_axi_slave.v
	! $(call x_check_run,,$(XCHECK_DIR)/selftest/rtl,$(patsubst rtl/%,$(XCHECK_DIR)/selftest/rtl/%,$(XCHECK_FILES)),$(XCHECK_DIR)/selftest/reset.log)
	grep -q 's_axi_bvalid is unknown' $(XCHECK_DIR)/selftest/reset.log
	@echo "PASS reset check self-test: the unreset s_axi_bvalid was found"

# ----------------------------------------------------------------------
# Reset runs from a random start
# ----------------------------------------------------------------------

RESET_DIR    := build/resets
RESET_SEEDS  ?= 1 2 3
RESET_ORDERS := together axi_first core_first overlap

# $(call reset_run,RTL DIR,SEED,PLUSARGS,LOG)
reset_run = timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(call SIM_RANDOM_START,$(2),rxbf_top) \
            $(SIM_INCLUDE) $(1) $(SIM_INCLUDE) tb $(SIM_TOP) rxbf_top_tb $(SIM_MODELS) \
            $(patsubst rtl/%,$(1)/%,$(XCHECK_FILES)) tb/rxbf_top_tb.sv \
            +test=resets +random_start $(3) > $(4) 2>&1

# The simulator exits 0 after a failed bench check, so the log decides.
reset_passed = ( grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) )

.PHONY: reset-random reset-random-selftest
reset-random:
	rm -rf $(RESET_DIR)/runs
	@mkdir -p $(RESET_DIR)/runs
	failed=0 ; \
	for order in $(RESET_ORDERS) ; do \
	  for seed in $(RESET_SEEDS) ; do \
	    log=$(RESET_DIR)/runs/$$order-$$seed.log ; \
	    $(call reset_run,rtl,$$seed,+power_up=$$order,$$log) || true ; \
	    if $(call reset_passed,$$log) ; then \
	      echo "pass $$order seed $$seed" ; \
	    else \
	      echo "FAIL $$order seed $$seed: $$(grep -m1 -e 'BENCH FAIL' -e error $$log)" ; failed=1 ; \
	    fi ; \
	  done ; \
	done ; \
	test $$failed -eq 0
	@echo "PASS reset runs from a random start"

# Resets of one clk cycle must fail the ready check at the release, and
# a copy of the RTL in which the ERRORS register has lost its reset must
# fail from a random start at one seed at least.
reset-random-selftest:
	rm -rf $(RESET_DIR)/selftest
	mkdir -p $(RESET_DIR)/selftest/rtl
	$(call reset_run,rtl,1,+power_up=together +reset_cycles=1,$(RESET_DIR)/selftest/short.log) || true
	! $(call reset_passed,$(RESET_DIR)/selftest/short.log)
	grep -q 'BENCH FAIL AXI slave ready before the core left reset' $(RESET_DIR)/selftest/short.log
	cp rtl/*.v rtl/*.vh $(RESET_DIR)/selftest/rtl/
	sed -i "0,/^ *errors *<= 7'd0;/{//d}" $(RESET_DIR)/selftest/rtl/rxbf_registers.v
	! cmp -s rtl/rxbf_registers.v $(RESET_DIR)/selftest/rtl/rxbf_registers.v
	for seed in $(RESET_SEEDS) ; do \
	  $(call reset_run,$(RESET_DIR)/selftest/rtl,$$seed,+power_up=together,$(RESET_DIR)/selftest/lost-$$seed.log) || true ; \
	done
	grep -l 'BENCH FAIL read of 0x0014 gave' $(RESET_DIR)/selftest/lost-*.log
	@echo "PASS reset self-test: the short reset and the lost reset were found"

# ----------------------------------------------------------------------
# Test gate check of the extra bench
# ----------------------------------------------------------------------

# The top's extra bench adds a check-only file to the bench, which the
# sign-off command runs only in its mutants and coverage checks. These
# rules run it in the simulator on the RTL, and on a copy in which the
# test gate of one channel is held open, as survivor 25 of the top's draw
# holds it.
GATE_CHECK_DIR   := build/gate-checks
GATE_CHECK_TESTS := workload zones
GATE_CHECK_HELD  := rxbf_top_tb.dut.u_partition3.channels[0].unit

# $(call gate_check_run,RTL DIR,BENCH FILES,TEST,LOG)
gate_check_run = timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_INCLUDE) $(1) $(SIM_INCLUDE) tb \
                 $(SIM_TOP) rxbf_top_tb $(SIM_MODELS) $(patsubst rtl/%,$(1)/%,$(XCHECK_FILES)) \
                 $(2) +test=$(3) > $(4) 2>&1

GATE_CHECK_BENCH := tb/rxbf_top_tb.sv tb/rxbf_gate_checks.sv

.PHONY: gate-checks gate-checks-selftest
gate-checks:
	rm -rf $(GATE_CHECK_DIR)/rtl
	@mkdir -p $(GATE_CHECK_DIR)/rtl
	for test in $(GATE_CHECK_TESTS) ; do \
	  log=$(GATE_CHECK_DIR)/rtl/$$test.log ; \
	  $(call gate_check_run,rtl,$(GATE_CHECK_BENCH),$$test,$$log) || { echo "FAIL test=$$test: $$(grep -m1 -e 'gate check' -e 'BENCH FAIL' $$log)" ; exit 1 ; } ; \
	  $(call reset_passed,$$log) ; \
	done
	@echo "PASS test gate check on the RTL: $(GATE_CHECK_TESTS)"

# The bench alone must pass on the copy, and the bench with the check
# must fail on that channel's gate and no other.
gate-checks-selftest:
	rm -rf $(GATE_CHECK_DIR)/selftest
	mkdir -p $(GATE_CHECK_DIR)/selftest/rtl
	cp rtl/*.v rtl/*.vh $(GATE_CHECK_DIR)/selftest/rtl/
	sed -i -e 's/(test_enable),/(test_enable | held_open),/' \
	  -e '/^ *reg *test_enable;/a\    reg        held_open;\n    initial held_open = ($$sformatf("%m") == "$(GATE_CHECK_HELD)");' \
	  $(GATE_CHECK_DIR)/selftest/rtl/rxbf_channel.v
	test $$(grep -c held_open $(GATE_CHECK_DIR)/selftest/rtl/rxbf_channel.v) -eq 3
	$(call gate_check_run,$(GATE_CHECK_DIR)/selftest/rtl,tb/rxbf_top_tb.sv,zones,$(GATE_CHECK_DIR)/selftest/bench.log)
	$(call reset_passed,$(GATE_CHECK_DIR)/selftest/bench.log)
	! $(call gate_check_run,$(GATE_CHECK_DIR)/selftest/rtl,$(GATE_CHECK_BENCH),zones,$(GATE_CHECK_DIR)/selftest/held.log)
	grep -F -q 'gate check: test gate of $(GATE_CHECK_HELD) open' $(GATE_CHECK_DIR)/selftest/held.log
	test $$(grep -c 'gate check:' $(GATE_CHECK_DIR)/selftest/held.log) -eq 1
	@echo "PASS test gate check self-test: the held test gate passed the bench and failed the check"

# ----------------------------------------------------------------------
# Slot phase at line start
# ----------------------------------------------------------------------

# Seven copies of the partition play a bench case, six of them with one
# extra sample pulse ahead of each line, so that they start every line
# in each of the six slot phases. Their outputs must equal those of the
# copy that plays the case as it stands, in every cycle. The partition's
# benches start every line in the phase that the last pulses left.
PHASE_DIR      := build/phase
PHASE_CASES    ?= workload zones held
PARTITION_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rxbf_partition.json"))["files"]))')

# $(call phase_run,RTL DIR,CASE,LOG)
phase_run = timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_INCLUDE) $(1) $(SIM_TOP) rxbf_partition_phase_tb $(SIM_MODELS) \
            $(patsubst rtl/%,$(1)/%,$(PARTITION_RTL)) tb/rxbf_partition_phase_tb.sv \
            +case=tests/cases/partition_$(2).hex > $(3) 2>&1

.PHONY: phase-check phase-check-selftest
phase-check:
	rm -rf $(PHASE_DIR)/runs
	@mkdir -p $(PHASE_DIR)/runs
	for name in $(PHASE_CASES) ; do \
	  $(call phase_run,rtl,$$name,$(PHASE_DIR)/runs/$$name.log) || true ; \
	  grep -h -e '^PASS phase check' -e 'FAIL phase check' $(PHASE_DIR)/runs/$$name.log || echo "FAIL phase check: $$name gave no verdict" ; \
	done | tee $(PHASE_DIR)/runs/verdicts.txt
	test $$(grep -c '^PASS phase check' $(PHASE_DIR)/runs/verdicts.txt) -eq $(words $(PHASE_CASES))

# A copy of the RTL whose realign is ignored in slot cycle 2 must fail.
phase-check-selftest:
	rm -rf $(PHASE_DIR)/selftest
	mkdir -p $(PHASE_DIR)/selftest/rtl
	cp rtl/*.v rtl/*.vh $(PHASE_DIR)/selftest/rtl/
	sed -i 's/^    wire       realign = smp_valid_q & ~slot_active_q;/    wire       realign = smp_valid_q \& ~slot_active_q \& ~phase[2];/' \
	  $(PHASE_DIR)/selftest/rtl/rxbf_partition_control.v
	! cmp -s rtl/rxbf_partition_control.v $(PHASE_DIR)/selftest/rtl/rxbf_partition_control.v
	! $(call phase_run,$(PHASE_DIR)/selftest/rtl,workload,$(PHASE_DIR)/selftest/workload.log)
	grep -q 'FAIL phase check: .* mismatches over 4 line starts' $(PHASE_DIR)/selftest/workload.log
	@echo "PASS phase check self-test: a realign ignored in slot cycle 2 failed"

# ----------------------------------------------------------------------
# Partition bench cases
# ----------------------------------------------------------------------

# The partition's own bench plays cases that the reference model writes
# into tests/cases. The check regenerates them and compares, and its
# self-test must fail on a copy with one value changed.
CASES_SELFTEST := build/bench-cases-selftest

.PHONY: partition-cases partition-cases-check partition-cases-selftest
partition-cases:
	python3 model/partition_cases.py

partition-cases-check:
	python3 model/partition_cases.py --check

partition-cases-selftest:
	rm -rf $(CASES_SELFTEST)
	mkdir -p $(CASES_SELFTEST)
	cp tests/cases/partition_*.hex $(CASES_SELFTEST)/
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
	  lines[2] = lines[2][:-1] + ("1" if lines[2][-1] == "0" else "0"); \
	  open(sys.argv[1], "w").write("\n".join(lines))' $(CASES_SELFTEST)/partition_held.hex
	! python3 model/partition_cases.py --check $(CASES_SELFTEST) | tee $(CASES_SELFTEST)/check.txt
	grep -q '^FAIL .*partition_held.hex differs' $(CASES_SELFTEST)/check.txt
	@echo "PASS partition case self-test: a changed case failed the check"

# ----------------------------------------------------------------------
# Power at the three workloads
# ----------------------------------------------------------------------

# Each level's power is taken by the sign-off command on its final
# layout, once for each workload of the top's bench, and each partition
# copy from its own activity in that bench, through the copy's design
# file. The chip's standard-cell power is
# the top's own plus that of the four copies. The full-load runs also
# solve the static drop.
POWER_DIR       := build/power
POWER_WORKLOADS := workload idle half
POWER_COPIES    := u_partition0 u_partition1 u_partition2 u_partition3
# The top and the four copies of one workload run side by side.
POWER_COPY_CORES ?= 2
POWER_REPORTS    = --top $(1)/rxbf_top-WORKLOAD/report.json --partition $(1)/rxbf_partition-WORKLOAD-COPY/report.json

# Design files of the partition copies, from designs/rxbf_partition.json
.PHONY: partition-designs
partition-designs:
	python3 scripts/partition_designs.py

.PHONY: power-workloads power-ratios power-ratios-selftest power-table
# $(call power_top_run,CONFIGURATION,FOLDER): the top's power groups at
# $$workload in the background, with the drop at full load
power_top_run = checks=power ; [ $$workload != workload ] || checks=power,ir ; \
	signoff run signoff/$(1).toml --only $$checks -D workload=$$workload -j $(NUM_CORES) \
	  --out $(2)/rxbf_top-$$workload > $(2)/rxbf_top-$$workload.txt 2>&1 &

power-workloads: partition-designs
	@mkdir -p $(POWER_DIR)
	for workload in $(POWER_WORKLOADS) ; do \
	  $(call power_top_run,rxbf_top,$(POWER_DIR)) \
	  for copy in $(POWER_COPIES) ; do \
	    signoff run signoff/rxbf_partition.toml --only $$checks -D workload=$$workload \
	      -D design=rxbf_partition.$$copy \
	      -j $(POWER_COPY_CORES) --out $(POWER_DIR)/rxbf_partition-$$workload-$$copy \
	      > $(POWER_DIR)/rxbf_partition-$$workload-$$copy.txt 2>&1 & \
	  done ; \
	  wait ; \
	done
	tail -n 1 $(POWER_DIR)/rxbf_*.txt

power-ratios:
	python3 scripts/power_ratios.py $(call POWER_REPORTS,$(POWER_DIR)) | tee $(POWER_DIR)/ratios.txt

# The ratios must fail on two bad inputs: every idle power ten times
# over, and the half run of copy 1 in place of copy 0's.
POWER_SELFTEST := $(POWER_DIR)/selftest
power-ratios-selftest:
	rm -rf $(POWER_SELFTEST)
	for report in $(POWER_DIR)/rxbf_*/report.json ; do \
	  name=$$(basename $$(dirname $$report)) ; \
	  mkdir -p $(POWER_SELFTEST)/idle/$$name $(POWER_SELFTEST)/copy/$$name ; \
	  cp $$report $(POWER_SELFTEST)/copy/$$name/ ; \
	  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); f = r["figures"]; \
	    own = f["power_mw"] - f["macro_power_mw"] - f["pad_power_mw"]; \
	    f["power_mw"] += 9 * own if "-idle" in sys.argv[2] else 0; \
	    json.dump(r, open(sys.argv[2], "w"))' $$report $(POWER_SELFTEST)/idle/$$name/report.json ; \
	done
	! python3 scripts/power_ratios.py $(call POWER_REPORTS,$(POWER_SELFTEST)/idle) | tee $(POWER_SELFTEST)/idle.txt
	grep -q '^idle .* FAIL$$' $(POWER_SELFTEST)/idle.txt
	cp $(POWER_DIR)/rxbf_partition-half-u_partition1/report.json $(POWER_SELFTEST)/copy/rxbf_partition-half-u_partition0/
	! python3 scripts/power_ratios.py $(call POWER_REPORTS,$(POWER_SELFTEST)/copy) | tee $(POWER_SELFTEST)/copy.txt
	grep -q '^FAIL .*u_partition0.* did not read designs/rxbf_partition.u_partition0.json' $(POWER_SELFTEST)/copy.txt
	@echo "power ratio self-test: ten times the idle power and a wrong copy failed"

# Windows, power of every part and the root gates' activity, for the
# run record
power-table:
	python3 scripts/power_table.py $(call POWER_REPORTS,$(POWER_DIR)) | tee $(POWER_DIR)/power_table.rst

# ----------------------------------------------------------------------
# Static drop at 1.25 times full load
# ----------------------------------------------------------------------

# The drops of the full-load runs are scaled linearly and the two levels
# summed, against 2% of the supply per rail. The drop map of the top is
# drawn at the same scale.
IR_FACTOR  ?= 1.25
IR_PICTURE ?= doc/images/rxbf_top_ir.png
IR_REPORTS  = --top $(POWER_DIR)/rxbf_top-workload/report.json \
              --partition $(POWER_DIR)/rxbf_partition-workload-COPY/report.json

.PHONY: ir-drop ir-drop-selftest
ir-drop:
	python3 scripts/ir_drop.py --factor $(IR_FACTOR) $(IR_REPORTS) --picture $(IR_PICTURE) \
	  | tee $(POWER_DIR)/ir_drop.txt

# Ten times the factor must fail.
ir-drop-selftest:
	! python3 scripts/ir_drop.py --factor 12.5 $(IR_REPORTS) | tee $(POWER_DIR)/ir_drop_selftest.txt
	grep -q '^VDD .* FAIL$$' $(POWER_DIR)/ir_drop_selftest.txt
	@echo "IR drop self-test: ten times 1.25 times full load failed"

# ----------------------------------------------------------------------
# Power by unit and kind
# ----------------------------------------------------------------------

# Every sign-off power run under BUILD_ROOT is analysed again on its own
# layout, parasitics and activity, once as it ran, once with only the
# clock nets switching and once with each gate group held open, and the
# levels are then summed to the chip. A copy's clock port is also held
# at the clock of its root gate in the top, which gives that gate's
# saving inside the partition. The partition copies are analysed a
# second time on the placed partition with the same activity. The
# router's binary reads no database of this OpenROAD version, and its
# power engine gave the flops a third less than the sign-off run, so
# OpenROAD runs these analyses.
BUILD_ROOT            ?= build
BREAKDOWN_POWER_DIR    = $(BUILD_ROOT)/power
BREAKDOWN_PLACED_DEF   = $(BUILD_ROOT)/rxbf_partition/def/3_place.def
BREAKDOWN_DIR         := build/power_breakdown
BREAKDOWN_JOBS        ?= 4
BREAKDOWN_PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
BREAKDOWN_CELL_LIB    := $(BREAKDOWN_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BREAKDOWN_LEFS        := $(BREAKDOWN_PLATFORM)/lef/sg13g2_tech.lef $(BREAKDOWN_PLATFORM)/lef/sg13g2_stdcell.lef \
                         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
BREAKDOWN_PLACED       = --placed $(BREAKDOWN_PLACED_DEF) --lef $(BREAKDOWN_LEFS) --rc $(BREAKDOWN_PLATFORM)/setRC.tcl
BREAKDOWN_RUN         := openroad -no_init -no_splash -threads 1 -exit
breakdown_root         = --root-activity $(BREAKDOWN_POWER_DIR)/rxbf_top-$(1)/activity/activity.tcl
BREAKDOWN_LEVEL        = python3 scripts/power_breakdown.py level --cell-lib $(BREAKDOWN_CELL_LIB)

.PHONY: power-breakdown power-breakdown-selftest
power-breakdown:
	rm -rf $(BREAKDOWN_DIR)
	mkdir -p $(BREAKDOWN_DIR)/routed $(BREAKDOWN_DIR)/placed
	test -f $(BREAKDOWN_PLACED_DEF)
	{ ls -d $(BREAKDOWN_POWER_DIR)/rxbf_*-*/ | sed 's/^/routed /' ; \
	  ls -d $(BREAKDOWN_POWER_DIR)/rxbf_partition-*/ | sed 's/^/placed /' ; } \
	  | xargs -P $(BREAKDOWN_JOBS) -L 1 sh -c 'layout=$$0 ; name=$$(basename $$1) ; options= ; \
	      case $$layout-$$name in \
	        placed-*) options="$(BREAKDOWN_PLACED)" ;; \
	        routed-rxbf_partition-*) options="$(call breakdown_root,$$(echo $$name | cut -d- -f2))" ;; \
	      esac ; \
	      $(BREAKDOWN_LEVEL) $$1 --out $(BREAKDOWN_DIR)/$$layout/$$name --tool "$(BREAKDOWN_RUN)" $$options \
	        > $(BREAKDOWN_DIR)/$$layout/$$name.txt' \
	  || { grep -h '^FAIL' $(BREAKDOWN_DIR)/*/*.txt ; exit 1 ; }
	python3 scripts/power_breakdown.py chip $(BREAKDOWN_DIR)/routed | tee $(BREAKDOWN_DIR)/chip.rst
	python3 scripts/power_breakdown.py chip $(BREAKDOWN_DIR)/placed --routed $(BREAKDOWN_DIR)/routed \
	  | tee $(BREAKDOWN_DIR)/placed.rst

# The breakdown must fail on a sign-off table with a renamed column, on a
# register that matches no unit, on a gate that matches no gate group,
# on instance power that no longer adds up to the sign-off run, and on a
# placed layout that the activity does not reach. Each case reuses the
# power tables of one good run, so no analysis is repeated.
BREAKDOWN_SELFTEST     := $(BREAKDOWN_DIR)/selftest
BREAKDOWN_SELFTEST_RUN := rxbf_partition-workload-u_partition1
BREAKDOWN_SELFTEST_IN   = $(BREAKDOWN_POWER_DIR)/$(BREAKDOWN_SELFTEST_RUN)
breakdown_case = $(BREAKDOWN_LEVEL) $(BREAKDOWN_SELFTEST)/$(1) --out $(BREAKDOWN_SELFTEST)/$(1)/out --reuse $(2) \
                 > $(BREAKDOWN_SELFTEST)/$(1).txt

power-breakdown-selftest:
	test -f $(BREAKDOWN_DIR)/routed/$(BREAKDOWN_SELFTEST_RUN)/clock.txt
	test -f $(BREAKDOWN_DIR)/placed/$(BREAKDOWN_SELFTEST_RUN)/layout.v
	rm -rf $(BREAKDOWN_SELFTEST)
	for case in column register gate total placed ; do \
	  mkdir -p $(BREAKDOWN_SELFTEST)/$$case/power $(BREAKDOWN_SELFTEST)/$$case/layout $(BREAKDOWN_SELFTEST)/$$case/out ; \
	  ln -s $(abspath $(BREAKDOWN_SELFTEST_IN))/report.json $(BREAKDOWN_SELFTEST)/$$case/ ; \
	  cp $(BREAKDOWN_SELFTEST_IN)/power/instances.tsv $(BREAKDOWN_SELFTEST_IN)/power/macro*.lib $(BREAKDOWN_SELFTEST)/$$case/power/ ; \
	  cp $(BREAKDOWN_SELFTEST_IN)/layout/final.v $(BREAKDOWN_SELFTEST)/$$case/layout/ ; \
	  cp $(BREAKDOWN_DIR)/routed/$(BREAKDOWN_SELFTEST_RUN)/*.txt $(BREAKDOWN_SELFTEST)/$$case/out/ ; \
	done
	sed -i '1s/total_w/total_mw/' $(BREAKDOWN_SELFTEST)/column/power/instances.tsv
	! $(call breakdown_case,column)
	grep -q '^FAIL .*columns .*total_mw' $(BREAKDOWN_SELFTEST)/column.txt
	sed -i 's/\\control\.phase\[0\]/\\stray.phase[0]/' $(BREAKDOWN_SELFTEST)/register/layout/final.v
	! $(call breakdown_case,register)
	grep -q '^FAIL .*match no unit.*stray\.phase' $(BREAKDOWN_SELFTEST)/register.txt
	sed -i 's/\\control\.index_gate\.gate /\\control.stray_gate.gate /' $(BREAKDOWN_SELFTEST)/gate/layout/final.v
	! $(call breakdown_case,gate)
	grep -q '^FAIL .*match no gate group.*stray_gate' $(BREAKDOWN_SELFTEST)/gate.txt
	awk -F '\t' -v OFS='\t' '$$2 ~ /^RM_/ && !done { $$6 = 2 * $$6 ; done = 1 } { print }' \
	  $(BREAKDOWN_SELFTEST_IN)/power/instances.tsv > $(BREAKDOWN_SELFTEST)/total/power/instances.tsv
	! $(call breakdown_case,total)
	grep -q "^FAIL instances sum to .* the sign-off run's" $(BREAKDOWN_SELFTEST)/total.txt
	cp $(BREAKDOWN_DIR)/placed/$(BREAKDOWN_SELFTEST_RUN)/*.txt $(BREAKDOWN_DIR)/placed/$(BREAKDOWN_SELFTEST_RUN)/layout.v \
	  $(BREAKDOWN_SELFTEST)/placed/out/
	sed -i -E 's/^annotated [0-9]+ /annotated 1000 /' $(BREAKDOWN_SELFTEST)/placed/out/annotation.txt
	! $(call breakdown_case,placed,$(BREAKDOWN_PLACED))
	grep -q '^FAIL the activity reaches 1000 of .* pins of the placed layout' $(BREAKDOWN_SELFTEST)/placed.txt
	@echo "power breakdown self-test: a renamed column, a register of no unit, a gate of no group, a changed total" \
	  "and an unannotated placed layout failed"

# ----------------------------------------------------------------------
# Flat timing of both levels
# ----------------------------------------------------------------------

# The top and its partitions are timed together from their routed
# netlists and parasitics, one session per mode and corner. By default
# they come from the sign-off runs of both levels (their --out folders),
# and FLAT_FROM=flow takes the flow's last results instead.
FLAT_FROM              ?= signoff
FLAT_DIR               ?= build/flat
FLAT_MODES             ?= func shift
FLAT_CORNERS           ?= slow fast
FLAT_UNANNOTATED_LIMIT ?= 0
FLAT_STRAY_LIMIT       ?= 0
FLAT_TOP_OUT           ?= build/signoff/rxbf_top
FLAT_PARTITION_OUT     ?= build/signoff/rxbf_partition

# Partition views are left out, so that each instance links to its
# netlist.
FLAT_LIBS_slow := $(filter-out build/%,$(LEVEL_SLOW_LIB_FILES))
FLAT_LIBS_fast := $(filter-out build/%,$(LEVEL_FAST_LIB_FILES))
flat_corner     = $(patsubst sg13g2_stdcell_%.lib,%,$(filter sg13g2_stdcell_%.lib,$(notdir $(FLAT_LIBS_$(1)))))
flat_results    = build/$(1)/results/ihp-sg13g2/$(1)/$(call final_stage,$(1))

FLAT_NETLISTS          := $(FLAT_DIR)/netlist-$(FLAT_FROM)

ifeq ($(FLAT_FROM),signoff)
flat_netlist = $(FLAT_$(1)_OUT)/layout/final.v
flat_spef    = $(FLAT_$(1)_OUT)/parasitics/$(call flat_corner,$(2)).spef
else ifeq ($(FLAT_FROM),flow)
# The flow writes one extraction, which serves both corners. Its own
# netlists leave out the physical cells, among them the antenna diodes
# whose pins its parasitics hold, so the netlists are written again from
# the final databases with every cell.
flat_netlist = $(FLAT_NETLISTS)/$(FLAT_LEVEL_$(1)).v
flat_spef    = $(FLAT_$(1)_RESULTS)/6_final.spef
else
$(error FLAT_FROM must be signoff or flow)
endif
FLAT_SDC_DIR         ?= constraints
FLAT_LEVEL_TOP       := rxbf_top
FLAT_LEVEL_PARTITION := rxbf_partition
FLAT_TOP_RESULTS       ?= $(call flat_results,$(FLAT_LEVEL_TOP))
FLAT_PARTITION_RESULTS ?= $(call flat_results,$(FLAT_LEVEL_PARTITION))

FLAT_ENV = FLAT_RUN="$(PNR_RUN)" FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_PATHS_TO="$(FLAT_PATHS_TO)" \
           FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_STRAY_LIMIT=$(FLAT_STRAY_LIMIT) \
           FLAT_TOP_NETLIST=$(call flat_netlist,TOP) FLAT_PARTITION_NETLIST=$(call flat_netlist,PARTITION) \
           $(foreach mode,func shift,FLAT_SDC_$(mode)=$(FLAT_SDC_DIR)/rxbf_top.$(mode).sdc) \
           $(foreach corner,slow fast,FLAT_LIBS_$(corner)="$(FLAT_LIBS_$(corner))" \
             FLAT_TOP_SPEF_$(corner)=$(call flat_spef,TOP,$(corner)) \
             FLAT_PARTITION_SPEF_$(corner)=$(call flat_spef,PARTITION,$(corner)))

.PHONY: flat-timing flat-netlists
flat-netlists:
ifeq ($(FLAT_FROM),flow)
	rm -rf $(FLAT_NETLISTS)
	@mkdir -p $(FLAT_NETLISTS)
	NETLIST_ODB=$(FLAT_TOP_RESULTS)/6_final.odb NETLIST_OUT=$(call flat_netlist,TOP) \
	  $(PNR_RUN) flow/common/write_netlist.tcl > $(FLAT_NETLISTS)/$(FLAT_LEVEL_TOP).log 2>&1
	NETLIST_ODB=$(FLAT_PARTITION_RESULTS)/6_final.odb NETLIST_OUT=$(call flat_netlist,PARTITION) \
	  $(PNR_RUN) flow/common/write_netlist.tcl > $(FLAT_NETLISTS)/$(FLAT_LEVEL_PARTITION).log 2>&1
endif

flat-timing: flat-netlists
	rm -rf $(FLAT_DIR)/$(FLAT_FROM)
	$(FLAT_ENV) FLAT_OUT=$(FLAT_DIR)/$(FLAT_FROM) scripts/flat_timing.sh

# The check must fail on six bad inputs: the functional constraints at
# a 5 ns period, the top's parasitics with 400 nets taken out, the top's
# parasitics without the net of the cas_out_valid port, which no cell
# pin loads, missing partition parasitics, the top's netlist in place of
# the partition's, which leaves the partitions unlinked, and the
# partition's netlist without one input buffer, whose pin on a port net
# its parasitics still hold.
FLAT_SELFTEST := $(FLAT_DIR)/selftest
FLAT_SELFTEST_ENV = $(FLAT_ENV) FLAT_MODES=func FLAT_CORNERS=slow

.PHONY: flat-timing-selftest
flat-timing-selftest: flat-netlists
	rm -rf $(FLAT_SELFTEST)
	@mkdir -p $(FLAT_SELFTEST)
	sed -E -e 's/-period 6\.666 +-waveform \{0 3\.333\}/-period 5.0 -waveform {0 2.5}/' \
	  -e 's/-period 13\.332 +-waveform \{0 6\.666\}/-period 10.0 -waveform {0 5.0}/' \
	  constraints/rxbf_top.func.sdc > $(FLAT_SELFTEST)/short_period.sdc
	test $$(grep -c -e '-period 5.0 ' -e '-period 10.0 ' $(FLAT_SELFTEST)/short_period.sdc) -eq 2
	! $(FLAT_SELFTEST_ENV) FLAT_SDC_func=$(FLAT_SELFTEST)/short_period.sdc \
	  FLAT_OUT=$(FLAT_SELFTEST)/short_period scripts/flat_timing.sh
	grep '^FLAT func slow FAIL setup slack is negative' $(FLAT_SELFTEST)/short_period/func_slow.log
	awk '/^\*D_NET/ && ++nets <= 400 { skip = 1 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(call flat_spef,TOP,slow) > $(FLAT_SELFTEST)/cut_top.spef
	! $(FLAT_SELFTEST_ENV) FLAT_TOP_SPEF_slow=$(FLAT_SELFTEST)/cut_top.spef \
	  FLAT_OUT=$(FLAT_SELFTEST)/cut_top scripts/flat_timing.sh
	grep '^FLAT func slow FAIL [0-9]* drivers without full parasitics' $(FLAT_SELFTEST)/cut_top/func_slow.log
	awk '$$2 == "cas_out_valid" && /^\*[0-9]+ / { name = $$1 } \
	  /^\*D_NET/ && ($$2 == name || $$2 == "cas_out_valid") { skip = 1 ; cut++ } !skip { print } /^\*END/ { skip = 0 } \
	  END { exit cut != 1 }' $(call flat_spef,TOP,slow) > $(FLAT_SELFTEST)/no_port_net.spef
	! $(FLAT_SELFTEST_ENV) FLAT_TOP_SPEF_slow=$(FLAT_SELFTEST)/no_port_net.spef \
	  FLAT_OUT=$(FLAT_SELFTEST)/no_port_net scripts/flat_timing.sh
	grep '^FLAT func slow FAIL 1 drivers on nets to an output port without full parasitics' \
	  $(FLAT_SELFTEST)/no_port_net/func_slow.log
	grep '^FLAT func slow FAIL 1 drivers without full parasitics' $(FLAT_SELFTEST)/no_port_net/func_slow.log
	! $(FLAT_SELFTEST_ENV) FLAT_PARTITION_SPEF_slow=$(FLAT_SELFTEST)/missing.spef \
	  FLAT_OUT=$(FLAT_SELFTEST)/missing_spef scripts/flat_timing.sh
	grep '^FLAT func slow FAIL missing input' $(FLAT_SELFTEST)/missing_spef/func_slow.log
	! $(FLAT_SELFTEST_ENV) FLAT_PARTITION_NETLIST=$(call flat_netlist,TOP) \
	  FLAT_OUT=$(FLAT_SELFTEST)/unlinked scripts/flat_timing.sh
	grep '^FLAT func slow FAIL u_partition0 is not linked to its netlist' $(FLAT_SELFTEST)/unlinked/func_slow.log
	awk '!done && /^ *sg13g2_buf_[0-9]+ input[0-9]+ \(/ { skip = 1 ; done = 1 } !skip { print } skip && /\);/ { skip = 0 }' \
	  $(call flat_netlist,PARTITION) > $(FLAT_SELFTEST)/no_input_buffer.v
	test $$(( $$(grep -c ' input[0-9]* (' $(call flat_netlist,PARTITION)) - \
	  $$(grep -c ' input[0-9]* (' $(FLAT_SELFTEST)/no_input_buffer.v) )) -eq 1
	! $(FLAT_SELFTEST_ENV) FLAT_PARTITION_NETLIST=$(FLAT_SELFTEST)/no_input_buffer.v \
	  FLAT_OUT=$(FLAT_SELFTEST)/no_input_buffer scripts/flat_timing.sh | tee $(FLAT_SELFTEST)/no_input_buffer.txt
	grep -q '^FLAT func slow FAIL [0-9]* parasitic pins not in the netlist on nets through a partition pin' \
	  $(FLAT_SELFTEST)/no_input_buffer.txt
	@echo "flat timing self-test: every bad input failed"

# The ECO's own cases, on the changed top: an unused spare's tie whose
# net is cut from the parasitics, and a taken spare gate whose output net
# loses its load and its parasitics, which a rule by instance name let
# pass
FLAT_TIE_NET        := spare_04_buf_1_1_tied
FLAT_SPARE_NET      := eco1_n10
FLAT_SPARE_LOAD     := _08169_ (.B1

.PHONY: flat-timing-eco1-selftest
flat-timing-eco1-selftest: flat-netlists
	rm -rf $(FLAT_SELFTEST)
	@mkdir -p $(FLAT_SELFTEST)
	awk -v net=$(FLAT_TIE_NET) '$$2 == net && /^\*[0-9]+ / { name = $$1 } \
	  /^\*D_NET/ && ($$2 == name || $$2 == net) { skip = 1 ; cut++ } !skip { print } /^\*END/ { skip = 0 } \
	  END { exit cut != 1 }' $(call flat_spef,TOP,slow) > $(FLAT_SELFTEST)/no_tie_net.spef
	! $(FLAT_SELFTEST_ENV) FLAT_TOP_SPEF_slow=$(FLAT_SELFTEST)/no_tie_net.spef \
	  FLAT_OUT=$(FLAT_SELFTEST)/no_tie_net scripts/flat_timing.sh
	grep '^FLAT func slow FAIL 1 drivers without full parasitics' $(FLAT_SELFTEST)/no_tie_net/func_slow.log
	awk -v net=$(FLAT_SPARE_NET) '$$2 == net && /^\*[0-9]+ / { name = $$1 } \
	  /^\*D_NET/ && ($$2 == name || $$2 == net) { skip = 1 ; cut++ } !skip { print } /^\*END/ { skip = 0 } \
	  END { exit cut != 1 }' $(call flat_spef,TOP,slow) > $(FLAT_SELFTEST)/unloaded_spare.spef
	sed 's/^ sg13g2_o21ai_1 $(FLAT_SPARE_LOAD)($(FLAT_SPARE_NET)),$$/ sg13g2_o21ai_1 $(FLAT_SPARE_LOAD)(),/' \
	  $(call flat_netlist,TOP) > $(FLAT_SELFTEST)/unloaded_spare.v
	test $$(diff $(call flat_netlist,TOP) $(FLAT_SELFTEST)/unloaded_spare.v | grep -c '^>') -eq 1
	! $(FLAT_SELFTEST_ENV) FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/unloaded_spare.v \
	  FLAT_TOP_SPEF_slow=$(FLAT_SELFTEST)/unloaded_spare.spef \
	  FLAT_OUT=$(FLAT_SELFTEST)/unloaded_spare scripts/flat_timing.sh
	grep '^FLAT func slow FAIL 1 drivers without full parasitics' $(FLAT_SELFTEST)/unloaded_spare/func_slow.log
	@echo "flat timing self-test of the ECO: the tie net without parasitics and the unloaded spare failed"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The views of every level come from its final database as it stands,
# so no stage of the flow is started here. A level's LEF and timing
# views are those of the abstract rule where it has run, which for the
# partition are the views that the top was built with. The top has no
# level above it, so its views are written here in the same way.
HANDOFF_DIR       := build/handoff
HANDOFF_WORK_DIR  := build/handoff-work
# A level's views go under its name, and the ECO's under its own, from
# the final database of its stage.
HANDOFF_NAME      ?= $(LEVEL)
HANDOFF_FROM      ?= $(call final_stage,$(LEVEL))
HANDOFF_WORK       = $(HANDOFF_WORK_DIR)/$(HANDOFF_NAME)
HANDOFF_MODES     := func shift
HANDOFF_VIEWS     := $(if $(wildcard $(ABSTRACT)/$(TOP).lef),$(ABSTRACT),$(HANDOFF_WORK)/abstract)

# The flow extracts with the platform's one set of RC rules, which the
# timing views also use and which the sign-off command's own extraction
# follows within 4% of the wire capacitance. That SPEF is handed off as
# the typical corner, beside the slow and fast SPEF of the level's last
# whole sign-off run, at which it was timed.
HANDOFF_RC_CORNERS       := typical
HANDOFF_RC_RULES_typical  = $(LEVEL_PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RC_RULES          = $(foreach corner,$(HANDOFF_RC_CORNERS),$(HANDOFF_RC_RULES_$(corner)))
HANDOFF_SIGNOFF_DIR      ?= build/signoff

# Power runs whose activity is handed off, by their folders in POWER_DIR
HANDOFF_POWER_RUNS ?= $(foreach workload,$(POWER_WORKLOADS),rxbf_top-$(workload) \
                        $(foreach copy,$(POWER_COPIES),rxbf_partition-$(workload)-$(copy)))

# ECO 3's constraints are its patched copy.
HANDOFF_SDC_DIR ?= constraints

HANDOFF_TIMER_RUN    := sta -no_init -no_splash -exit
HANDOFF_OPENROAD_RUN := openroad -no_init -no_splash -exit

HANDOFF_ENV = HANDOFF_LEVEL=$(TOP) HANDOFF_OUT=$(HANDOFF_DIR)/$(HANDOFF_NAME) HANDOFF_WORK=$(HANDOFF_WORK) \
              HANDOFF_RESULTS=$(call stage_dir,$(HANDOFF_FROM)) HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_LIBS="$(LEVEL_SLOW_LIB_FILES)" \
              HANDOFF_SDCS="$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(BASE_LEVEL).$(mode).sdc)" \
              HANDOFF_RC_CORNERS="$(HANDOFF_RC_CORNERS)" HANDOFF_RC_RULES="$(HANDOFF_RC_RULES)" \
              HANDOFF_SIGNOFF_OUT=$(HANDOFF_SIGNOFF_DIR)/$(HANDOFF_NAME) \
              HANDOFF_POWER_DIR=$(POWER_DIR) HANDOFF_POWER_RUNS="$(filter $(LEVEL)-%,$(HANDOFF_POWER_RUNS))" \
              HANDOFF_TECH_LEF=$(LEVEL_TECH_LEF) HANDOFF_PNR_RUN="$(PNR_RUN)" \
              HANDOFF_TIMER_RUN="$(HANDOFF_TIMER_RUN)" HANDOFF_OPENROAD_RUN="$(HANDOFF_OPENROAD_RUN)"

.PHONY: handoff handoff-level handoff-selftest
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK_DIR)
	for level in $(LEVELS) ; do $(MAKE) --no-print-directory LEVEL=$$level handoff-level ; done
	$(MAKE) --no-print-directory LEVEL=rxbf_top handoff-level HANDOFF_NAME=$(ECO1) HANDOFF_FROM=eco1 \
	  POWER_DIR=$(ECO1_POWER_DIR)
	$(call eco1_table_check,$(ECO1_PATCH)/patch.tsv)
	@mkdir -p $(HANDOFF_DIR)/$(ECO1)/patch
	cp $(ECO1_PATCH)/patch.tsv $(HANDOFF_DIR)/$(ECO1)/patch/$(ECO1).patch.tsv
	$(MAKE) --no-print-directory LEVEL=rxbf_top handoff-level HANDOFF_NAME=$(ECO2) HANDOFF_FROM=eco2 \
	  POWER_DIR=$(ECO2_POWER_DIR)
	diff $(ECO2_TABLE) $(ECO2_PATCH)/patch.tsv
	@mkdir -p $(HANDOFF_DIR)/$(ECO2)/patch
	cp $(ECO2_PATCH)/patch.tsv $(HANDOFF_DIR)/$(ECO2)/patch/$(ECO2).patch.tsv
	$(MAKE) --no-print-directory LEVEL=rxbf_top handoff-level HANDOFF_NAME=$(ECO3) HANDOFF_FROM=eco3 \
	  POWER_DIR=$(ECO3_POWER_DIR) HANDOFF_SDC_DIR=$(ECO3_SRC)/constraints
	diff $(ECO3_TABLE) $(ECO3_PATCH)/patch.tsv
	@mkdir -p $(HANDOFF_DIR)/$(ECO3)/patch
	cp $(ECO3_PATCH)/patch.tsv $(HANDOFF_DIR)/$(ECO3)/patch/$(ECO3).patch.tsv
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVELS="$(LEVELS) $(ECO1) $(ECO2) $(ECO3)" scripts/handoff.sh manifest

# Outline B's views and manifest, in a folder of their own. It has no
# power runs, so no activity is handed off with it.
.PHONY: handoff-outline-b
handoff-outline-b:
	rm -rf build/handoff-b build/handoff-b-work
	for level in $(OUTLINE_B) ; do \
	  $(MAKE) --no-print-directory LEVEL=$$level handoff-level HANDOFF_DIR=build/handoff-b \
	    HANDOFF_WORK_DIR=build/handoff-b-work HANDOFF_POWER_RUNS= ; \
	done
	HANDOFF_DIR=build/handoff-b HANDOFF_LEVELS="$(OUTLINE_B)" scripts/handoff.sh manifest

# The abstract rule's own recipe writes the top's views, from the final
# database and into the work folder of the hand-off.
handoff-level: ABSTRACT      = $(HANDOFF_WORK)/abstract
handoff-level: ABSTRACT_SDC  = $(HANDOFF_WORK)/abstract/$(TOP).views.sdc
handoff-level: ABSTRACT_FROM = $(HANDOFF_FROM)
handoff-level:
	rm -rf $(HANDOFF_DIR)/$(HANDOFF_NAME) $(HANDOFF_WORK)
	$(HANDOFF_ENV) scripts/handoff.sh inputs
ifneq ($(HANDOFF_VIEWS),$(ABSTRACT))
	@mkdir -p $(HANDOFF_WORK)/abstract
	grep -v '^ *set_driving_cell' $(LEVEL_SDC_FILE) > $(ABSTRACT_SDC)
	$(call abstract_corner,slow,$(LEVEL_SLOW_LIB_FILES))
	$(call abstract_corner,typ,$(LEVEL_TYP_LIB_FILES))
	$(call abstract_corner,fast,$(LEVEL_FAST_LIB_FILES))
endif
	$(HANDOFF_ENV) scripts/handoff.sh level

# The read-back must pass on the partition's views as handed off and
# fail on three copies: the LEF cut to half its lines, the slow Liberty
# cut likewise, and the LEF without its clk pin.
HANDOFF_SELFTEST    := build/handoff-selftest
HANDOFF_SELFTEST_IN := $(HANDOFF_DIR)/rxbf_partition
HANDOFF_SELFTEST_LEF = $(HANDOFF_SELFTEST_IN)/lef/rxbf_partition.lef
HANDOFF_SELFTEST_LIB = $(HANDOFF_SELFTEST_IN)/lib/rxbf_partition_slow.lib
half_lines           = head -n $$(( $$(wc -l < $(1)) / 2 )) $(1) > $(2)

# $(call handoff_readback,CASE,LEF,SLOW LIBERTY)
handoff_readback = HANDOFF_LEVEL=rxbf_partition HANDOFF_WORK=$(HANDOFF_SELFTEST)/$(1) HANDOFF_TECH_LEF=$(LEVEL_TECH_LEF) \
                   HANDOFF_PNR_RUN="$(PNR_RUN)" HANDOFF_TIMER_RUN="$(HANDOFF_TIMER_RUN)" \
                   HANDOFF_OPENROAD_RUN="$(HANDOFF_OPENROAD_RUN)" scripts/handoff.sh readback $(2) \
                   $(HANDOFF_WORK_DIR)/rxbf_partition/ports.txt $(3) \
                   $(HANDOFF_SELFTEST_IN)/lib/rxbf_partition_typ.lib $(HANDOFF_SELFTEST_IN)/lib/rxbf_partition_fast.lib \
                   | tee $(HANDOFF_SELFTEST)/$(1).txt

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	$(call handoff_readback,intact,$(HANDOFF_SELFTEST_LEF),$(HANDOFF_SELFTEST_LIB))

	$(call half_lines,$(HANDOFF_SELFTEST_LEF),$(HANDOFF_SELFTEST)/cut.lef)
	! $(call handoff_readback,cut_lef,$(HANDOFF_SELFTEST)/cut.lef,$(HANDOFF_SELFTEST_LIB))
	test $$(grep -c '^READBACK rxbf_partition .* FAIL' $(HANDOFF_SELFTEST)/cut_lef.txt) -eq 6
	grep -q '^READBACK FAIL LEF .*/cut.lef not read' $(HANDOFF_SELFTEST)/cut_lef/readback_openroad_slow.log

	$(call half_lines,$(HANDOFF_SELFTEST_LIB),$(HANDOFF_SELFTEST)/cut.lib)
	! $(call handoff_readback,cut_lib,$(HANDOFF_SELFTEST_LEF),$(HANDOFF_SELFTEST)/cut.lib)
	test $$(grep -c '^READBACK rxbf_partition slow .* FAIL' $(HANDOFF_SELFTEST)/cut_lib.txt) -eq 3
	grep -q '^READBACK FAIL Liberty .*/cut.lib not read' $(HANDOFF_SELFTEST)/cut_lib/readback_timer_slow.log

	awk '/^  PIN clk$$/ { skip = 1 } !skip { print } /^  END clk$$/ { skip = 0 }' \
	  $(HANDOFF_SELFTEST_LEF) > $(HANDOFF_SELFTEST)/no_clk.lef
	! $(call handoff_readback,no_clk,$(HANDOFF_SELFTEST)/no_clk.lef,$(HANDOFF_SELFTEST_LIB))
	test $$(grep -c '^READBACK rxbf_partition .* FAIL' $(HANDOFF_SELFTEST)/no_clk.txt) -eq 6
	grep -q '^READBACK FAIL LEF pins differ .* 1 missing (clk)' $(HANDOFF_SELFTEST)/no_clk/readback_layout_slow.log
	@echo "PASS hand-off self-test: the cut LEF, the cut Liberty and the LEF without clk failed"

# ----------------------------------------------------------------------
# ECO 1 at the top
# ----------------------------------------------------------------------

# The change is made in metal alone on the top's final layout, which the
# locked sources rebuild as release 1.3 built it, with the TopMetal2 mend
# of release 1.8 (the tm2 stage). Its RTL and bench are
# patched copies, written under the ECO's own build folder.
ECO1          := rxbf_top_eco1
ECO1_BUILD    := build/$(ECO1)
ECO1_SRC      := $(ECO1_BUILD)/src
ECO1_PATCHES  := $(wildcard eco/*.patch)
ECO1_SOURCES  := $(ECO1_SRC)/stamp

# The start DEF and the held layers are read from the [frozen] table of
# the ECO's sign-off configuration, so that the patch finder, the layout
# script and the frozen check share them.
ECO1_CONFIG   := signoff/$(ECO1).toml
# $(call eco_frozen,CONFIG,KEY)
eco_frozen     = $(shell python3 -c 'import sys, tomllib ; value = tomllib.load(open(sys.argv[1], "rb"))["frozen"][sys.argv[2]] ; \
                   print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))
ECO1_START    := $(call eco_frozen,$(ECO1_CONFIG),start)
ECO1_HELD     := $(call eco_frozen,$(ECO1_CONFIG),layers)
eco1_held      = $(if $(and $(ECO1_START),$(ECO1_HELD)),,$(error $(ECO1_CONFIG) gives no [frozen] start or layers))

$(ECO1_SOURCES): $(ECO1_PATCHES) $(wildcard rtl/*) $(wildcard tb/*) eco/$(ECO1).json scripts/eco_design.py
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES) ; do patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch ; done
	! grep -rl '^<<<<<<<\|\.rej$$' $(ECO1_SRC)
	python3 scripts/eco_design.py --check
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)

# Outline B synthesizes the patched copy.
$(ECO1_SRC)/rtl/%.v: $(ECO1_SOURCES)
	test -f $@

# The patched RTL is synthesized as the top's is, with the same settings
# and partition views. Its netlist is the reference of the equivalence
# checks and the source of the patch's logic. The rules below read the
# top's flow variables, so they run with LEVEL=rxbf_top.
ECO1_SYNTH    := $(ECO1_BUILD)/synth
ECO1_FILES    := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(LEVEL_VERILOG_FILES))

eco1_level = $(if $(filter rxbf_top,$(LEVEL)),,$(error ECO 1 rules run with LEVEL=rxbf_top))

$(ECO1_SYNTH)/rxbf_top.v: $(ECO1_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk | block-views
	$(eco1_level)
	@mkdir -p $(ECO1_SYNTH)
	$(call synth_env,$(ECO1_SYNTH),$(ECO1_FILES),$(ECO1_SRC)/rtl) \
	$(SYNTH_RUN) > $(ECO1_SYNTH)/synth.log 2>&1

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/rxbf_top.v

# ----------------------------------------------------------------------
# ECO 1 base
# ----------------------------------------------------------------------

# The ECO fits the masks of release 1.8's top, release 1.3's with the
# TopMetal2 mend, only while the rebuilt start is that top, whose DEF has
# the committed SHA-256. The frozen check
# compares the ECO with the rebuilt start alone, so a drift of the
# rebuild would pass there unseen.
ECO1_BASE_SUM    := eco/$(ECO1).base.sha256
ECO1_BASE_SHA256 := $(shell awk '!/^\#/ && NF { print $$1 }' $(ECO1_BASE_SUM) 2>/dev/null)

# $(call eco1_base_check,DEF)
eco1_base_check = ( test -s $(1) || { echo "FAIL ECO 1 base: $(1) is missing" ; exit 1 ; } ; \
	sum=$$(sha256sum < $(1) | cut -c1-64) ; \
	if [ -n "$(ECO1_BASE_SHA256)" ] && [ "$$sum" = "$(ECO1_BASE_SHA256)" ] ; then \
	  echo "PASS ECO 1 base: $(1) has the SHA-256 of release 1.8's top" ; \
	else \
	  echo "FAIL ECO 1 base: $(1) has SHA-256 $$sum, $(ECO1_BASE_SUM) gives $(or $(ECO1_BASE_SHA256),none)" ; exit 1 ; \
	fi )

.PHONY: eco1-base-check eco1-base-check-level
eco1-base-check:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco1-base-check-level

eco1-base-check-level: $(STAGE_RESULT_tm2)
	$(eco1_level)
	$(eco1_held)
	test ! $(TM2_RESULTS)/6_final.odb -nt $(ECO1_START) || { echo "FAIL ECO 1 base: $(ECO1_START) is older than its database" ; exit 1 ; }
	$(call eco1_base_check,$(ECO1_START))

# ----------------------------------------------------------------------
# ECO 1 patch
# ----------------------------------------------------------------------

# The patch is found by comparing the layout's netlist with the patched
# RTL's, and mapped onto the top's spare cells. Nets routed or with a via
# on the held layers are read only where no other net carries the same
# function.
ECO1_PATCH        := $(ECO1_BUILD)/patch
ECO1_TOP_LAYER    := Metal4
ECO1_SOLVER       ?= z3
ECO1_MAX_FANOUT   := 8

# $(call eco1_patch_run,LAYOUT NETLIST,NEW NETLIST,TABLE[,DEF])
eco1_patch_run = python3 scripts/eco_patch.py --layout $(1) --def $(or $(4),$(ECO1_START)) --new $(2) \
                 --lib $(LEVEL_SLOW_LIB_FILES) --lef $(LEVEL_TECH_LEF) --hold scan_en=0 --keep-layers $(ECO1_HELD) \
                 --max-fanout $(ECO1_MAX_FANOUT) --solver $(ECO1_SOLVER) --out $(3)

# The released gate-to-spare mapping is committed. A rebuilt table that
# differs stops the build and is left beside it as patch.tsv.new, to be
# copied over the committed one where the change is meant.
ECO1_TABLE        := eco/$(ECO1).patch.tsv

# $(call eco1_table_check,TABLE)
eco1_table_check = ( diff $(ECO1_TABLE) $(1) || { echo "FAIL ECO 1 patch: $(1) differs from $(ECO1_TABLE)" ; exit 1 ; } ; \
	echo "PASS ECO 1 patch: $(1) equals $(ECO1_TABLE)" )

$(ECO1_PATCH)/patch.tsv: $(ECO1_SYNTH)/rxbf_top.v $(STAGE_RESULT_tm2) scripts/eco_patch.py $(ECO1_TABLE) \
                         $(ECO1_CONFIG) | eco1-base-check-level
	$(eco1_level)
	$(eco1_held)
	@mkdir -p $(ECO1_PATCH)
	NETLIST_ODB=$(TM2_RESULTS)/6_final.odb NETLIST_OUT=$(ECO1_PATCH)/layout.v $(PNR_RUN) \
	  flow/common/write_netlist.tcl > $(ECO1_PATCH)/layout.log 2>&1
	$(call eco1_patch_run,$(ECO1_PATCH)/layout.v,$(ECO1_SYNTH)/rxbf_top.v,$@.new) | tee $(ECO1_PATCH)/patch.log
	$(call eco1_table_check,$@.new)
	mv $@.new $@

# The change is routed on Metal4 and below, and the flow's final report
# and GDS merge run on it as a variant of their own.
ECO1_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(CURDIR)/$(ECO1_BUILD) \
                 OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) FLOW_SCAN_CONTROLS_FREE=1

# The layout script fails on a check report that the router did not
# write, and the reports are read here once more, after stale ones are
# removed before the run.
# $(call eco_route_check,ECO NAME,OUT FOLDER)
eco_route_check = ( for report in drc check ; do \
	  test -f $(2)/$$report.rpt || { echo "FAIL $(1) route: $(2)/$$report.rpt is missing" ; exit 1 ; } ; \
	  test ! -s $(2)/$$report.rpt || { echo "FAIL $(1) route: $(2)/$$report.rpt lists violations" ; exit 1 ; } ; \
	done ; echo "PASS $(1) route: no violation in $(2)/drc.rpt and $(2)/check.rpt" )

# Both ECOs run the same spare layout script, each from its own start,
# table, top layer and held layers.
# $(call eco_layout_run,START ODB,TABLE,OUT FOLDER,TOP LAYER,HELD LAYERS)
eco_layout_run = SPARE_ECO_ODB=$(1) SPARE_ECO_TABLE=$(2) \
	SPARE_ECO_TOP_LAYER=$(4) SPARE_ECO_HELD_LAYERS="$(5)" \
	SPARE_ECO_DIODE_CELL=sg13g2_antennanp SPARE_ECO_MAX_FANOUT=$(ECO1_MAX_FANOUT) \
	SPARE_ECO_FASTROUTE_TCL=$(LEVEL_FASTROUTE_TCL) SPARE_ECO_OUT=$(3) \
	MIN_ROUTING_LAYER=$(LEVEL_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(LEVEL_MAX_ROUTING_LAYER) \
	$(PNR_RUN) flow/common/spare_eco.tcl > $(3)/spare_eco.log 2>&1

# $(call eco1_layout_run,TABLE,OUT FOLDER)
eco1_layout_run = $(call eco_layout_run,$(TM2_RESULTS)/6_final.odb,$(1),$(2),$(ECO1_TOP_LAYER),$(ECO1_HELD))

$(ECO1_RESULTS)/6_final.gds: $(ECO1_PATCH)/patch.tsv flow/common/spare_eco.tcl $(LEVEL_FASTROUTE_TCL) \
                             $(ECO1_CONFIG) | eco1-base-check-level
	$(eco1_level)
	$(eco1_held)
	@mkdir -p $(ECO1_RESULTS) $(ECO1_BUILD)/route
	rm -f $(ECO1_BUILD)/route/*.rpt
	$(call eco1_layout_run,$(ECO1_PATCH)/patch.tsv,$(ECO1_BUILD)/route) || { tail -5 $(ECO1_BUILD)/route/spare_eco.log ; exit 1 ; }
	$(call eco_route_check,ECO 1,$(ECO1_BUILD)/route)
	grep -E '^\[INFO FLW-09(67|68)\]' $(ECO1_BUILD)/route/spare_eco.log | tee $(ECO1_BUILD)/route/summary.txt
	cp $(ECO1_BUILD)/route/6_1_fill.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(TM2_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO1_ORFS) do-6_report
	$(ECO1_ORFS) do-gds
	@mkdir -p $(ECO1_BUILD)/def
	DEF_ODB=$(ECO1_RESULTS)/6_final.odb DEF_OUT=$(ECO1_BUILD)/def/8_eco1.def $(PNR_RUN) flow/common/write_def.tcl \
	  > $(ECO1_BUILD)/def/8_eco1.log 2>&1

.PHONY: eco1 eco1-layout
eco1-layout: eco1-base-check-level $(ECO1_RESULTS)/6_final.gds

eco1:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco1-layout

# ----------------------------------------------------------------------
# Own checks of the ECO
# ----------------------------------------------------------------------

# The patch finder must fail where the new netlist changes nothing (the
# release's own synthesized netlist) and where the layout has no spare
# gates left (their prefix renamed).
ECO1_PATCH_SELFTEST := $(ECO1_BUILD)/patch-selftest

.PHONY: eco1-patch-selftest eco1-patch-selftest-level
eco1-patch-selftest:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco1-patch-selftest-level

eco1-patch-selftest-level: $(ECO1_PATCH)/patch.tsv
	rm -rf $(ECO1_PATCH_SELFTEST)
	@mkdir -p $(ECO1_PATCH_SELFTEST)
	! $(call eco1_patch_run,$(ECO1_PATCH)/layout.v,$(SYNTH_OUT)/$(TOP).v,$(ECO1_PATCH_SELFTEST)/patch.tsv) \
	  > $(ECO1_PATCH_SELFTEST)/unchanged.txt
	grep -q '^FAIL eco patch: the new netlist changes nothing' $(ECO1_PATCH_SELFTEST)/unchanged.txt
	sed -E 's/\<spare_([0-9]+)_(nand2|nor2|inv|buf|mux2|xor2)_/kept_\1_\2_/g' $(ECO1_PATCH)/layout.v \
	  > $(ECO1_PATCH_SELFTEST)/no_spares.v
	! $(call eco1_patch_run,$(ECO1_PATCH_SELFTEST)/no_spares.v,$(ECO1_SYNTH)/$(TOP).v,$(ECO1_PATCH_SELFTEST)/patch.tsv) \
	  > $(ECO1_PATCH_SELFTEST)/no_spares.txt
	grep -q '^FAIL eco patch: the spares of every cluster together cannot hold the patch' \
	  $(ECO1_PATCH_SELFTEST)/no_spares.txt
	@echo "PASS ECO 1 patch self-test: the unchanged netlist and the layout without spares failed"

# The base check must pass on the rebuilt start and fail on a copy in
# which one standard cell is moved by one site.
ECO1_BASE_SELFTEST := $(ECO1_BUILD)/base-selftest

.PHONY: eco1-base-selftest eco1-base-selftest-level
eco1-base-selftest:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco1-base-selftest-level

eco1-base-selftest-level: $(STAGE_RESULT_tm2)
	$(eco1_held)
	rm -rf $(ECO1_BASE_SELFTEST)
	@mkdir -p $(ECO1_BASE_SELFTEST)
	$(call eco1_base_check,$(ECO1_START))
	awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && $$1 == "-" && $$3 ~ /^sg13g2_/ && match($$0, /\+ PLACED \( [0-9]+ /) { \
	    split(substr($$0, RSTART, RLENGTH), field, " ") ; \
	    $$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " field[4] + 480 " " substr($$0, RSTART + RLENGTH) ; moved = 1 } \
	  { print } END { exit !moved }' $(ECO1_START) > $(ECO1_BASE_SELFTEST)/moved.def
	test $$(diff $(ECO1_START) $(ECO1_BASE_SELFTEST)/moved.def | grep -c '^>') -eq 1
	! $(call eco1_base_check,$(ECO1_BASE_SELFTEST)/moved.def) | tee $(ECO1_BASE_SELFTEST)/moved.txt
	grep -q '^FAIL ECO 1 base' $(ECO1_BASE_SELFTEST)/moved.txt
	@echo "PASS ECO 1 base self-test: the start with one cell moved failed"

# The table check must pass on the rebuilt table and fail on a copy in
# which one gate takes another spare.
ECO1_TABLE_SELFTEST := $(ECO1_BUILD)/table-selftest

.PHONY: eco1-table-selftest eco1-table-selftest-level
eco1-table-selftest:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco1-table-selftest-level

eco1-table-selftest-level: $(ECO1_PATCH)/patch.tsv
	rm -rf $(ECO1_TABLE_SELFTEST)
	@mkdir -p $(ECO1_TABLE_SELFTEST)
	$(call eco1_table_check,$(ECO1_PATCH)/patch.tsv)
	sed -E '0,/^gate\tspare_02_inv_1_1\t/s//gate\tspare_02_inv_1_3\t/' $(ECO1_PATCH)/patch.tsv > $(ECO1_TABLE_SELFTEST)/patch.tsv
	test $$(diff $(ECO1_PATCH)/patch.tsv $(ECO1_TABLE_SELFTEST)/patch.tsv | grep -c '^>') -eq 1
	! $(call eco1_table_check,$(ECO1_TABLE_SELFTEST)/patch.tsv) | tee $(ECO1_TABLE_SELFTEST)/changed.txt
	grep -q '^FAIL ECO 1 patch' $(ECO1_TABLE_SELFTEST)/changed.txt
	@echo "PASS ECO 1 table self-test: the table with one gate on another spare failed"

# Held nets and the route check. The start DEF with the Metal5 wire of
# net505 taken out, so that only its Via4 reach Metal5, must still give
# net505 as held to the patch finder. A table that moves the load of
# net505 to a new net must stop the layout script, since the old wire
# would stay on that pin. The route check must fail on a copy of the
# reports without check.rpt, and on one with a violation.
ECO1_HELD_SELFTEST := $(ECO1_BUILD)/held-selftest
ECO1_HELD_NET      := net505
ECO1_HELD_LOAD     := remap3290\tsg13g2_nand2_1\tA

.PHONY: eco1-held-selftest eco1-held-selftest-level
eco1-held-selftest:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco1-held-selftest-level

eco1-held-selftest-level: $(ECO1_RESULTS)/6_final.gds
	$(eco1_held)
	rm -rf $(ECO1_HELD_SELFTEST)
	@mkdir -p $(ECO1_HELD_SELFTEST)/route $(ECO1_HELD_SELFTEST)/no_check $(ECO1_HELD_SELFTEST)/violation
	awk '/^    - / { net = $$2 } !(net == "$(ECO1_HELD_NET)" && /^ *NEW Metal5 /) { print } \
	  net == "$(ECO1_HELD_NET)" && /^ *NEW Metal5 / { cut++ } END { exit !cut }' \
	  $(ECO1_START) > $(ECO1_HELD_SELFTEST)/via_only.def
	awk '/^    - / { net = $$2 } net == "$(ECO1_HELD_NET)" && /Via4_/ { vias++ } END { exit !vias }' \
	  $(ECO1_HELD_SELFTEST)/via_only.def
	$(call eco1_patch_run,$(ECO1_PATCH)/layout.v,$(ECO1_SYNTH)/rxbf_top.v,$(ECO1_HELD_SELFTEST)/patch.tsv,$(ECO1_HELD_SELFTEST)/via_only.def) \
	  > $(ECO1_HELD_SELFTEST)/via_only.txt
	grep -E '^eco patch: [0-9]+ nets read are routed on kept layers: .*\<$(ECO1_HELD_NET)\>' $(ECO1_HELD_SELFTEST)/via_only.txt
	{ cat $(ECO1_PATCH)/patch.tsv ; printf 'reconnect\t$(ECO1_HELD_LOAD)=eco1_n5\t\twas $(ECO1_HELD_NET)\t0.0 0.0\n' ; } \
	  > $(ECO1_HELD_SELFTEST)/lost_pin.tsv
	! $(call eco1_layout_run,$(ECO1_HELD_SELFTEST)/lost_pin.tsv,$(ECO1_HELD_SELFTEST)/route)
	grep -F '[ERROR FLW-0980] The held net $(ECO1_HELD_NET) loses' $(ECO1_HELD_SELFTEST)/route/spare_eco.log
	cp $(ECO1_BUILD)/route/drc.rpt $(ECO1_HELD_SELFTEST)/no_check/
	! $(call eco_route_check,ECO 1,$(ECO1_HELD_SELFTEST)/no_check) | tee $(ECO1_HELD_SELFTEST)/no_check.txt
	grep -q '^FAIL ECO 1 route: .*/check.rpt is missing' $(ECO1_HELD_SELFTEST)/no_check.txt
	cp $(ECO1_BUILD)/route/drc.rpt $(ECO1_BUILD)/route/check.rpt $(ECO1_HELD_SELFTEST)/violation/
	echo "violation type: Short" > $(ECO1_HELD_SELFTEST)/violation/check.rpt
	! $(call eco_route_check,ECO 1,$(ECO1_HELD_SELFTEST)/violation) | tee $(ECO1_HELD_SELFTEST)/violation.txt
	grep -q '^FAIL ECO 1 route: .*/check.rpt lists violations' $(ECO1_HELD_SELFTEST)/violation.txt
	@echo "PASS ECO 1 held-net self-test: the via-only net was held, the lost pin and both bad reports failed"

# The changed top's netlist against the patched RTL, as the levels' own
# equivalence checks are run. The recipe has no prerequisite, so that
# its RTL files reach no stage of the flow.
.PHONY: eco1-equivalence eco1-equivalence-level
eco1-equivalence:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco1-equivalence-level

eco1-equivalence-level: EQUIV_DIR                  = $(abspath $(ECO1_BUILD))/equivalence
eco1-equivalence-level: LEVEL_VERILOG_FILES        = $(ECO1_FILES)
eco1-equivalence-level: LEVEL_VERILOG_INCLUDE_DIRS = $(ECO1_SRC)/rtl
eco1-equivalence-level:
	test -s $(ECO1_RESULTS)/6_final.odb
	test -f $(ECO1_SOURCES)
	$(call equivalence_steps,$(ECO1_RESULTS)/6_final.odb)

# Scan shift through every chain of the changed top. Its chains must be
# the base's with the patch's new flops inserted, counted from the
# register rows of the patch table.
ECO1_SCAN_DIR := build/scan/$(ECO1)
ECO1_FLOPS     = $$(grep -c '^register' $(ECO1_PATCH)/patch.tsv)

.PHONY: eco1-scan-shift eco1-scan-shift-level
eco1-scan-shift:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco1-scan-shift-level

eco1-scan-shift-level: SCAN_DIR = $(ECO1_SCAN_DIR)
eco1-scan-shift-level: SCAN_BASE = --base $(ECO1_SCAN_DIR)/base/$(TOP).v --added $(ECO1_FLOPS)
eco1-scan-shift-level: $(ECO1_RESULTS)/6_final.gds
	rm -rf $(ECO1_SCAN_DIR)
	$(call copy_netlists,$(LEVEL_HARDENED_BLOCKS),$(ECO1_SCAN_DIR)/netlist)
	$(call copy_netlists,$(TOP),$(ECO1_SCAN_DIR)/base)
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_SCAN_DIR)/netlist/$(TOP).v
	$(scan_shift_steps)

# The new flop's stitch is undone in copies of the changed netlist. The
# trace must find the flop on no chain where its scan pins are back on
# their tie, a branch where only its neighbour takes its old scan input
# back, and the chains no longer than the base's where every pin of the
# spare is back on its tie.
ECO1_SCAN_SELFTEST := $(ECO1_SCAN_DIR)-selftest
ECO1_SCAN_BLOCKS    = $(foreach block,$(LEVEL_HARDENED_BLOCKS),$(ECO1_SCAN_SELFTEST)/$(block).v)

.PHONY: eco1-scan-shift-selftest eco1-scan-shift-selftest-level
eco1-scan-shift-selftest:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco1-scan-shift-selftest-level

eco1-scan-shift-selftest-level: $(ECO1_RESULTS)/6_final.gds
	rm -rf $(ECO1_SCAN_SELFTEST)
	$(call copy_netlists,$(LEVEL_HARDENED_BLOCKS),$(ECO1_SCAN_SELFTEST))
	$(call copy_netlists,$(TOP),$(ECO1_SCAN_SELFTEST)/base)
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_SCAN_SELFTEST)/$(TOP).v
	flop=$$(awk -F'\t' '$$1 == "register" { print $$2 ; exit }' $(ECO1_PATCH)/patch.tsv) ; \
	test -n "$$flop" ; \
	for kind in scan neighbour whole ; do \
	  python3 scripts/scan_chains.py --top $(TOP) --netlist $(ECO1_SCAN_SELFTEST)/$(TOP).v $(ECO1_SCAN_BLOCKS) \
	    --unstitch $$flop --unstitch-kind $$kind --broken $(ECO1_SCAN_SELFTEST)/$$kind.v ; \
	  if python3 scripts/scan_chains.py --top $(TOP) --netlist $(ECO1_SCAN_SELFTEST)/$$kind.v $(ECO1_SCAN_BLOCKS) \
	       --base $(ECO1_SCAN_SELFTEST)/base/$(TOP).v --added $(ECO1_FLOPS) | tee $(ECO1_SCAN_SELFTEST)/$$kind.txt ; then \
	    echo "FAIL ECO 1 scan self-test: the trace passed the $$kind case" ; exit 1 ; \
	  fi ; \
	done ; \
	grep -q "^FAIL scan chains: 1 scan flops of $(TOP) are on no chain, such as $$flop" $(ECO1_SCAN_SELFTEST)/scan.txt ; \
	grep -q "^FAIL scan chains: chain from .* branches at net .* to .*$$flop" $(ECO1_SCAN_SELFTEST)/neighbour.txt ; \
	grep -q '^FAIL scan chains: the chains hold 0 scan flops more than the base' $(ECO1_SCAN_SELFTEST)/whole.txt
	@echo "PASS ECO 1 scan self-test: the undone stitch, the restored neighbour and the freed spare failed"

# The changed top and its partitions timed together, from the ECO's
# whole sign-off run and the partition's, or with FLAT_FROM=flow from the
# ECO's final database and the partition's
.PHONY: eco1-flat-timing
eco1-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=build/signoff/$(ECO1) FLAT_TOP_RESULTS=$(ECO1_RESULTS) \
	  FLAT_DIR=build/flat-$(ECO1)

# The flat timing of the ECO must fail where a tie's net keeps a load but
# has no parasitics (an unused spare's tie, cut from the top's SPEF), and
# where a taken spare's output net has neither load nor parasitics.
.PHONY: eco1-flat-timing-selftest
eco1-flat-timing-selftest:
	$(MAKE) --no-print-directory flat-timing-eco1-selftest FLAT_TOP_OUT=build/signoff/$(ECO1) \
	  FLAT_TOP_RESULTS=$(ECO1_RESULTS) FLAT_DIR=build/flat-$(ECO1)

# Each ECO's top at the three workloads, beside the partition's runs of
# the base in POWER_DIR, which the changes leave as they are, then the
# ratios, the IR drop and the power table
ECO1_POWER_DIR := build/power-$(ECO1)
ECO_POWER_RULES := eco1-power eco2-power eco3-power

.PHONY: $(ECO_POWER_RULES)
$(ECO_POWER_RULES): eco%-power:
	rm -rf $(ECO$*_POWER_DIR)
	@mkdir -p $(ECO$*_POWER_DIR)
	for workload in $(POWER_WORKLOADS) ; do \
	  $(call power_top_run,$(ECO$*),$(ECO$*_POWER_DIR)) \
	done ; wait
	tail -n 1 $(ECO$*_POWER_DIR)/rxbf_top-*.txt
	for run in $(POWER_DIR)/rxbf_partition-*/ ; do ln -s $(abspath $$run) $(ECO$*_POWER_DIR)/ ; done
	$(MAKE) --no-print-directory power-ratios POWER_DIR=$(ECO$*_POWER_DIR)
	$(MAKE) --no-print-directory ir-drop POWER_DIR=$(ECO$*_POWER_DIR) IR_PICTURE=$(ECO$*_POWER_DIR)/rxbf_top_ir.png
	$(MAKE) --no-print-directory power-table POWER_DIR=$(ECO$*_POWER_DIR)

# Every own check of the ECO, each run even if one before it failed
ECO1_CHECKS := eco1-base-selftest eco1-table-selftest eco1-held-selftest eco1-patch-selftest eco1-bench-selftest \
               eco1-equivalence eco1-scan-shift eco1-scan-shift-selftest eco1-flat-timing eco1-flat-timing-selftest \
               eco1-power

.PHONY: eco1-checks
eco1-checks:
	$(call run_steps,$(ECO1_CHECKS),$(MAKE))

# The patched bench must pass the runs that check ERRORS bit 7 on the
# patched RTL, and fail them on the locked RTL at that bit first. The
# simulator exits 0 after a failed bench check, so the logs decide.
ECO1_SELFTEST       := $(ECO1_BUILD)/bench-selftest
ECO1_SELFTEST_TESTS := errors resets conflicts
ECO1_BIT7_MESSAGE   := BENCH FAIL ERRORS bit 7 read 0, expected 1

# $(call eco1_bench_run,RTL DIR,BENCH DIR,TEST,LOG)
eco1_bench_run = timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_INCLUDE) $(1) $(SIM_INCLUDE) $(2) \
                 $(SIM_TOP) rxbf_top_tb $(SIM_MODELS) $(patsubst rtl/%,$(1)/%,$(XCHECK_FILES)) \
                 $(2)/rxbf_top_tb.sv +test=$(3) > $(4) 2>&1

.PHONY: eco1-bench-selftest
eco1-bench-selftest: $(ECO1_SOURCES)
	rm -rf $(ECO1_SELFTEST)
	@mkdir -p $(ECO1_SELFTEST)
	cp -r tb $(ECO1_SELFTEST)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SELFTEST) < eco/tb.patch
	for test in $(ECO1_SELFTEST_TESTS) ; do \
	  patched=$(ECO1_SELFTEST)/patched-$$test.log ; \
	  locked=$(ECO1_SELFTEST)/locked-$$test.log ; \
	  $(call eco1_bench_run,$(ECO1_SRC)/rtl,$(ECO1_SRC)/tb,$$test,$$patched) || true ; \
	  $(call reset_passed,$$patched) || { echo "FAIL test=$$test on the patched RTL: $$(grep -m1 -e 'BENCH FAIL' -e error $$patched)" ; exit 1 ; } ; \
	  $(call eco1_bench_run,rtl,$(ECO1_SELFTEST)/tb,$$test,$$locked) || true ; \
	  ! $(call reset_passed,$$locked) || { echo "FAIL test=$$test passed on the locked RTL" ; exit 1 ; } ; \
	  grep -m1 'BENCH FAIL' $$locked | grep -q -F '$(ECO1_BIT7_MESSAGE)' || { echo "FAIL test=$$test on the locked RTL: $$(grep -m1 -e 'BENCH FAIL' -e error $$locked)" ; exit 1 ; } ; \
	  echo "test=$$test: passed on the patched RTL, failed on the locked RTL at bit 7" ; \
	done
	$(eco1_wrong_designs)
	@echo "PASS ECO 1 bench self-test: $(ECO1_SELFTEST_TESTS), and the wrong designs of bit 7"

# Each wrong design of bit 7 is a patch on the ECO's RTL, whose line
# "# Caught:" names the message that the first failure of at least one
# run must hold. A design that every run passes is a known miss where
# that line says none, which is reported, and a failure otherwise.
ECO1_WRONG_DESIGNS := $(sort $(wildcard tests/cases/eco1_bench/*.patch))

define eco1_wrong_designs
	test -n "$(ECO1_WRONG_DESIGNS)"
	for case in $(ECO1_WRONG_DESIGNS) ; do \
	  name=$$(basename $$case .patch) ; \
	  folder=$(ECO1_SELFTEST)/$$name ; \
	  expected=$$(sed -n 's/^# Caught: //p' $$case) ; \
	  test -n "$$expected" || { echo "FAIL $$name: no Caught line" ; exit 1 ; } ; \
	  mkdir -p $$folder ; \
	  cp -r $(ECO1_SRC)/rtl $$folder/ ; \
	  patch -p1 --no-backup-if-mismatch -s -d $$folder < $$case ; \
	  caught= ; failed= ; \
	  for test in $(ECO1_SELFTEST_TESTS) ; do \
	    log=$$folder/$$test.log ; \
	    $(call eco1_bench_run,$$folder/rtl,$(ECO1_SRC)/tb,$$test,$$log) || true ; \
	    if $(call reset_passed,$$log) ; then continue ; fi ; \
	    first=$$(grep -m1 'BENCH FAIL' $$log || true) ; \
	    test -n "$$first" || { echo "FAIL $$name test=$$test: no bench verdict: $$(grep -m1 error $$log)" ; exit 1 ; } ; \
	    failed="$$failed $$test" ; \
	    case "$$first" in *"$$expected"*) caught="$$caught $$test" ;; esac ; \
	  done ; \
	  if [ "$$expected" = none ] ; then \
	    test -z "$$failed" || { echo "FAIL $$name: listed as a miss, but test=$${failed# } fails" ; exit 1 ; } ; \
	    echo "MISS $$name: every run passes (listed)" ; \
	  else \
	    test -n "$$caught" || { echo "FAIL $$name: no run fails with '$$expected' (failed:$${failed:- none})" ; exit 1 ; } ; \
	    echo "$$name: caught by$$caught with '$$expected'" ; \
	  fi ; \
	done
endef

# ----------------------------------------------------------------------
# ECO 2 at the top
# ----------------------------------------------------------------------

# The second change is made on the layout of ECO 1. Its RTL and bench
# are ECO 1's patched copies with the patches of eco/eco2/ applied.
ECO2          := rxbf_top_eco2
ECO2_BUILD    := build/$(ECO2)
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_PATCHES  := $(wildcard eco/eco2/*.patch)
ECO2_SOURCES  := $(ECO2_SRC)/stamp

$(ECO2_SOURCES): $(ECO1_PATCHES) $(ECO2_PATCHES) $(wildcard rtl/*) $(wildcard tb/*)
	rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) ; do patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch ; done
	! grep -rl '^<<<<<<<\|\.rej$$' $(ECO2_SRC)
	touch $@

.PHONY: eco2-sources
eco2-sources: $(ECO2_SOURCES)

# The ECO 2 bench must pass the runs that hold its three checks on the
# ECO 2 RTL, and fail them on the ECO 1 RTL with the check's own message
# first. The simulator exits 0 after a failed bench check, so the logs
# decide, and a log without a verdict fails.
ECO2_BENCH_SELFTEST := $(ECO2_BUILD)/bench-selftest
ECO2_FIFO_MESSAGE   := BENCH FAIL head arm over a filled FIFO
ECO2_WINDOW_MESSAGE := BENCH FAIL cascade word in the last cycle of the window
ECO2_SLOT_MESSAGE   := BENCH FAIL missed pulse inside the slots with an arm pending

# $(call eco2_bench_check,TEST,MESSAGE)
define eco2_bench_check
	$(call eco1_bench_run,$(ECO2_SRC)/rtl,$(ECO2_SRC)/tb,$(1),$(ECO2_BENCH_SELFTEST)/eco2-$(1).log) || true
	$(call reset_passed,$(ECO2_BENCH_SELFTEST)/eco2-$(1).log) || \
	  { echo "FAIL test=$(1) on the ECO 2 RTL: $$(grep -m1 -e 'BENCH FAIL' -e error $(ECO2_BENCH_SELFTEST)/eco2-$(1).log)" ; exit 1 ; }
	$(call eco1_bench_run,$(ECO1_SRC)/rtl,$(ECO2_SRC)/tb,$(1),$(ECO2_BENCH_SELFTEST)/eco1-$(1).log) || true
	! $(call reset_passed,$(ECO2_BENCH_SELFTEST)/eco1-$(1).log) || { echo "FAIL test=$(1) passed on the ECO 1 RTL" ; exit 1 ; }
	grep -m1 'BENCH FAIL' $(ECO2_BENCH_SELFTEST)/eco1-$(1).log | grep -q -F '$(2)' || \
	  { echo "FAIL test=$(1) on the ECO 1 RTL: $$(grep -m1 -e 'BENCH FAIL' -e error $(ECO2_BENCH_SELFTEST)/eco1-$(1).log)" ; exit 1 ; }
	@echo "test=$(1): passed on the ECO 2 RTL, failed on the ECO 1 RTL with '$(2)'"
endef

.PHONY: eco2-bench-selftest
eco2-bench-selftest: $(ECO1_SOURCES) $(ECO2_SOURCES)
	rm -rf $(ECO2_BENCH_SELFTEST)
	@mkdir -p $(ECO2_BENCH_SELFTEST)
	$(call eco2_bench_check,conflicts,$(ECO2_FIFO_MESSAGE))
	$(call eco2_bench_check,errors,$(ECO2_WINDOW_MESSAGE))
	$(call eco2_bench_check,slot,$(ECO2_SLOT_MESSAGE))
	@echo "PASS ECO 2 bench self-test: conflicts, errors and slot"

# The patched RTL is synthesized as the top's is, as for ECO 1. Its
# netlist is the reference of ECO 2's equivalence checks.
ECO2_SYNTH    := $(ECO2_BUILD)/synth
ECO2_FILES    := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(LEVEL_VERILOG_FILES))

eco2_level = $(if $(filter rxbf_top,$(LEVEL)),,$(error ECO 2 rules run with LEVEL=rxbf_top))

$(ECO2_SYNTH)/rxbf_top.v: $(ECO2_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk | block-views
	$(eco2_level)
	@mkdir -p $(ECO2_SYNTH)
	$(call synth_env,$(ECO2_SYNTH),$(ECO2_FILES),$(ECO2_SRC)/rtl) \
	$(SYNTH_RUN) > $(ECO2_SYNTH)/synth.log 2>&1

.PHONY: eco2-synth eco2-synth-level
eco2-synth:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco2-synth-level

eco2-synth-level: $(ECO2_SYNTH)/rxbf_top.v

# The start and the held layers come from the [frozen] table of ECO 2's
# sign-off configuration. ECO 2 may change Metal5, which carries parts of
# the old reset tree whose pins it moves.
ECO2_CONFIG   := signoff/$(ECO2).toml
ECO2_START    := $(call eco_frozen,$(ECO2_CONFIG),start)
ECO2_HELD     := $(call eco_frozen,$(ECO2_CONFIG),layers)
eco2_held      = $(if $(and $(ECO2_START),$(ECO2_HELD)),,$(error $(ECO2_CONFIG) gives no [frozen] start or layers))

# The start is ECO 1's routed layout, whose DEF has the SHA-256 of
# release 1.8's top with ECO 1.
ECO2_BASE_SUM    := eco/$(ECO2).base.sha256
ECO2_BASE_SHA256 := $(shell awk '!/^\#/ && NF { print $$1 }' $(ECO2_BASE_SUM) 2>/dev/null)

ECO2_BASE_OF     := $(ECO1_RESULTS)
ECO2_BASE_NAME   := release 1.8's top with ECO 1

# The start of ECO 2 or ECO 3 must be newer than its database and have
# the committed SHA-256.
ECO_BASE_RULES := eco2-base-check eco3-base-check

.PHONY: $(ECO_BASE_RULES)
eco2-base-check: $(STAGE_RESULT_eco1)
$(ECO_BASE_RULES): eco%-base-check:
	$(eco$*_held)
	test -s $(ECO$*_START) || { echo "FAIL ECO $* base: $(ECO$*_START) is missing" ; exit 1 ; }
	test ! $(ECO$*_BASE_OF)/6_final.odb -nt $(ECO$*_START) || { echo "FAIL ECO $* base: $(ECO$*_START) is older than its database" ; exit 1 ; }
	sum=$$(sha256sum < $(ECO$*_START) | cut -c1-64) ; \
	if [ -n "$(ECO$*_BASE_SHA256)" ] && [ "$$sum" = "$(ECO$*_BASE_SHA256)" ] ; then \
	  echo "PASS ECO $* base: $(ECO$*_START) has the SHA-256 of $(ECO$*_BASE_NAME)" ; \
	else \
	  echo "FAIL ECO $* base: $(ECO$*_START) has SHA-256 $$sum, $(ECO$*_BASE_SUM) gives $(or $(ECO$*_BASE_SHA256),none)" ; exit 1 ; \
	fi

# The table of spare gates and pin moves is written by rules on the
# layout's own registers and nets, and committed. A rebuilt table that
# differs stops the build and is left beside it as patch.tsv.new.
ECO2_PATCH    := $(ECO2_BUILD)/patch
ECO2_TABLE    := eco/$(ECO2).patch.tsv
ECO2_TOP_LAYER := Metal5

ECO2_AVOID    := eco/$(ECO2).avoid

$(ECO2_PATCH)/patch.tsv: $(ECO2_SYNTH)/rxbf_top.v $(STAGE_RESULT_eco1) scripts/eco2_table.py scripts/eco_patch.py \
                         $(ECO2_TABLE) $(ECO2_AVOID) $(ECO2_CONFIG) | eco2-base-check
	$(eco2_level)
	$(eco2_held)
	@mkdir -p $(ECO2_PATCH)
	NETLIST_ODB=$(ECO1_RESULTS)/6_final.odb NETLIST_OUT=$(ECO2_PATCH)/layout.v $(PNR_RUN) \
	  flow/common/write_netlist.tcl > $(ECO2_PATCH)/layout.log 2>&1
	python3 scripts/eco2_table.py --layout $(ECO2_PATCH)/layout.v --def $(ECO2_START) --new $(ECO2_SYNTH)/rxbf_top.v \
	  --lib $(LEVEL_SLOW_LIB_FILES) --lef $(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) $(LEVEL_ADDITIONAL_LEFS) \
	  --keep-layers $(ECO2_HELD) --avoid $$(grep -v '^\#' $(ECO2_AVOID)) --out $@.new | tee $(ECO2_PATCH)/patch.log
	diff $(ECO2_TABLE) $@.new || { echo "FAIL ECO 2 patch: $@.new differs from $(ECO2_TABLE)" ; exit 1 ; }
	mv $@.new $@

# The change is routed on Metal5 and below, on ECO 1's layout.
ECO2_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(CURDIR)/$(ECO2_BUILD) \
                 OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) FLOW_SCAN_CONTROLS_FREE=1

$(ECO2_RESULTS)/6_final.gds: $(ECO2_PATCH)/patch.tsv flow/common/spare_eco.tcl $(LEVEL_FASTROUTE_TCL) \
                             $(ECO2_CONFIG) | eco2-base-check
	$(eco2_level)
	$(eco2_held)
	@mkdir -p $(ECO2_RESULTS) $(ECO2_BUILD)/route
	rm -f $(ECO2_BUILD)/route/*.rpt
	$(call eco_layout_run,$(ECO1_RESULTS)/6_final.odb,$(ECO2_PATCH)/patch.tsv,$(ECO2_BUILD)/route,$(ECO2_TOP_LAYER),$(ECO2_HELD)) \
	  || { tail -5 $(ECO2_BUILD)/route/spare_eco.log ; exit 1 ; }
	$(call eco_route_check,ECO 2,$(ECO2_BUILD)/route)
	grep -E '^\[INFO FLW-09(67|68)\]' $(ECO2_BUILD)/route/spare_eco.log | tee $(ECO2_BUILD)/route/summary.txt
	cp $(ECO2_BUILD)/route/6_1_fill.odb $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ECO2_ORFS) do-6_report
	$(ECO2_ORFS) do-gds
	@mkdir -p $(ECO2_BUILD)/def
	DEF_ODB=$(ECO2_RESULTS)/6_final.odb DEF_OUT=$(ECO2_BUILD)/def/8_eco2.def $(PNR_RUN) flow/common/write_def.tcl \
	  > $(ECO2_BUILD)/def/8_eco2.log 2>&1

.PHONY: eco2 eco2-layout
eco2-layout: $(ECO2_RESULTS)/6_final.gds

eco2:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco2-layout

# ----------------------------------------------------------------------
# Own checks of ECO 2
# ----------------------------------------------------------------------

# The base check must fail on a DEF that differs from the start by one
# byte, and the table writer where the layout has no free spare left.
ECO2_SELFTEST := $(ECO2_BUILD)/selftest

.PHONY: eco2-base-selftest eco2-base-selftest-level eco2-table-selftest eco2-table-selftest-level
eco2-base-selftest:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco2-base-selftest-level

eco2-base-selftest-level: eco2-base-check
	rm -rf $(ECO2_SELFTEST)/base
	@mkdir -p $(ECO2_SELFTEST)/base
	sed '0,/^DESIGN /s/^DESIGN .*/& /' $(ECO2_START) > $(ECO2_SELFTEST)/base/start.def
	! $(MAKE) --no-print-directory LEVEL=rxbf_top eco2-base-check ECO2_START=$(ECO2_SELFTEST)/base/start.def \
	  > $(ECO2_SELFTEST)/base/check.txt 2>&1
	grep -q '^FAIL ECO 2 base: .* has SHA-256 ' $(ECO2_SELFTEST)/base/check.txt
	@echo "PASS ECO 2 base self-test: a start DEF changed by one byte failed"

eco2-table-selftest:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco2-table-selftest-level

eco2-table-selftest-level: $(ECO2_PATCH)/patch.tsv $(ECO1_SYNTH)/rxbf_top.v
	rm -rf $(ECO2_SELFTEST)/table
	@mkdir -p $(ECO2_SELFTEST)/table
	sed 's/spare_\([0-9]*\)_/used_\1_/g' $(ECO2_PATCH)/layout.v > $(ECO2_SELFTEST)/table/no_spares.v
	! python3 scripts/eco2_table.py --layout $(ECO2_SELFTEST)/table/no_spares.v --def $(ECO2_START) \
	  --new $(ECO2_SYNTH)/rxbf_top.v --lib $(LEVEL_SLOW_LIB_FILES) --lef $(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) \
	  $(LEVEL_ADDITIONAL_LEFS) --keep-layers $(ECO2_HELD) --out $(ECO2_SELFTEST)/table/no_spares.tsv \
	  > $(ECO2_SELFTEST)/table/no_spares.txt 2>&1
	grep -q '^FAIL eco2 table: the layout has no free spare gate' $(ECO2_SELFTEST)/table/no_spares.txt
	! python3 scripts/eco2_table.py --layout $(ECO2_PATCH)/layout.v --def $(ECO2_START) \
	  --new $(ECO1_SYNTH)/rxbf_top.v --lib $(LEVEL_SLOW_LIB_FILES) --lef $(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) \
	  $(LEVEL_ADDITIONAL_LEFS) --keep-layers $(ECO2_HELD) --out $(ECO2_SELFTEST)/table/unpatched.tsv \
	  > $(ECO2_SELFTEST)/table/unpatched.txt 2>&1
	grep -q '^FAIL eco2 table: no register of the patched netlist is reset from the core state register' \
	  $(ECO2_SELFTEST)/table/unpatched.txt
	@echo "PASS ECO 2 table self-test: the layout without spares and the netlist without ECO 2 failed"

# The changed layout against the patched RTL
.PHONY: eco2-equivalence eco2-equivalence-level
eco2-equivalence:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco2-equivalence-level

eco2-equivalence-level: EQUIV_DIR                  = $(abspath $(ECO2_BUILD))/equivalence
eco2-equivalence-level: LEVEL_VERILOG_FILES        = $(ECO2_FILES)
eco2-equivalence-level: LEVEL_VERILOG_INCLUDE_DIRS = $(ECO2_SRC)/rtl
eco2-equivalence-level:
	test -s $(ECO2_RESULTS)/6_final.odb
	test -f $(ECO2_SOURCES)
	$(call equivalence_steps,$(ECO2_RESULTS)/6_final.odb)

# ECO 2 adds no flop, so its chains must be ECO 1's exactly.
ECO2_SCAN_DIR := build/scan/$(ECO2)

.PHONY: eco2-scan-shift eco2-scan-shift-level
eco2-scan-shift:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco2-scan-shift-level

eco2-scan-shift-level: SCAN_DIR = $(ECO2_SCAN_DIR)
eco2-scan-shift-level: SCAN_BASE = --base $(ECO2_SCAN_DIR)/base/$(TOP).v --added 0
eco2-scan-shift-level: $(ECO2_RESULTS)/6_final.gds
	rm -rf $(ECO2_SCAN_DIR)
	$(call copy_netlists,$(LEVEL_HARDENED_BLOCKS),$(ECO2_SCAN_DIR)/netlist)
	@mkdir -p $(ECO2_SCAN_DIR)/base
	cp $(ECO1_RESULTS)/6_final.v $(ECO2_SCAN_DIR)/base/$(TOP).v
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_SCAN_DIR)/netlist/$(TOP).v
	$(scan_shift_steps)

# The changed top and its partitions timed together
.PHONY: eco2-flat-timing
eco2-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=build/signoff/$(ECO2) FLAT_TOP_RESULTS=$(ECO2_RESULTS) \
	  FLAT_DIR=build/flat-$(ECO2)

# ECO 2's power runs (rule eco%-power)
ECO2_POWER_DIR := build/power-$(ECO2)

# Every own check of ECO 2, each run even if one before it failed
ECO2_CHECKS := eco2-base-selftest eco2-table-selftest eco2-bench-selftest eco2-equivalence \
               eco2-scan-shift eco2-flat-timing eco2-power

.PHONY: eco2-checks
eco2-checks:
	$(call run_steps,$(ECO2_CHECKS),$(MAKE))

# ----------------------------------------------------------------------
# ECO 3 at the top
# ----------------------------------------------------------------------

# The third change is made on the layout of ECO 2. Its RTL is ECO 2's
# patched copy with the patches of eco/eco3/ applied, which also give the
# functional constraints the bank reset's paths; its bench is ECO 2's.
ECO3          := rxbf_top_eco3
ECO3_BUILD    := build/$(ECO3)
ECO3_SRC      := $(ECO3_BUILD)/src
ECO3_PATCHES  := $(wildcard eco/eco3/*.patch)
ECO3_SOURCES  := $(ECO3_SRC)/stamp

$(ECO3_SOURCES): $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(wildcard rtl/*) $(wildcard tb/*) \
                 $(wildcard constraints/*) eco/$(ECO3).json scripts/eco_design.py
	rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	cp -r rtl tb constraints $(ECO3_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) ; do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO3_SRC) < $$patch ; done
	! grep -rl '^<<<<<<<\|\.rej$$' $(ECO3_SRC)
	python3 scripts/eco_design.py --check --eco 3
	touch $@

.PHONY: eco3-sources
eco3-sources: $(ECO3_SOURCES)

# The patched RTL is synthesized as the top's is. Its netlist is the
# reference of ECO 3's equivalence check and the source of its targets.
ECO3_SYNTH    := $(ECO3_BUILD)/synth
ECO3_FILES    := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(LEVEL_VERILOG_FILES))

eco3_level = $(if $(filter rxbf_top,$(LEVEL)),,$(error ECO 3 rules run with LEVEL=rxbf_top))

$(ECO3_SYNTH)/rxbf_top.v: $(ECO3_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk | block-views
	$(eco3_level)
	@mkdir -p $(ECO3_SYNTH)
	$(call synth_env,$(ECO3_SYNTH),$(ECO3_FILES),$(ECO3_SRC)/rtl) \
	$(SYNTH_RUN) > $(ECO3_SYNTH)/synth.log 2>&1

.PHONY: eco3-synth eco3-synth-level
eco3-synth:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco3-synth-level

eco3-synth-level: $(ECO3_SYNTH)/rxbf_top.v

# The start and the held layers come from the [frozen] table of ECO 3's
# sign-off configuration.
ECO3_CONFIG   := signoff/$(ECO3).toml
ECO3_START    := $(call eco_frozen,$(ECO3_CONFIG),start)
ECO3_HELD     := $(call eco_frozen,$(ECO3_CONFIG),layers)
eco3_held      = $(if $(and $(ECO3_START),$(ECO3_HELD)),,$(error $(ECO3_CONFIG) gives no [frozen] start or layers))

# The start is ECO 2's routed layout, whose DEF has the SHA-256 of
# release 1.8's top with ECO 1 and ECO 2.
ECO3_BASE_SUM    := eco/$(ECO3).base.sha256
ECO3_BASE_SHA256 := $(shell awk '!/^\#/ && NF { print $$1 }' $(ECO3_BASE_SUM) 2>/dev/null)

ECO3_BASE_OF     := $(ECO2_RESULTS)
ECO3_BASE_NAME   := release 1.8's top with ECO 1 and ECO 2

eco3-base-check: $(STAGE_RESULT_eco2)

# The table of spare gates and pin moves is written by rules on the
# layout's own registers and nets and on the patched netlist, and
# committed. A rebuilt table that differs stops the build and is left
# beside it as patch.tsv.new.
ECO3_PATCH     := $(ECO3_BUILD)/patch
ECO3_TABLE     := eco/$(ECO3).patch.tsv
ECO3_TOP_LAYER := Metal5
ECO3_AVOID     := eco/$(ECO3).avoid

# $(call eco3_table_run,LAYOUT NETLIST,NEW NETLIST,OUT)
eco3_table_run = python3 scripts/eco3_table.py --layout $(1) --def $(ECO3_START) --new $(2) \
	  --lib $(LEVEL_SLOW_LIB_FILES) --lef $(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) $(LEVEL_ADDITIONAL_LEFS) \
	  --keep-layers $(ECO3_HELD) --avoid $$(grep -v '^\#' $(ECO3_AVOID)) --out $(3)

$(ECO3_PATCH)/patch.tsv: $(ECO3_SYNTH)/rxbf_top.v $(STAGE_RESULT_eco2) scripts/eco3_table.py scripts/eco2_table.py \
                         scripts/eco_patch.py $(ECO3_TABLE) $(ECO3_AVOID) $(ECO3_CONFIG) | eco3-base-check
	$(eco3_level)
	$(eco3_held)
	@mkdir -p $(ECO3_PATCH)
	NETLIST_ODB=$(ECO2_RESULTS)/6_final.odb NETLIST_OUT=$(ECO3_PATCH)/layout.v $(PNR_RUN) \
	  flow/common/write_netlist.tcl > $(ECO3_PATCH)/layout.log 2>&1
	$(call eco3_table_run,$(ECO3_PATCH)/layout.v,$(ECO3_SYNTH)/rxbf_top.v,$@.new) | tee $(ECO3_PATCH)/patch.log
	diff $(ECO3_TABLE) $@.new || { echo "FAIL ECO 3 patch: $@.new differs from $(ECO3_TABLE)" ; exit 1 ; }
	mv $@.new $@

# The change is routed on Metal5 and below, on ECO 2's layout.
ECO3_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(CURDIR)/$(ECO3_BUILD) \
                 OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) FLOW_SCAN_CONTROLS_FREE=1

$(ECO3_RESULTS)/6_final.gds: $(ECO3_PATCH)/patch.tsv flow/common/spare_eco.tcl $(LEVEL_FASTROUTE_TCL) \
                             $(ECO3_CONFIG) | eco3-base-check
	$(eco3_level)
	$(eco3_held)
	@mkdir -p $(ECO3_RESULTS) $(ECO3_BUILD)/route
	rm -f $(ECO3_BUILD)/route/*.rpt
	$(call eco_layout_run,$(ECO2_RESULTS)/6_final.odb,$(ECO3_PATCH)/patch.tsv,$(ECO3_BUILD)/route,$(ECO3_TOP_LAYER),$(ECO3_HELD)) \
	  || { tail -5 $(ECO3_BUILD)/route/spare_eco.log ; exit 1 ; }
	$(call eco_route_check,ECO 3,$(ECO3_BUILD)/route)
	grep -E '^\[INFO FLW-09(67|68)\]' $(ECO3_BUILD)/route/spare_eco.log | tee $(ECO3_BUILD)/route/summary.txt
	cp $(ECO3_BUILD)/route/6_1_fill.odb $(ECO3_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	$(ECO3_ORFS) do-6_report
	$(ECO3_ORFS) do-gds
	@mkdir -p $(ECO3_BUILD)/def
	DEF_ODB=$(ECO3_RESULTS)/6_final.odb DEF_OUT=$(ECO3_BUILD)/def/8_eco3.def $(PNR_RUN) flow/common/write_def.tcl \
	  > $(ECO3_BUILD)/def/8_eco3.log 2>&1

.PHONY: eco3 eco3-layout
eco3-layout: $(ECO3_RESULTS)/6_final.gds

eco3:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco3-layout

# ----------------------------------------------------------------------
# Own checks of ECO 3
# ----------------------------------------------------------------------

# The base check must fail on a DEF that differs from the start by one
# byte, and the table writer on ECO 2's netlist, which has no bank reset,
# and on a layout without free spares.
ECO3_SELFTEST := $(ECO3_BUILD)/selftest

.PHONY: eco3-base-selftest eco3-base-selftest-level eco3-table-selftest eco3-table-selftest-level
eco3-base-selftest:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco3-base-selftest-level

eco3-base-selftest-level: eco3-base-check
	rm -rf $(ECO3_SELFTEST)/base
	@mkdir -p $(ECO3_SELFTEST)/base
	sed '0,/^DESIGN /s/^DESIGN .*/& /' $(ECO3_START) > $(ECO3_SELFTEST)/base/start.def
	! $(MAKE) --no-print-directory LEVEL=rxbf_top eco3-base-check ECO3_START=$(ECO3_SELFTEST)/base/start.def \
	  > $(ECO3_SELFTEST)/base/check.txt 2>&1
	grep -q '^FAIL ECO 3 base: .* has SHA-256 ' $(ECO3_SELFTEST)/base/check.txt
	@echo "PASS ECO 3 base self-test: a start DEF changed by one byte failed"

eco3-table-selftest:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco3-table-selftest-level

eco3-table-selftest-level: $(ECO3_PATCH)/patch.tsv $(ECO2_SYNTH)/rxbf_top.v
	rm -rf $(ECO3_SELFTEST)/table
	@mkdir -p $(ECO3_SELFTEST)/table
	sed 's/spare_\([0-9]*\)_/used_\1_/g' $(ECO3_PATCH)/layout.v > $(ECO3_SELFTEST)/table/no_spares.v
	! $(call eco3_table_run,$(ECO3_SELFTEST)/table/no_spares.v,$(ECO3_SYNTH)/rxbf_top.v,$(ECO3_SELFTEST)/table/no_spares.tsv) \
	  > $(ECO3_SELFTEST)/table/no_spares.txt 2>&1
	grep -q '^FAIL eco3 table: the layout has no free spare gate' $(ECO3_SELFTEST)/table/no_spares.txt
	! $(call eco3_table_run,$(ECO3_PATCH)/layout.v,$(ECO2_SYNTH)/rxbf_top.v,$(ECO3_SELFTEST)/table/unpatched.tsv) \
	  > $(ECO3_SELFTEST)/table/unpatched.txt 2>&1
	grep -q '^FAIL eco3 table: no register of the patched netlist is reset from the bank reset register' \
	  $(ECO3_SELFTEST)/table/unpatched.txt
	@echo "PASS ECO 3 table self-test: the layout without spares and the netlist without ECO 3 failed"

# The changed layout against the patched RTL
.PHONY: eco3-equivalence eco3-equivalence-level
eco3-equivalence:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco3-equivalence-level

eco3-equivalence-level: EQUIV_DIR                  = $(abspath $(ECO3_BUILD))/equivalence
eco3-equivalence-level: LEVEL_VERILOG_FILES        = $(ECO3_FILES)
eco3-equivalence-level: LEVEL_VERILOG_INCLUDE_DIRS = $(ECO3_SRC)/rtl
eco3-equivalence-level:
	test -s $(ECO3_RESULTS)/6_final.odb
	test -f $(ECO3_SOURCES)
	$(call equivalence_steps,$(ECO3_RESULTS)/6_final.odb)

# ECO 3 adds the two flops of the bank reset's synchronizer, each stitched
# into a chain of its clock; every other chain stays as ECO 2 has it.
ECO3_SCAN_DIR := build/scan/$(ECO3)
ECO3_FLOPS    := 2

.PHONY: eco3-scan-shift eco3-scan-shift-level
eco3-scan-shift:
	$(MAKE) --no-print-directory LEVEL=rxbf_top eco3-scan-shift-level

eco3-scan-shift-level: SCAN_DIR = $(ECO3_SCAN_DIR)
eco3-scan-shift-level: SCAN_BASE = --base $(ECO3_SCAN_DIR)/base/$(TOP).v --added $(ECO3_FLOPS)
eco3-scan-shift-level: $(ECO3_RESULTS)/6_final.gds
	rm -rf $(ECO3_SCAN_DIR)
	$(call copy_netlists,$(LEVEL_HARDENED_BLOCKS),$(ECO3_SCAN_DIR)/netlist)
	@mkdir -p $(ECO3_SCAN_DIR)/base
	cp $(ECO2_RESULTS)/6_final.v $(ECO3_SCAN_DIR)/base/$(TOP).v
	cp $(ECO3_RESULTS)/6_final.v $(ECO3_SCAN_DIR)/netlist/$(TOP).v
	$(scan_shift_steps)

# The changed top and its partitions timed together
.PHONY: eco3-flat-timing
eco3-flat-timing: $(ECO3_SOURCES)
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=build/signoff/$(ECO3) FLAT_TOP_RESULTS=$(ECO3_RESULTS) \
	  FLAT_DIR=build/flat-$(ECO3) FLAT_SDC_DIR=$(ECO3_SRC)/constraints

# ECO 3's power runs (rule eco%-power)
ECO3_POWER_DIR := build/power-$(ECO3)

# Every own check of ECO 3, each run even if one before it failed
ECO3_CHECKS := eco3-base-selftest eco3-table-selftest check-bank-inputs check-bank-inputs-selftest \
               check-clear-timing check-clear-timing-selftest eco3-equivalence eco3-scan-shift \
               eco3-flat-timing eco3-power

.PHONY: eco3-checks
eco3-checks:
	$(call run_steps,$(ECO3_CHECKS),$(MAKE))

# ----------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------

.PHONY: all-levels
all-levels:
	for level in $(LEVELS) ; do $(MAKE) --no-print-directory LEVEL=$$level BUILD=build/$$level eco ; done
	$(MAKE) --no-print-directory LEVEL=rxbf_top tm2
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory eco2
	$(MAKE) --no-print-directory eco3

# Every level to GDS, a whole sign-off run of each, partition first, and
# the project's own checks of the results. A failing step stops nothing
# after it, a step runs every target it can (-k), and the target fails at
# the end if any step failed.
SIGNOFF_STEPS := $(foreach level,$(LEVELS),signoff-$(level)) \
                 $(foreach level,$(LEVELS),floorplan-$(level)) \
                 $(foreach level,$(LEVELS),scan-shift-$(level)) \
                 $(foreach level,$(LEVELS),equivalence-$(level)) x-check flat-timing power-check \
                 mutant-proofs check-input-registers gate-checks phase-check \
                 signoff-$(ECO1) eco1-checks signoff-$(ECO2) eco2-checks signoff-$(ECO3) eco3-checks \
                 check-topmetal2 check-topmetal2-selftest signoff-figures cell-counts

.PHONY: signoff $(SIGNOFF_STEPS)
# $(call run_steps,STEPS,$(MAKE)): every step, each even if one before it
# failed. The recipe names $(MAKE) itself, so that make runs it as a
# recursive make.
run_steps = failed= ; for step in $(1) ; do \
	  $(2) -k --no-print-directory $$step || failed="$$failed $$step" ; \
	done ; \
	if [ -n "$$failed" ] ; then echo "failed:$$failed" ; exit 1 ; fi

signoff: all-levels
	$(call run_steps,$(SIGNOFF_STEPS),$(MAKE))

signoff-rxbf_partition signoff-rxbf_partition_b: partition-designs

$(foreach level,$(LEVELS) $(ECO1) $(ECO2) $(ECO3) $(OUTLINE_B),signoff-$(level)): signoff-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) | tee build/signoff/$*.txt
	grep -q '^SIGNOFF PASS' build/signoff/$*.txt

# ----------------------------------------------------------------------
# Outline B
# ----------------------------------------------------------------------

# Outline B's two levels beside the released ones, each to GDS with its
# views, and their own checks after a whole sign-off run of each
OUTLINE_B_STEPS := $(foreach level,$(OUTLINE_B),signoff-$(level) floorplan-$(level) spare-distances-$(level))

.PHONY: outline-b outline-b-signoff $(OUTLINE_B_STEPS)
outline-b:
	for level in $(OUTLINE_B) ; do $(MAKE) --no-print-directory LEVEL=$$level eco ; done

outline-b-signoff: outline-b
	$(call run_steps,$(OUTLINE_B_STEPS) outline-b-flat-timing,$(MAKE))

# Outline B's levels timed together from their whole sign-off runs, with
# the path to every sample pin of the north row
.PHONY: outline-b-flat-timing
outline-b-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=build/signoff/rxbf_top_b \
	  FLAT_PARTITION_OUT=build/signoff/rxbf_partition_b FLAT_DIR=build/flat-b \
	  FLAT_PATHS_TO="u_partition1/smp_* u_partition3/smp_*"

$(foreach level,$(OUTLINE_B),spare-distances-$(level)): spare-distances-%:
	$(MAKE) --no-print-directory spare-distances LEVEL=$*

# Figures that the README quotes, from the reports of the whole runs
.PHONY: signoff-figures
signoff-figures:
	python3 scripts/signoff_figures.py build/signoff | tee build/signoff/figures.txt

# The placement of each level against the floorplan and scan targets,
# with its report kept beside the whole runs' reports
$(foreach level,$(LEVELS) $(OUTLINE_B),floorplan-$(level)): floorplan-%:
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory check-floorplan LEVEL=$* | tee build/signoff/floorplan_$*.txt

$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%:
	$(MAKE) --no-print-directory scan-shift LEVEL=$*

# The final netlist of each level against the RTL, where the sign-off rtl
# check leaves compare points to random simulation
$(foreach level,$(LEVELS),equivalence-$(level)): equivalence-%:
	$(MAKE) --no-print-directory equivalence LEVEL=$* EQUIV_FROM=eco

power-check: power-workloads
	$(MAKE) --no-print-directory power-ratios-selftest
	$(MAKE) --no-print-directory power-ratios
	$(MAKE) --no-print-directory ir-drop-selftest
	$(MAKE) --no-print-directory ir-drop
	$(MAKE) --no-print-directory power-table

# Continuous integration: the sources' sign-off of every level, its flow
# as far as the levels reach now, the floorplan check and its self-test,
# the early sign-off on that layout and the equivalence of its netlist.
.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: clean
clean:
	rm -rf $(BUILD)

.PHONY: help
help:
	@echo "make synth|floorplan|place|cts|route|final|eco|abstract|picture|check-floorplan LEVEL=name"
	@echo "make timing|check-floorplan-selftest LEVEL=name"
	@echo "make top-utilization-bound | top-utilization-bound-selftest"
	@echo "make spare-distances | spare-distances-selftest LEVEL=name [SPARE_DEF=file]"
	@echo "make antenna-strict ANTENNA_CONFIG=name [ANTENNA_RATIO_LIMIT=n] | antenna-strict-selftest"
	@echo "make scan-shift|scan-shift-selftest LEVEL=name"
	@echo "make x-check | x-check-selftest | flat-timing | flat-timing-selftest | mutant-proofs"
	@echo "make reset-random | reset-random-selftest | gate-checks | gate-checks-selftest"
	@echo "make check-input-registers | check-input-registers-selftest [INPUT_NETLIST=file]"
	@echo "make phase-check | phase-check-selftest"
	@echo "make eco1 | eco1-sources | eco1-synth | eco1-checks | eco1-bench-selftest | eco1-patch-selftest"
	@echo "make eco1-base-check | eco1-base-selftest | eco1-table-selftest | eco1-held-selftest"
	@echo "make eco1-equivalence | eco1-scan-shift | eco1-scan-shift-selftest | eco1-flat-timing | eco1-flat-timing-selftest"
	@echo "make eco1-power"
	@echo "make eco2 | eco2-sources | eco2-synth | eco2-checks | eco2-base-check | eco2-base-selftest | eco2-table-selftest | eco2-bench-selftest"
	@echo "make eco2-equivalence | eco2-scan-shift | eco2-flat-timing | eco2-power"
	@echo "make tm2 LEVEL=rxbf_top | check-topmetal2 [TM2_CONFIGS=names] | check-topmetal2-selftest"
	@echo "make eco3 | eco3-sources | eco3-synth | eco3-checks | eco3-base-check | eco3-base-selftest | eco3-table-selftest"
	@echo "make eco3-equivalence | eco3-scan-shift | eco3-flat-timing | eco3-power"
	@echo "make check-bank-inputs | check-bank-inputs-selftest [BANK_NETLIST=file] [BANK_RELEASED=file]"
	@echo "make check-clear-timing | check-clear-timing-selftest [CLEAR_RESULTS=folder] [CLEAR_RELEASED=folder]"
	@echo "make power-workloads | power-ratios | power-ratios-selftest | power-table | signoff"
	@echo "make ir-drop | ir-drop-selftest | power-breakdown | power-breakdown-selftest | partition-designs"
	@echo "make partition-cases | partition-cases-check | partition-cases-selftest"
	@echo "make handoff | handoff-selftest"
	@echo "make synth-count | cell-counts | cell-counts-selftest | all-levels | ci | tool-versions | signoff-figures"
	@echo "levels: $(LEVELS)"
