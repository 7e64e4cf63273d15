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
def   = "build/rxbf_top/def/8_tm2.def"
gds   = "build/rxbf_top/results/ihp-sg13g2/rxbf_top/tm2/6_final.gds"

# ----------------------------------------------------------------------
# TopMetal2 mend
# ----------------------------------------------------------------------

# The final layout is the flow's last one with the TopMetal2 mend, which
# narrows the VDD upright of each pair of wide TopMetal2 lines closer
# than the kit's rule TM2.bR allows, with its TopVia2 arrays and one tap
# of VDD. Every layer below TopVia2 is held, and VDD alone is excepted:
# each TopVia2 array drawn again has a smaller TopMetal1 pad, inside the
# ring's TopMetal1 side under it.
[frozen]
start  = "build/rxbf_top/def/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["VDD"]
reason = "the TopMetal2 mend narrows wide TopMetal2 lines of VDD with their TopVia2 arrays, whose TopMetal1 pads shrink inside the ring, and one tap of VDD"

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
