# ----------------------------------------------------------------------
# rxbf_top.toml
# Sign-off configuration of the beamformer top level
# ----------------------------------------------------------------------

include = "signoff/rxbf_top.limits.toml"
design  = "design.json"

# s_axi_aclk comes from the source of clk, and each of its rising edges
# meets one of clk.
related_clocks = [["clk", "s_axi_aclk"]]

# ----------------------------------------------------------------------
# Views of the flow
# ----------------------------------------------------------------------

[files]
synth = "build/rxbf_top/synth/rxbf_top.v"
def   = "build/rxbf_top/def/6_final.def"
gds   = "build/rxbf_top/results/ihp-sg13g2/rxbf_top/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbf_top.shift.sdc"]

# ----------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rxbf_partition"
lef  = "build/rxbf_partition/abstract/rxbf_partition.lef"
gds  = "build/rxbf_partition/results/ihp-sg13g2/rxbf_partition/base/6_final.gds"
[macro.lib]
slow    = "build/rxbf_partition/abstract/rxbf_partition_slow.lib"
typical = "build/rxbf_partition/abstract/rxbf_partition_typ.lib"
fast    = "build/rxbf_partition/abstract/rxbf_partition_fast.lib"

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Shift mode bypasses both synchronizers, so the reset pins drive the
# flops directly while the tester holds them inactive.
[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "the reset synchronizers are bypassed in shift mode and both resets are held inactive"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
reason = "asynchronous assertion, release through the two-flop synchronizers"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's three chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Full load by default; the idle and half workloads are the variants
# -D workload=idle and -D workload=half.
[vars]
workload = "workload"

[power]
workload = "test=$workload"
