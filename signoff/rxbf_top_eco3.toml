# ----------------------------------------------------------------------
# rxbf_top_eco3.toml
# Sign-off configuration of the top with ECO 3
# ----------------------------------------------------------------------

include = ["signoff/rxbf_top.limits.toml", "signoff/rxbf_top.common.toml"]
design  = "eco/rxbf_top_eco3.json"

# ----------------------------------------------------------------------
# Views of the ECO
# ----------------------------------------------------------------------

# The synthesized netlist is that of the patched RTL, against which the
# changed layout is proved equal.
[files]
synth = "build/rxbf_top_eco3/synth/rxbf_top.v"
def   = "build/rxbf_top_eco3/def/8_eco3.def"
gds   = "build/rxbf_top_eco3/results/ihp-sg13g2/rxbf_top/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The functional constraints are the patched copy, with the bank reset's
# paths.
[[mode]]
name = "func"
sdc  = ["build/rxbf_top_eco3/src/constraints/rxbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbf_top.shift.sdc"]

# ----------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------

# The same check-only file as the top's, joined to the patched bench
[[extra_bench]]
top      = "rxbf_top_tb"
files    = ["build/rxbf_top_eco3/src/tb/rxbf_top_tb.sv", "build/rxbf_top_eco3/src/tb/rxbf_gate_checks.sv"]
inc      = ["build/rxbf_top_eco3/src/tb", "build/rxbf_top_eco3/src/rtl"]
plusargs = ["+test=workload", "+test=zones"]

# ----------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------

# The start is the top's layout with ECO 2 as the locked sources and the
# patches of ECO 1 and ECO 2 build it. Only spare cells and the pins that
# the change moves change their connections, and only wiring on Metal5
# and below may differ, so the top metals and their vias are held.
[frozen]
start  = "build/rxbf_top_eco2/def/8_eco2.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 3 connects spare cells of the top, two of them flops of a synchronizer, moves reset and data pins onto them, and routes the changed nets on Metal5 and below"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

[[macro]]
name = "rxbf_partition"
lef  = "build/rxbf_partition/abstract/rxbf_partition.lef"
gds  = "build/rxbf_partition/results/ihp-sg13g2/rxbf_partition/eco/6_final.gds"
[macro.lib]
slow    = "build/rxbf_partition/abstract/rxbf_partition_slow.lib"
typical = "build/rxbf_partition/abstract/rxbf_partition_typ.lib"
fast    = "build/rxbf_partition/abstract/rxbf_partition_fast.lib"
