# ----------------------------------------------------------------------
# Makefile
# Build of the beamformer levels from RTL to layout views
# ----------------------------------------------------------------------

LEVEL         ?= rxbf_partition
LEVELS        := rxbf_partition rxbf_top
# Results repeat exactly only at one thread count, so it is fixed.
NUM_CORES     := 4
SIGNOFF_CORES ?= 8
FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk
ABSTRACT_FROM ?= final

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help
export PDK_ROOT FLOW_HOME

include tools/tools.mk
include tools/sim.mk

BUILD         ?= build/$(LEVEL)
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
# Mutant proofs
# ----------------------------------------------------------------------

# Survivors of the sign-off mutants check that no port shows are proved
# equal to the RTL, each in its own module. The last entry must be found
# different, so that the target is seen to fail on a real change.
MUTANT_PROOF_DIR := $(shell mkdir -p build/mutant_proofs && realpath build/mutant_proofs)
MUTANT_PROOFS    := $(shell python3 scripts/mutant_proofs.py list)
MUTANT_LIB        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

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
	  netlist=$(subst /$(LEVEL)/,/$$module/,$(RESULTS)/)6_final.v ; \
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

# Chain 1 runs through the partition's own flops, chain 17 through the top's.
SCAN_BROKEN_CHAIN = $(if $(LEVEL_HARDENED_BLOCKS),17,1)

# $(call scan_shift_run,NETLISTS,LOG)
scan_shift_run = timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST_FLAGS) $(SIM_INCLUDE) $(SCAN_DIR) \
                 $(SIM_TOP) rxbf_scan_shift_tb $(SIM_MODELS) $(1) tb/rxbf_scan_shift_tb.sv 2>&1 | tee $(2)

.PHONY: scan-shift
scan-shift:
	rm -rf $(SCAN_DIR)
	$(call copy_netlists,$(SCAN_MODULES),$(SCAN_DIR)/netlist)
	python3 scripts/scan_chains.py --top $(TOP) --netlist $(SCAN_NETLISTS) \
	  --header $(SCAN_DIR)/scan_chains.svh --report $(SCAN_DIR)/chains.txt
	$(call scan_shift_run,$(SCAN_NETLISTS),$(SCAN_DIR)/shift.log)
	grep -q '^PASS scan shift' $(SCAN_DIR)/shift.log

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
# Power at the three workloads
# ----------------------------------------------------------------------

# Each level's power is taken by the sign-off command on its final
# layout, once for each workload of the bench, and the chip's
# standard-cell power is summed over the top and the partition copies.
POWER_DIR       := build/power
POWER_WORKLOADS := workload idle half
POWER_REPORTS    = --top $(1)/rxbf_top-WORKLOAD/report.json --partition $(1)/rxbf_partition-WORKLOAD/report.json

.PHONY: power-workloads power-ratios power-ratios-selftest
power-workloads:
	@mkdir -p $(POWER_DIR)
	for level in $(LEVELS) ; do \
	  for workload in $(POWER_WORKLOADS) ; do \
	    signoff run signoff/$$level.toml --only power -D workload=$$workload -j $(NUM_CORES) \
	      --out $(POWER_DIR)/$$level-$$workload | tee $(POWER_DIR)/$$level-$$workload.txt ; \
	  done ; \
	done

power-ratios:
	python3 scripts/power_ratios.py $(call POWER_REPORTS,$(POWER_DIR)) | tee $(POWER_DIR)/ratios.txt

# The ratios must fail with the top and partition idle power ten times over.
power-ratios-selftest:
	rm -rf $(POWER_DIR)/selftest
	for report in $(POWER_DIR)/*-*/report.json ; do \
	  name=$$(basename $$(dirname $$report)) ; mkdir -p $(POWER_DIR)/selftest/$$name ; \
	  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); f = r["figures"]; \
	    f["power_mw"] = f["macro_power_mw"] + 10 * (f["power_mw"] - f["macro_power_mw"]) if "idle" in sys.argv[2] else f["power_mw"]; \
	    json.dump(r, open(sys.argv[2], "w"))' $$report $(POWER_DIR)/selftest/$$name/report.json ; \
	done
	! python3 scripts/power_ratios.py $(call POWER_REPORTS,$(POWER_DIR)/selftest) | tee $(POWER_DIR)/selftest/ratios.txt
	grep -q '^idle .* FAIL$$' $(POWER_DIR)/selftest/ratios.txt
	@echo "power ratio self-test: ten times the idle power failed"

# ----------------------------------------------------------------------
# Flat timing of both levels
# ----------------------------------------------------------------------

# The top and its partitions are timed together from their routed
# netlists and parasitics, one session per mode and corner. By default
# they come from the sign-off runs of both levels (their --out folders),
# and FLAT_FROM=flow takes the flow's last results instead.
FLAT_FROM              ?= signoff
FLAT_DIR               := build/flat
FLAT_MODES             ?= func shift
FLAT_CORNERS           ?= slow fast
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_TOP_OUT           ?= build/signoff/rxbf_top
FLAT_PARTITION_OUT     ?= build/signoff/rxbf_partition

# Partition views are left out, so that each instance links to its
# netlist.
FLAT_LIBS_slow := $(filter-out build/%,$(LEVEL_SLOW_LIB_FILES))
FLAT_LIBS_fast := $(filter-out build/%,$(LEVEL_FAST_LIB_FILES))
flat_corner     = $(patsubst sg13g2_stdcell_%.lib,%,$(filter sg13g2_stdcell_%.lib,$(notdir $(FLAT_LIBS_$(1)))))
flat_results    = build/$(1)/results/ihp-sg13g2/$(1)/base

ifeq ($(FLAT_FROM),signoff)
FLAT_STRAY_LIMIT ?= 10
flat_netlist = $(FLAT_$(1)_OUT)/layout/final.v
flat_spef    = $(FLAT_$(1)_OUT)/parasitics/$(call flat_corner,$(2)).spef
else ifeq ($(FLAT_FROM),flow)
# The flow writes one extraction, which serves both corners. Its
# netlists leave out the antenna diodes that its parasitics still hold,
# 424 at the partitions' inputs and the router's own, so their pins are
# allowed as strays.
FLAT_STRAY_LIMIT ?= 500
flat_netlist = $(call flat_results,$(FLAT_LEVEL_$(1)))/6_final.v
flat_spef    = $(call flat_results,$(FLAT_LEVEL_$(1)))/6_final.spef
else
$(error FLAT_FROM must be signoff or flow)
endif
FLAT_LEVEL_TOP       := rxbf_top
FLAT_LEVEL_PARTITION := rxbf_partition

FLAT_ENV = FLAT_RUN="$(PNR_RUN)" FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" \
           FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_STRAY_LIMIT=$(FLAT_STRAY_LIMIT) \
           FLAT_TOP_NETLIST=$(call flat_netlist,TOP) FLAT_PARTITION_NETLIST=$(call flat_netlist,PARTITION) \
           $(foreach mode,func shift,FLAT_SDC_$(mode)=constraints/rxbf_top.$(mode).sdc) \
           $(foreach corner,slow fast,FLAT_LIBS_$(corner)="$(FLAT_LIBS_$(corner))" \
             FLAT_TOP_SPEF_$(corner)=$(call flat_spef,TOP,$(corner)) \
             FLAT_PARTITION_SPEF_$(corner)=$(call flat_spef,PARTITION,$(corner)))

.PHONY: flat-timing
flat-timing:
	$(FLAT_ENV) FLAT_OUT=$(FLAT_DIR)/$(FLAT_FROM) scripts/flat_timing.sh

# The check must fail on four bad inputs: the functional constraints at
# a 5 ns period, the top's parasitics with 400 nets taken out, missing
# partition parasitics, and the top's netlist in place of the
# partition's, which leaves the partitions unlinked.
FLAT_SELFTEST := $(FLAT_DIR)/selftest
FLAT_SELFTEST_ENV = $(FLAT_ENV) FLAT_MODES=func FLAT_CORNERS=slow

.PHONY: flat-timing-selftest
flat-timing-selftest:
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
	! $(FLAT_SELFTEST_ENV) FLAT_PARTITION_SPEF_slow=$(FLAT_SELFTEST)/missing.spef \
	  FLAT_OUT=$(FLAT_SELFTEST)/missing_spef scripts/flat_timing.sh
	grep '^FLAT func slow FAIL missing input' $(FLAT_SELFTEST)/missing_spef/func_slow.log
	! $(FLAT_SELFTEST_ENV) FLAT_PARTITION_NETLIST=$(call flat_netlist,TOP) \
	  FLAT_OUT=$(FLAT_SELFTEST)/unlinked scripts/flat_timing.sh
	grep '^FLAT func slow FAIL u_partition0 is not linked to its netlist' $(FLAT_SELFTEST)/unlinked/func_slow.log
	@echo "flat timing self-test: every bad input failed"

# ----------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------

.PHONY: all-levels
all-levels:
	for level in $(LEVELS) ; do $(MAKE) --no-print-directory LEVEL=$$level BUILD=build/$$level final ; done

# Every level to GDS, a whole sign-off run of each, partition first, and
# the project's own checks of the results. A failing step stops nothing
# after it, and the target fails at the end if any step failed.
SIGNOFF_STEPS := $(foreach level,$(LEVELS),signoff-$(level)) \
                 $(foreach level,$(LEVELS),scan-shift-$(level)) x-check flat-timing power-check \
                 mutant-proofs

.PHONY: signoff $(SIGNOFF_STEPS)
signoff: all-levels
	failed= ; for step in $(SIGNOFF_STEPS) ; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step" ; \
	done ; \
	if [ -n "$$failed" ] ; then echo "failed:$$failed" ; exit 1 ; fi

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) | tee build/signoff/$*.txt
	grep -q '^SIGNOFF PASS' build/signoff/$*.txt

$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%:
	$(MAKE) --no-print-directory scan-shift LEVEL=$*

power-check: power-workloads
	$(MAKE) --no-print-directory power-ratios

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
	@echo "make scan-shift|scan-shift-selftest LEVEL=name"
	@echo "make x-check | x-check-selftest | flat-timing | flat-timing-selftest | mutant-proofs"
	@echo "make power-workloads | power-ratios | power-ratios-selftest | signoff"
	@echo "make synth-count | all-levels | ci | tool-versions"
	@echo "levels: $(LEVELS)"
