# ----------------------------------------------------------------------
# config.mk
# Flow settings of the channel partition, outline B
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
# clock arrival, with the outputs' channel load.
export FLOW_SDC             = flow/rxbf_partition_b/constraints.tcl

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

# Outline B stacks the partitions in two rows of two beside an east
# column (specification, section 14). The partition takes the height of
# two stacked SRAMs with their halos and six rows above them, under the
# band along its control edge, and the width that the area bound leaves:
# 1,254.24 x 876.96 um (2,613 sites by 232 rows, 1.0999 mm2). The
# margin of 10 sites and one row carries the pins and no ring, since the
# top feeds the straps from above.
export DIE_AREA  = 0 0 1254.24 876.96
export CORE_AREA = 4.80 3.78 1249.44 873.18

# Macro halos: the pin edge keeps room for its 189 pin escapes, the
# other edges the least that keeps cells off the macro's metal.
export MACRO_PLACE_HALO = 5 5
export MACRO_PIN_HALO   = 10

export MAKE_TRACKS         = flow/common/tracks.tcl
export POST_FLOORPLAN_TCL  = flow/common/scan_swap.tcl
export IO_CONSTRAINTS      = flow/rxbf_partition_b/pins.tcl
export MACRO_PLACEMENT_TCL = flow/rxbf_partition_b/floorplan.tcl
export TAPCELL_TCL         = $(SCRIPTS_DIR)/noop.tcl
export PDN_TCL             = flow/rxbf_partition/pdn.tcl
export POST_PDN_TCL        = flow/rxbf_partition_b/lanes.tcl

# Supply straps on TopMetal1, which are the partition's supply pins
export PDN_STRAP_PITCH     = 75.6
export PDN_STRAP_WIDTH     = 6.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.68
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL        = flow/rxbf_partition_b/resize.tcl
export POST_DETAIL_PLACE_TCL = flow/common/place_repair.tcl

# Four chains of one clock domain, at most 2,000 flops each
export SCAN_CHAIN_PORTS  = 0 1 2 3
export SCAN_CHAIN_CLOCKS = clk clk clk clk
export SCAN_MAX_LENGTH   = 2000

# scan_out is 0 outside test mode, so each chain ends in an AND with
# test_mode, as the top's own chains do.
export SCAN_OUT_GATE     = test_mode

# Spare clusters for metal-only changes, one in every square of 180 um
# that holds logic, placed after the chains are stitched and held off
# them. Each cluster holds the mix below, by cell and count, with a tie
# cell for each spare. The flops hang on the core clock's port net, so
# that the tree reaches them.
export SPARE_SQUARE   = 180
export SPARE_MIX      = sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_1 1 \
                        sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_sdfrbpq_1 1
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_CLOCKS   = clk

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

# Signals stop at Metal5, so that the top's wires cross the partition
# on TopMetal1 between its supply straps.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = flow/common/fastroute.tcl

# Decap cells break the kit's Metal1 rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
