# ----------------------------------------------------------------------
# rxbf_partition.toml
# Sign-off configuration of the channel partition
# ----------------------------------------------------------------------

include = "signoff/rxbf_partition.limits.toml"
design  = "designs/rxbf_partition.json"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
