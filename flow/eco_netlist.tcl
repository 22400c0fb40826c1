# ============================================================================
# eco_netlist.tcl  The ECO's netlist change on the 1.0 synthesized netlist
# ============================================================================

# 1.0 netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST_START)
link_design $::env(DESIGN_NAME)

# The scan swap of the layout wrote the register names without escapes,
# and the splice finds them by those names.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first "\\" $name] >= 0} {
    $inst rename [string map {"\\" ""} $name]
  }
}

# The same splice as on the routed database
source $::env(ECO_SPLICE)
puts "eco_netlist: [llength $eco_insts] cells added"

write_verilog $::env(ECO_NETLIST)
