# ----------------------------------------------------------------------
# rxbf_top_eco1.toml
# Sign-off configuration of the top with ECO 1
# ----------------------------------------------------------------------

include = ["signoff/rxbf_top.limits.toml", "signoff/rxbf_top.common.toml", "signoff/rxbf_top.modes.toml"]
design  = "eco/rxbf_top_eco1.json"

# ----------------------------------------------------------------------
# Views of the ECO
# ----------------------------------------------------------------------

# The synthesized netlist is that of the patched RTL, against which the
# changed layout is proved equal.
[files]
synth = "build/rxbf_top_eco1/synth/rxbf_top.v"
def   = "build/rxbf_top_eco1/def/8_eco1.def"
gds   = "build/rxbf_top_eco1/results/ihp-sg13g2/rxbf_top/base/6_final.gds"

# ----------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------

# The same check-only file as the top's, joined to the patched bench
[[extra_bench]]
top      = "rxbf_top_tb"
files    = ["build/rxbf_top_eco1/src/tb/rxbf_top_tb.sv", "build/rxbf_top_eco1/src/tb/rxbf_gate_checks.sv"]
inc      = ["build/rxbf_top_eco1/src/tb", "build/rxbf_top_eco1/src/rtl"]
plusargs = ["+test=workload", "+test=zones"]

# ----------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------

# The start is the top's final layout as the locked sources build it,
# with the TopMetal2 mend.
# Only spare cells change their connections, and only wiring on Metal4
# and below may differ, so the layers above it are held.
[frozen]
start  = "build/rxbf_top/def/8_tm2.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 1 connects spare cells of the top and routes their nets on Metal4 and below"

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
