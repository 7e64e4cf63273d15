# ----------------------------------------------------------------------
# rxbf_top.common.toml
# Sign-off settings shared by the top and its ECOs
# ----------------------------------------------------------------------

# The flat top holds about 140,000 cells, so every tool gets three times
# its usual time.
patience = 3

# s_axi_aclk comes from the source of clk, and each of its rising edges
# meets one of clk.
related_clocks = [["clk", "s_axi_aclk"]]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The partitions hold their scan outputs at 0 in functional mode, which
# their timing views can't show, so the scan outputs keep the share of
# the period that shift mode gives them (10 ns of 50).
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.333]

# ----------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Each configuration names its own build of the partition.

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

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

# Each run prints the window of its steady part: the measured line of
# the full and half workloads, and the wait between lines at idle.
from_ns = "power_from_ns"
to_ns   = "power_to_ns"

# No macro_mw is given for rxbf_partition, because the command then takes
# each copy at the power of the partition's own whole run, and the top's
# grid carries that current as well.
