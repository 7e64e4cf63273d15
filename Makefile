# ----------------------------------------------------------------------
# Makefile
# Build of the beamformer levels from RTL to layout views
# ----------------------------------------------------------------------

LEVEL         ?= rxbf_partition
LEVELS        := rxbf_partition rxbf_top
# Results repeat exactly only at one thread count, so it is fixed.
NUM_CORES     := 4
FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk
ABSTRACT_FROM ?= final

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help
export PDK_ROOT FLOW_HOME

include tools/tools.mk

BUILD         ?= build/$(LEVEL)
CONFIG        := flow/$(LEVEL)/config.mk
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
                   ADDITIONAL_LEFS DONT_USE_CELLS SYNTH_BLACKBOXES HARDENED_BLOCKS \
                   $(SYNTH_HOOKS) $(FLOORPLAN_HOOKS) $(PLACE_HOOKS) $(CTS_HOOKS) \
                   $(ROUTE_HOOKS) $(FINAL_HOOKS)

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
LEVEL_SDCS     := $(wildcard constraints/$(LEVEL).*.sdc)
BLOCK_VIEWS    := $(foreach block,$(LEVEL_HARDENED_BLOCKS),build/$(block)/abstract/$(block).lef \
                    $(foreach corner,slow typ fast,build/$(block)/abstract/$(block)_$(corner).lib))
SYNTH_SETTINGS := $(TOP) $(LEVEL_VERILOG_FILES) $(LEVEL_SLOW_LIB_FILES) $(LEVEL_DONT_USE_CELLS) \
                  $(LEVEL_SYNTH_BLACKBOXES) $(LEVEL_ADDITIONAL_LEFS) $(SYNTH_EFFORT)

$(STAMPS)/synth.key: $(LEVEL_VERILOG_FILES) $(RTL_INCLUDES) $(LEVEL_SDCS) $(SYNTH_SCRIPT) \
                     tools/tools.mk $(call hooks,$(SYNTH_HOOKS)) FORCE | $(if $(LEVEL_HARDENED_BLOCKS),block-views)
	$(call write_key,$(filter-out FORCE,$^) $(BLOCK_VIEWS),$(SYNTH_SETTINGS))

$(STAMPS)/floorplan.key: $(STAMPS)/synth.key $(CONFIG) $(call hooks,$(FLOORPLAN_HOOKS)) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(STAMPS)/place.key: $(STAMPS)/floorplan.key $(call hooks,$(PLACE_HOOKS)) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(STAMPS)/cts.key: $(STAMPS)/place.key $(call hooks,$(CTS_HOOKS)) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(STAMPS)/route.key: $(STAMPS)/cts.key $(call hooks,$(ROUTE_HOOKS)) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(STAMPS)/final.key: $(STAMPS)/route.key $(call hooks,$(FINAL_HOOKS)) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(STAMPS)/abstract.key: $(STAMPS)/$(ABSTRACT_FROM).key flow/common/abstract.tcl FORCE
	$(call write_key,$(filter-out FORCE,$^),$(ABSTRACT_FROM))

# ----------------------------------------------------------------------
# Hardened blocks of a level
# ----------------------------------------------------------------------

# The views of each block are brought up to date before the level's
# synthesis hashes them.
.PHONY: block-views
block-views:
	for block in $(LEVEL_HARDENED_BLOCKS) ; do \
	  $(MAKE) --no-print-directory LEVEL=$$block BUILD=build/$$block abstract ; \
	done

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

SYNTH_OUT    := $(BUILD)/synth
SYNTH_LEFS    = $(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) $(LEVEL_ADDITIONAL_LEFS)

$(SYNTH_OUT)/$(TOP).v: $(STAMPS)/synth.key
	@mkdir -p $(SYNTH_OUT) $(RESULTS)
	SYNTH_OUT=$(SYNTH_OUT) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(LEVEL_VERILOG_FILES)" \
	SYNTH_INCLUDE="$(LEVEL_VERILOG_INCLUDE_DIRS)" SYNTH_BLACKBOXES="$(LEVEL_SYNTH_BLACKBOXES)" \
	SYNTH_LIBS="$(LEVEL_SLOW_LIB_FILES)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(LEVEL_DONT_USE_CELLS) $(SYNTH_EXTRA_DONT_USE)" \
	SYNTH_SDC=$(LEVEL_SDC_FILE) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	NUM_CORES=$(NUM_CORES) FLOW_SCAN_CONTROLS_FREE=1 \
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

$(RESULTS)/6_final.gds: $(STAMPS)/final.key $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call export_def,6_final)

# A layout goes to the picture and the checks as DEF, which every tool reads.
define export_def
	@mkdir -p $(DEFS)
	DEF_ODB=$(RESULTS)/$(1).odb DEF_OUT=$(DEFS)/$(1).def $(PNR_RUN) flow/common/write_def.tcl \
	  > $(DEFS)/$(1).log 2>&1
endef

STAGE_RESULT_synth     := $(RESULTS)/1_synth.odb
STAGE_RESULT_floorplan := $(RESULTS)/2_floorplan.odb
STAGE_RESULT_place     := $(RESULTS)/3_place.odb
STAGE_RESULT_cts       := $(RESULTS)/4_cts.odb
STAGE_RESULT_route     := $(RESULTS)/5_route.odb
STAGE_RESULT_final     := $(RESULTS)/6_final.gds
STAGE_ODB_floorplan    := 2_floorplan
STAGE_ODB_place        := 3_place
STAGE_ODB_cts          := 4_cts
STAGE_ODB_route        := 5_route
STAGE_ODB_final        := 6_final

.PHONY: synth floorplan place cts route final
synth:     $(STAGE_RESULT_synth)
floorplan: $(STAGE_RESULT_floorplan)
place:     $(STAGE_RESULT_place)
cts:       $(STAGE_RESULT_cts)
route:     $(STAGE_RESULT_route)
final:     $(STAGE_RESULT_final)

# Redo one stage now, whatever its stamps say
.PHONY: redo-floorplan redo-place redo-cts redo-route redo-final
redo-floorplan redo-place redo-cts redo-route redo-final: redo-%:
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
	ABSTRACT_ODB=$(RESULTS)/$(STAGE_ODB_$(ABSTRACT_FROM)).odb ABSTRACT_SDC=$(ABSTRACT_SDC) \
	ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(2)" ABSTRACT_OUT=$(ABSTRACT) ABSTRACT_TOP=$(TOP) \
	ABSTRACT_TREE=$(if $(filter place,$(ABSTRACT_FROM)),0,1) ABSTRACT_RC=$(LEVEL_PLATFORM_DIR)/setRC.tcl \
	ABSTRACT_SPEF=$(RESULTS)/$(STAGE_ODB_$(ABSTRACT_FROM)).spef FLOW_SCAN_CONTROLS_FREE=1 \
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
PICTURE_DEF  := $(DEFS)/$(STAGE_ODB_$(PICTURE_FROM)).def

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
	TIMING_ODB=$(RESULTS)/$(STAGE_ODB_$(TIMING_FROM)).odb TIMING_SDC=$(LEVEL_SDC_FILE) \
	TIMING_TREE=$(if $(filter floorplan place,$(TIMING_FROM)),0,1) TIMING_RC=$(LEVEL_PLATFORM_DIR)/setRC.tcl \
	TIMING_CORNERS="slow fast" TIMING_LIBS_slow="$(LEVEL_SLOW_LIB_FILES)" TIMING_LIBS_fast="$(LEVEL_FAST_LIB_FILES)" \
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

# The placed layout against the floorplan and scan targets
CHECK_FROM ?= place
.PHONY: check-floorplan
check-floorplan: $(STAGE_RESULT_$(CHECK_FROM))
	openroad -python -exit -no_splash scripts/check_floorplan.py --level $(LEVEL) \
	  --def $(DEFS)/$(STAGE_ODB_$(CHECK_FROM)).def --config $(CONFIG) \
	  --limits signoff/$(LEVEL).limits.toml --lef $(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) $(LEVEL_ADDITIONAL_LEFS)

# The check must miss a layout with one SRAM turned the wrong way.
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(STAGE_RESULT_$(CHECK_FROM))
	awk '!done && /RM_IHPSG13.*FIXED/ { sub(/\) W /, ") TURN ") || sub(/\) E /, ") W ") || sub(/\) N /, ") S ") \
	  || sub(/\) S /, ") N ") ; sub(/\) TURN /, ") E ") ; done = 1 } { print }' \
	  $(DEFS)/$(STAGE_ODB_$(CHECK_FROM)).def > $(DEFS)/turned_macro.def
	! openroad -python -exit -no_splash scripts/check_floorplan.py --level $(LEVEL) \
	  --def $(DEFS)/turned_macro.def --config $(CONFIG) --limits signoff/$(LEVEL).limits.toml \
	  --lef $(LEVEL_TECH_LEF) $(LEVEL_SC_LEF) $(LEVEL_ADDITIONAL_LEFS) | tee $(DEFS)/turned_macro.txt
	grep -q '^FAIL macros' $(DEFS)/turned_macro.txt

# The last netlist of the flow against the RTL. Macros and hardened
# blocks are compared at their pins.
EQUIV_FROM   ?= place
EQUIV_DIR     = $(realpath $(BUILD))/equivalence
EQUIV_LIBS    = $(abspath $(filter-out build/%,$(LEVEL_SLOW_LIB_FILES)))
EQUIV_CLOCKS  = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
EQUIV_RESETS  = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
                print(", ".join("%s: %d" % (r["port"], r["active"] == "high") for r in [d["reset"]] + d.get("more_resets", [])))' \
                $(DESIGN_JSON))
DESIGN_JSON   = $(if $(filter rxbf_top,$(LEVEL)),design.json,designs/$(LEVEL).json)
COMMA        := ,
SPACE        := $(subst ,, )

.PHONY: equivalence
equivalence: $(STAGE_RESULT_$(EQUIV_FROM))
	rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF_RUN) > $(EQUIV_DIR)/in/ref.log 2>&1
	NETLIST_ODB=$(RESULTS)/$(STAGE_ODB_$(EQUIV_FROM)).odb NETLIST_OUT=$(EQUIV_DIR)/in/placed.v \
	  $(PNR_RUN) flow/common/write_netlist.tcl > $(EQUIV_DIR)/in/netlist.log 2>&1
	sed -E -e '/^module $(TOP) *\(/,/\);/ s/ scan_out,//' -e 's/^( *)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/' \
	  $(EQUIV_DIR)/in/placed.v > $(EQUIV_DIR)/in/net.v
	$(EQUIV_RUN)

# ----------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------

.PHONY: all-levels
all-levels:
	for level in $(LEVELS) ; do $(MAKE) --no-print-directory LEVEL=$$level BUILD=build/$$level final ; done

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
	@echo "make synth|floorplan|place|cts|route|final|abstract|picture|check-floorplan LEVEL=name"
	@echo "make timing|check-floorplan-selftest LEVEL=name"
	@echo "make synth-count | all-levels | ci | tool-versions"
	@echo "levels: $(LEVELS)"
