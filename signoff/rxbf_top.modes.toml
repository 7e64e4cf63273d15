# ----------------------------------------------------------------------
# rxbf_top.modes.toml
# Modes of the top up to ECO 2
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxbf_top.shift.sdc"]
