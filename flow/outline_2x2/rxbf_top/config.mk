# ----------------------------------------------------------------------
# config.mk
# Top settings of the two-row outline trial
# ----------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = rxbf_top
export DESIGN_NICKNAME = rxbf_top

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

# The sign-off design file holds the one list of the level's RTL. The
# partitions are hardened blocks here, timed by their own views.
export VERILOG_FILES       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_INCLUDE_DIRS = rtl
export SYNTH_BLACKBOXES     = rxbf_partition
export HARDENED_BLOCKS      = rxbf_partition
export SDC_FILE             = constraints/rxbf_top.func.sdc

# Re-read after the clock tree, when the port budgets move to the mean
# clock arrival.
export FLOW_SDC             = constraints/rxbf_top.func.sdc

# ----------------------------------------------------------------------
# Memories and partitions
# ----------------------------------------------------------------------

SRAM     = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

PARTITION       = rxbf_partition
PARTITION_BUILD ?= build/outline_2x2/$(PARTITION)
PARTITION_VIEWS ?= $(PARTITION_BUILD)/abstract
PARTITION_GDS   ?= $(PARTITION_BUILD)/results/ihp-sg13g2/$(PARTITION)/eco/6_final.gds

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_VIEWS)/$(PARTITION).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/$(PARTITION)_typ.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/$(PARTITION)_fast.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

export CORNERS = slow fast

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Across: a ring margin of 26.88 um, two partitions of 1,275.84 um with
# a channel of 29.76 um, a halo of 0.96 um, the east column of 324.96 um
# and the ring margin, 2,961.12 um in all. Up: a ring margin of 26.46
# um, the 8.82 um sample buffer strip, two partitions of 861.84 um with
# the band of 68.04 um between them, 2.52 um to the core's edge and the
# ring margin, 1,855.98 um in all (5.496 mm2, 1.595:1). The column is
# the keep-out's width in the core and a gap of 51.84 um, in which the
# 112 AXI wires drop beside the keep-out. The core is 477 rows.
export DIE_AREA  = 0 0 2961.12 1855.98
export CORE_AREA = 26.88 26.46 2934.24 1829.52

export MAKE_TRACKS          = flow/common/tracks.tcl
export POST_FLOORPLAN_TCL   = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = flow/outline_2x2/rxbf_top/macros.tcl
export POST_MACRO_PLACE_TCL = flow/outline_2x2/rxbf_top/pins.tcl
export MACRO_PLACE_HALO     = 10 10
export TAPCELL_TCL          = $(SCRIPTS_DIR)/noop.tcl
export PDN_TCL              = flow/outline_2x2/rxbf_top/pdn.tcl
export POST_PDN_TCL         = flow/rxbf_top/taps.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.68
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl

# The west partitions' buses cross the die to the column, so their long
# wires are sized and buffered for setup before the tree.
export POST_DETAIL_PLACE_TCL = flow/common/place_repair.tcl

# Two core chains and the AXI chain, at most 2,000 flops each. Chains 0
# to 15 run through the partitions.
export SCAN_CHAIN_PORTS  = 16 17 18
export SCAN_CHAIN_CLOCKS = clk clk s_axi_aclk
export SCAN_MAX_LENGTH   = 2000
export SCAN_NOT_LAST     = *u_core_reset_sync.stage1* *u_axi_reset_sync.stage1*

# scan_out is 0 outside shift mode, so the top's own chains end in an
# AND with test_mode, as the partitions' chains do in the RTL.
export SCAN_OUT_GATE     = test_mode

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/common/post_cts.tcl
export CLOCK_BALANCE_TCL      = flow/rxbf_top/clock_balance.tcl

# The SRAMs hold their inputs 0.85 ns after the clock at the slow corner.
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Signals stay on TopMetal1 and below, and TopMetal2 carries only the
# supply straps.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL     = flow/rxbf_top_b/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/outline_2x2/rxbf_top/diodes.tcl

# Decap cells break the kit's Metal1 rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
