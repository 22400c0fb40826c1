# ============================================================================
# eco.tcl  Functional ECO on the routed 1.0 database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Cells of 1.0
# ----------------------------------------------------------------------------

# Every placed cell of 1.0 is locked while the new cells are legalized, so
# that only the new ones move. Fillers are taken out first and put back once
# the wires are done.
remove_fillers
set old_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_insts $inst
  }
}
puts "eco: [llength $old_insts] placed cells of 1.0"

# Places and masters of 1.0, checked after each step
set old_places {}
foreach inst $old_insts {
  lappend old_places [list $inst {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc check_old {old_places step} {
  set changed {}
  foreach record $old_places {
    lassign $record inst x y master
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne [list $x $y $master]} {
      lappend changed [$inst getName]
    }
  }
  puts "eco: after $step, [llength $changed] cells of 1.0 changed [lrange $changed 0 9]"
  return $changed
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# New logic
# ----------------------------------------------------------------------------

source $::env(ECO_SPLICE)
global_connect
puts "eco: [llength $eco_insts] cells added, [llength $eco_nets] nets touched"

# Each new cell starts at the centre of the pins that it shares with other
# new cells and with the anchor registers, taken in turns so that a cell fed
# by new cells sees their places. Registers whose outputs are tapped are
# left out: their values are ready early in the clock, and their wires can
# be long.
proc pin_centre {inst members} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE" || $owner ni $members} continue
      set box [$owner getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A new cell that drives a register's D pin starts on that register, since
# the old next value arrives late and the wire to the pin must stay short.
set seeded {}
foreach inst $eco_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] in $eco_anchors} {
        $inst setLocation {*}[[$other getInst] getLocation]
        $inst setPlacementStatus PLACED
        lappend seeded $inst
      }
    }
  }
}

set members [concat $eco_insts $eco_anchors]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $eco_insts {
    if {$inst in $seeded} continue
    set centre [pin_centre $inst $members]
    if {$centre eq {}} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new cells with every cell of 1.0 locked
proc place_new {old_insts} {
  foreach inst $old_insts {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $old_insts {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_new $old_insts
check_old $old_places placement

# ----------------------------------------------------------------------------
# Repair of the new logic alone
# ----------------------------------------------------------------------------

# Cells and nets of 1.0 are held, so that repair can only size the new
# cells and buffer the nets that the ECO touched. Taps on registers far
# from the new logic, such as the engines' entry flags, need buffers.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $eco_insts {
  unset_dont_touch [get_cells -quiet [$inst getName]]
}
foreach eco_net $eco_nets {
  unset_dont_touch [get_nets -quiet [$eco_net getName]]
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
check_old $old_places repair_design
# The margin stands for the wires still to come. Cell moves and the last
# steps of repair, which may touch the clock tree, stay off.
# Placement estimates show misses on paths of 1.0 that the routed wires do
# not have, and those cells are held, so every end within reach is taken.
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 50 -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_last_gasp
check_old $old_places repair_timing
place_new $old_insts
check_old $old_places legalization
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# The incremental session takes the wires off every net whose pins changed
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
if {[llength [check_old $old_places routing]] > 0} {
  error "eco: cells of 1.0 were moved or resized"
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
