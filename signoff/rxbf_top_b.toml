# ----------------------------------------------------------------------
# rxbf_top_b.toml
# Sign-off configuration of the top, outline B
# ----------------------------------------------------------------------

include = ["signoff/rxbf_top.limits.toml", "signoff/rxbf_top.common.toml", "signoff/rxbf_top.modes.toml"]
design  = "eco/rxbf_top_eco1.json"

# ----------------------------------------------------------------------
# Views of the flow
# ----------------------------------------------------------------------

# Outline B carries release 1.4's function, the RTL with ECO 1's patch.
[files]
synth = "build/rxbf_top_b/synth/rxbf_top.v"
def   = "build/rxbf_top_b/def/7_eco.def"
gds   = "build/rxbf_top_b/results/ihp-sg13g2/rxbf_top/eco/6_final.gds"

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
# Partition
# ----------------------------------------------------------------------

[[macro]]
name = "rxbf_partition"
lef  = "build/rxbf_partition_b/abstract/rxbf_partition.lef"
gds  = "build/rxbf_partition_b/results/ihp-sg13g2/rxbf_partition/eco/6_final.gds"
[macro.lib]
slow    = "build/rxbf_partition_b/abstract/rxbf_partition_slow.lib"
typical = "build/rxbf_partition_b/abstract/rxbf_partition_typ.lib"
fast    = "build/rxbf_partition_b/abstract/rxbf_partition_fast.lib"

# ----------------------------------------------------------------------
# Outline B
# ----------------------------------------------------------------------

# The area goal of outline B
[[goal]]
figure = "die_area_um2"
max    = 5500000
