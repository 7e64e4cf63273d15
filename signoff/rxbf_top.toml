# ----------------------------------------------------------------------
# rxbf_top.toml
# Sign-off configuration of the beamformer top level
# ----------------------------------------------------------------------

include = "signoff/rxbf_top.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
