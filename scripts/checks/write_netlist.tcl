# ------------------------------------------------------------------------------
# write_netlist.tcl : write the netlist of a database
# ------------------------------------------------------------------------------

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
