# ============================================================================
# post_route.tcl  Repair and reroute of the grade's routed block
# ============================================================================

# 1.0's slew and capacitance repair first
source [file join [file dirname [info script]] .. post_route.tcl]

# ----------------------------------------------------------------------------
# Nets at the router's last violations
# ----------------------------------------------------------------------------

# The router can end with a few markers at a register-file pin hemmed in by
# a supply strap. The nets named there lose their wires and are routed
# again from new guides, which gives the pin another access.
proc violation_nets {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange $line 1 end] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set names [violation_nets $drc_report]
  puts "post_route: round $round, [llength $names] nets at router violations: $names"
  if {[llength $names] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
