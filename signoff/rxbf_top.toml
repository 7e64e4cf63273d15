# ----------------------------------------------------------------------
# rxbf_top.toml
# Sign-off configuration of the beamformer top level
# ----------------------------------------------------------------------

include = ["signoff/rxbf_top.limits.toml", "signoff/rxbf_top.common.toml", "signoff/rxbf_top.modes.toml"]
design  = "design.json"

# ----------------------------------------------------------------------
# Views of the flow
# ----------------------------------------------------------------------

[files]
synth = "build/rxbf_top/synth/rxbf_top.v"
def   = "build/rxbf_top/def/7_eco.def"
gds   = "build/rxbf_top/results/ihp-sg13g2/rxbf_top/eco/6_final.gds"

# ----------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------

# The top's bench again, with a check-only file that binds monitors to
# the kit's clock gates. It observes the channels' test gates, whose
# schedule no port shows, and drives nothing. The main bench may not
# reach inside the design, so the file joins this bench alone.
[[extra_bench]]
top      = "rxbf_top_tb"
files    = ["tb/rxbf_top_tb.sv", "tb/rxbf_gate_checks.sv"]
inc      = ["tb", "rtl"]
plusargs = ["+test=workload", "+test=zones"]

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
