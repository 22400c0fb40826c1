# ============================================================================
# post_cts.tcl  Register files onto the tree, constraints again, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------------

# Nets of a clock tree below a root net, through buffers and inverters, with
# the count of inversions on the way. Clock gates start other clocks and are
# not entered.
proc tree_leaf_nets {root_net} {
  set leaves {}
  set queue [list [list $root_net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name]} {
        set out [[$iterm getInst] getFirstOutput]
        lappend queue [list [$out getNet] $inversions]
      } elseif {[string match INV* $name]} {
        set out [[$iterm getInst] getFirstOutput]
        lappend queue [list [$out getNet] [expr {$inversions + 1}]]
      } elseif {[$master isSequential]} {
        set has_register 1
      }
    }
    if {$has_register && $inversions % 2 == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each pin joins the leaf net of its own clock whose driver is nearest
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock net $root_name of $inst_name/$pin_name is gone"
  }
  # The pins lie on the macro's west edge
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  set best_distance -1
  foreach net [tree_leaf_nets $root] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "post_cts: %s/%s on %s, driver %.1f um away" $inst_name $pin_name \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# the constraints read once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
