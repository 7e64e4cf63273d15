# ----------------------------------------------------------------------
# write_netlist.tcl
# Netlist of one stage's layout database
# ----------------------------------------------------------------------

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
