# ----------------------------------------------------------------------
# config.mk
# Partition settings of the two-row outline trial
# ----------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = rxbf_partition
export DESIGN_NICKNAME = rxbf_partition

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

# The sign-off design file holds the one list of the level's RTL.
export VERILOG_FILES       := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rxbf_partition.json"))["files"]))')
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE             = constraints/rxbf_partition.func.sdc

# Re-read after the clock tree, when the port budgets move to the mean
# clock arrival.
export FLOW_SDC             = constraints/rxbf_partition.func.sdc

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

SRAM     = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

export CORNERS = slow fast

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Two rows of two partitions beside an east column (run record
# "Arrangements of the outline at 62% utilization"). The partition keeps
# its 1.10 mm2 and takes the least height that two stacked SRAMs with
# their halos leave, with a band of 13.06 um along the north edge in
# which the top runs buses on Metal5: 1,275.84 x 861.84 um (2,658 sites
# by 228 rows, 1.0996 mm2). The margin of 10 sites and one row carries
# the pins and no ring, since the top feeds the straps from above.
export DIE_AREA  = 0 0 1275.84 861.84
export CORE_AREA = 4.80 3.78 1271.04 858.06

# Macro halos: the pin edge keeps room for its 189 pin escapes, the
# other edges the least that keeps cells off the macro's metal.
export MACRO_PLACE_HALO = 5 5
export MACRO_PIN_HALO   = 10

export MAKE_TRACKS         = flow/common/tracks.tcl
export POST_FLOORPLAN_TCL  = flow/common/scan_swap.tcl
# The trial's pin and SRAM scripts are outline B's, which kept them.
export IO_CONSTRAINTS      = flow/rxbf_partition_b/pins.tcl
export MACRO_PLACEMENT_TCL = flow/rxbf_partition_b/floorplan.tcl
export TAPCELL_TCL         = $(SCRIPTS_DIR)/noop.tcl
export PDN_TCL             = flow/rxbf_partition/pdn.tcl
export POST_PDN_TCL        = flow/outline_2x2/rxbf_partition/lanes.tcl

# Supply straps on TopMetal1, which are the partition's supply pins
export PDN_STRAP_PITCH     = 75.6
export PDN_STRAP_WIDTH     = 6.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.68
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/common/place_repair.tcl

# Four chains of one clock domain, at most 2,000 flops each
export SCAN_CHAIN_PORTS  = 0 1 2 3
export SCAN_CHAIN_CLOCKS = clk clk clk clk
export SCAN_MAX_LENGTH   = 2000

# scan_out is 0 outside test mode, so each chain ends in an AND with
# test_mode, as the top's own chains do.
export SCAN_OUT_GATE     = test_mode

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too. At the tree builder's
# least distance of 151 um between buffers the tree was 29 cells deep
# and 2.3 ns late; at 400 um it is 13 deep and 2.0 ns late, for the same
# slack after repair.
export CTS_ARGS               = -sink_clustering_size 8 -distance_between_buffers 400
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/common/post_cts.tcl

# The SRAMs hold their inputs 0.85 ns after the clock at the slow corner.
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Signals stop at Metal5, so that the top's sample wires cross the
# partition on TopMetal1 between its supply straps.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = flow/common/fastroute.tcl

# Decap cells break the kit's Metal1 rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
