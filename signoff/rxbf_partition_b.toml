# ----------------------------------------------------------------------
# rxbf_partition_b.toml
# Sign-off configuration of the channel partition, outline B
# ----------------------------------------------------------------------

include = "signoff/rxbf_partition.limits.toml"

# The whole and release runs read designs/rxbf_partition.json, whose
# bench is the partition's own (tb/rxbf_partition_tb.sv), and take the
# full-load power from its run test=workload. The idle and half power of
# each copy comes from the top's bench, through the design files that
# scripts/partition_designs.py writes for -D design=rxbf_partition.u_partition0
# to u_partition3.
design  = "designs/$design.json"

# ----------------------------------------------------------------------
# Views of the flow
# ----------------------------------------------------------------------

[files]
synth = "build/rxbf_partition_b/synth/rxbf_partition.v"
def   = "build/rxbf_partition_b/def/7_eco.def"
gds   = "build/rxbf_partition_b/results/ihp-sg13g2/rxbf_partition/eco/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxbf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbf_partition.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The outside of a pin takes two thirds of the clock period and the
# partition one third, counted from the mean clock arrival. The reset
# and scan controls are split the other way, because their inside part
# is the buffer tree to every register.
[[timing.port]]
name     = ["rst_n", "test_mode", "scan_en"]
modes    = ["func"]
input_ns = [0.0, 2.222]

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "sg13g2_buf_2"
load_ff   = 20.0
input_ns  = [0.0, 4.444]
output_ns = [0.0, 4.444]

# Scan shift at 50 ns
[[timing.port]]
name      = "*"
modes     = ["shift"]
driver    = "sg13g2_buf_2"
load_ff   = 20.0
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Full load by default. The idle and half workloads are the variants
# -D workload=idle and -D workload=half of a copy's design file.
[vars]
workload = "workload"
design   = "rxbf_partition"

[power]
workload = "test=$workload"

# Each run prints the window of its steady part: the measured line of
# the full and half workloads, and the wait between lines at idle.
from_ns = "power_from_ns"
to_ns   = "power_to_ns"

# ----------------------------------------------------------------------
# Outline B
# ----------------------------------------------------------------------

# The partition of outline B keeps the locked bound of 1.10 mm2.
[[goal]]
figure = "die_area_um2"
max    = 1100000
