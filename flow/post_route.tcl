# ============================================================================
# post_route.tcl  Repair and reroute of the routed block
# ============================================================================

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

proc reroute_violations {} {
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
}

# A short among the markers makes extraction refuse the layout, so they
# are routed again before the wires are extracted, and once more after the
# repair below has routed its nets.
set eco_results $::env(RESULTS_DIR)
orfs_write_db $eco_results/5_2_route_pre_eco.odb
reroute_violations

# ----------------------------------------------------------------------------
# Slew repair on the extracted wires
# ----------------------------------------------------------------------------

# The constraints hold scan_en at 0, so the timer takes its tree for a
# constant and no repair looks at its slews, which sign-off checks in both
# modes: a chain of small inverters gave 348 ps against 320 ps in R16. The
# wires are extracted, the tree is repaired with the case analysis lifted,
# and the changed nets are routed again.

# The timer sees extracted parasitics once they are read back as SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_results/5_2_route_eco.spef
read_spef $eco_results/5_2_route_eco.spef
unset_case_analysis [get_ports scan_en]

set slew_before [sta::max_slew_violation_count]
set cap_before  [sta::max_capacitance_violation_count]
puts "post_route: $slew_before slew and $cap_before capacitance violations after routing"

if {$slew_before + $cap_before > 0} {
  global_route -start_incremental
  repair_design -slew_margin $::env(POST_ROUTE_SLEW_MARGIN) -cap_margin $::env(POST_ROUTE_CAP_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_results/5_2_route_eco.spef
  read_spef $eco_results/5_2_route_eco.spef
  set slew_after [sta::max_slew_violation_count]
  set cap_after  [sta::max_capacitance_violation_count]
  puts "post_route: $slew_after slew and $cap_after capacitance violations after the repair"
}
set_case_analysis 0 [get_ports scan_en]

reroute_violations
