# ==============================================================================
# write_netlist.tcl  Netlist of the latest layout stage
# ==============================================================================

read_db $::env(DB_FILE)

# Taps, fill and decap have no function and no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
