# ==============================================================================
# write_netlist.tcl  Netlist of the latest layout stage
# ==============================================================================

read_db $::env(DB_FILE)
write_verilog $::env(NETLIST_FILE)
