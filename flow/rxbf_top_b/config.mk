# ----------------------------------------------------------------------
# config.mk
# Flow settings of the beamformer top level, outline B
# ----------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = rxbf_top
export DESIGN_NICKNAME = rxbf_top

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

# Outline B carries the function of release 1.4: the locked RTL with the
# ECO 1 patch, as the ECO's design file lists it under its build folder.
# The patch leaves the header alone, so it is read from rtl. The
# partitions are hardened blocks here, timed by their own views.
export VERILOG_FILES       := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/rxbf_top_eco1.json"))["files"]))')
export VERILOG_INCLUDE_DIRS = rtl
export SYNTH_BLACKBOXES     = rxbf_partition
export HARDENED_BLOCKS      = rxbf_partition
export HARDENED_BLOCK_LEVELS = rxbf_partition_b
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
PARTITION_VIEWS ?= build/rxbf_partition_b/abstract
PARTITION_GDS   ?= build/rxbf_partition_b/results/ihp-sg13g2/$(PARTITION)/eco/6_final.gds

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

# Across: a ring margin of 26.88 um, two partitions of 1,254.24 um with
# a plain channel of 22.56 um, the east column of 351.36 um and the ring
# margin, 2,936.16 um in all. Up: a ring margin of 26.46 um, the sample
# strip of 12.60 um, two partitions of 876.96 um with a plain channel of
# 28.98 um, and a margin of 30.24 um, 1,852.20 um in all (5.438 mm2,
# 1.585:1). The north margin is wider than the ring needs, so that the
# north row's sample wires drop from TopMetal1 to their pins between the
# ring and the partitions. The core is 475 rows (specification,
# section 14).
export DIE_AREA  = 0 0 2936.16 1852.20
export CORE_AREA = 26.88 26.46 2909.28 1821.96

export MAKE_TRACKS          = flow/common/tracks.tcl
export POST_FLOORPLAN_TCL   = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = flow/rxbf_top_b/macros.tcl
export POST_MACRO_PLACE_TCL = flow/rxbf_top_b/pins.tcl
export MACRO_PLACE_HALO     = 10 10
export TAPCELL_TCL          = $(SCRIPTS_DIR)/noop.tcl
export PDN_TCL              = flow/rxbf_top_b/pdn.tcl
export POST_PDN_TCL         = flow/rxbf_top/taps.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL        = flow/rxbf_top_b/resize.tcl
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

# Spare clusters for metal-only changes, one in every square of 180 um
# that holds logic, placed after the chains are stitched and held off
# them. Each cluster holds the mix below, by cell and count, with a tie
# cell for each spare. The flops hang on a clock port's net, so that the
# tree reaches them: on s_axi_aclk in the squares that hold the AXI
# slave, on clk elsewhere.
export SPARE_SQUARE   = 180
export SPARE_MIX      = sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_1 1 \
                        sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_sdfrbpq_1 1
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_CLOCKS   = clk s_axi_aclk=u_axi_slave*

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
export PRE_GLOBAL_ROUTE_TCL = flow/rxbf_top_b/diodes.tcl
export POST_DETAIL_ROUTE_TCL = flow/rxbf_top_b/release.tcl

# Decap cells break the kit's Metal1 rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
