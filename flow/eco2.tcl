# ============================================================================
# eco2.tcl  Functional ECO on a routed database, logic replaced
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# New logic and the logic that it replaces
# ----------------------------------------------------------------------------

# Fillers are taken out first and put back once the wires are done
remove_fillers
global_route -start_incremental

source $::env(ECO_SPLICE)
global_connect
puts "eco: [llength $eco_insts] cells added, [llength $eco_nets] nets touched"

# The pins that the new logic took over leave cones without a load behind
# them. Their cells are removed up to registers, macros and any cell whose
# output still has a load.
proc remove_unloaded {net_names keep} {
  set block [ord::get_db_block]
  set removed {}
  set work $net_names
  while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE" || $inst in $keep} continue
    set outputs {}
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
        if {[llength [$pin_net getITerms]] > 1 || [llength [$pin_net getBTerms]] > 0} { set used 1 }
      } else {
        lappend inputs [$pin_net getName]
      }
    }
    if {$used} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[$output getWire] ne "NULL"} { odb::dbWire_destroy [$output getWire] }
      odb::dbNet_destroy $output
    }
    lappend work {*}$inputs
  }
  return $removed
}

set released {}
foreach released_net $eco_released {
  if {$released_net ne "NULL"} { lappend released [$released_net getName] }
}
set removed [remove_unloaded $released $eco_insts]
puts "eco: [llength $removed] cells removed"
foreach name $removed {
  puts "eco: removed $name"
}

# ----------------------------------------------------------------------------
# Cells of the start
# ----------------------------------------------------------------------------

# Every placed cell of the start is locked while the new cells are
# legalized, so that only the new ones move
set old_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_insts $inst
  }
}
puts "eco: [llength $old_insts] placed cells kept"

# Places and masters of the start, checked after each step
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
  puts "eco: after $step, [llength $changed] cells of the start changed [lrange $changed 0 9]"
  return $changed
}

# Repair of the new logic also sized some cells of the start, against its
# own settings. They are put back to their masters and places before the
# new cells are legalized, which leaves the start's routing as it was.
proc restore_old {old_places} {
  set db [ord::get_db]
  set restored 0
  foreach record $old_places {
    lassign $record inst x y master
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      incr restored
    }
    if {[$inst getLocation] ne [list $x $y]} {
      $inst setLocation $x $y
      incr restored
    }
  }
  puts "eco: $restored changes to cells of the start taken back"
}

# Each net that the new logic taps gets a buffer beside its driver, which
# alone drives the new pins, so that the new wires load no cell of the
# start. Without it, a weak register with a long tap lost 40 ps on its own
# paths. The buffer is strong enough for a wire across the block.
set db [ord::get_db]
set isolation_master [$db findMaster BUFx4f_ASAP7_75t_L]
set isolated {}
set index 0
foreach tapped_net [lsort -unique $eco_tapped] {
  set driver NULL
  set new_loads {}
  set old_loads 0
  foreach iterm [$tapped_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm getInst] in $eco_insts} {
      lappend new_loads $iterm
    } else {
      incr old_loads
    }
  }
  if {$driver eq "NULL" || $old_loads == 0 || [llength $new_loads] == 0} continue
  set branch [odb::dbNet_create $block "${eco_prefix}/tap_$index"]
  set buffer [odb::dbInst_create $block $isolation_master "${eco_prefix}/tap_buffer_$index"]
  [$buffer findITerm A] connect $tapped_net
  [$buffer findITerm Y] connect $branch
  foreach load $new_loads {
    $load disconnect
    $load connect $branch
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend eco_insts $buffer
  lappend eco_nets $branch
  lappend isolated $buffer
  incr index
}
global_connect
puts "eco: [llength $isolated] tapped nets buffered at their drivers"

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

# A new cell that drives a pin taken over starts on that pin's cell, since
# the flag is due late in the clock and the wire to the pin must stay short.
set seeded $isolated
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

# The tap buffers stand at the far drivers and pull no new cell there
set members $eco_anchors
foreach inst $eco_insts {
  if {$inst ni $isolated} {
    lappend members $inst
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $eco_insts {
    if {$inst in $seeded} continue
    set centre [pin_centre $inst $members]
    if {$centre eq {}} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new cells with every cell of the start locked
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

# Cells and nets of the start are held, so that repair can only size the new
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
# Taps from the framing band cross half the block, so new wires are cut
# into lengths of 40 um, and slews are kept a fifth under their limit.
estimate_parasitics -placement
repair_design -max_wire_length 40 -slew_margin 20
check_old $old_places repair_design
restore_old $old_places
# The margin stands for the wires still to come. Cell moves and the last
# steps of repair, which may touch the clock tree, stay off.
# Placement estimates show misses on paths of the start that the routed wires do
# not have, and those cells are held, so every end within reach is taken.
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves \
  -skip_last_gasp
check_old $old_places repair_timing
restore_old $old_places
place_new $old_insts
check_old $old_places legalization
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# The incremental session takes the wires off every net whose pins changed
proc route_changed {old_places step} {
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }
  if {[llength [check_old $old_places $step]] > 0} {
    error "eco: cells of the start were moved or resized"
  }
}
route_changed $old_places routing

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

# In a full region the new cells stand further apart than the placement
# estimate allows for, so the new logic is repaired once more on extracted
# wires, and the nets that changed are routed again. The technology LEF has
# no cut resistance, so the platform's values are set first, in ohms.
set rc [open $::env(SET_RC_TCL)]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
  }
}
close $rc
define_process_corner -ext_model_index 0 X
proc report_new_logic {step} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set ends [get_pins -hierarchical *free_low_q*/D]
  set path [lindex [find_timing_paths -path_delay max -to $ends] 0]
  puts [format "eco: %s, worst setup slack into the refusal flags %.1f ps" $step [get_property $path slack]]
  report_checks -path_delay max -to $ends -format full -fields {fanout cap slew} -digits 1
  report_worst_slack -max -digits 1
}
report_new_logic "after routing"

for {set round 1} {$round <= 2} {incr round} {
  # Repair has removed some new buffers since, so the new cells and nets are
  # found again as those that are not the start's
  set old_names [dict create]
  foreach record $old_places {
    dict set old_names [[lindex $record 0] getName] 1
  }
  set eco_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $old_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      lappend eco_insts $inst
    }
  }
  # Only nets that new cells drive may change: the tapped nets of the start
  # now feed their tap buffers and keep their wires
  set eco_nets {}
  foreach inst $eco_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend eco_nets [$iterm getNet]
      }
    }
  }

  global_route -start_incremental
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst $eco_insts {
    unset_dont_touch [get_cells -quiet [$inst getName]]
  }
  foreach eco_net $eco_nets {
    unset_dont_touch [get_nets -quiet [$eco_net getName]]
  }
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_last_gasp
  check_old $old_places "repair on routed wires, round $round"
  restore_old $old_places
  place_new $old_insts
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  route_changed $old_places "routing again, round $round"
  report_new_logic "after routing again, round $round"
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# New wires beside a clock branch can slow it past the insertion target,
# which the start met by a picosecond or two. The branch buffer two levels
# above each clk_lnk sink that arrives later than ECO_INSERTION_PS then
# takes the low-threshold master of the same size, which has the same
# outline and pins, so no wire changes. A whole branch moves, so the skew
# among its sinks stays as it was.
if {[env_var_exists_and_non_empty ECO_INSERTION_PS]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*"] -filter "direction == input"]
  set branches [dict create]
  set late 0
  set latest 0.0
  foreach pin [concat [all_registers -clock_pins] $macro_pins] {
    if {"clk_lnk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    if {[get_property $pin arrival_max_rise] <= $::env(ECO_INSERTION_PS)} continue
    incr late
    set driver $pin
    for {set level 0} {$level < 2} {incr level} {
      set clock_net [get_nets -of_objects $driver]
      set driver [get_pins -of_objects $clock_net -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      set driver [get_pins -of_objects $cell -filter "direction == input"]
    }
    dict set branches [get_full_name $cell] 1
  }
  foreach name [dict keys $branches] {
    set branch [$block findInst $name]
    set master [[$branch getMaster] getName]
    if {[regsub {_R$} $master {_L} faster]} {
      $branch swapMaster [$db findMaster $faster]
      puts "eco: clock branch $name from $master to $faster"
    }
  }
  puts [format "eco: latest clk_lnk sink at %.1f ps, %d later than %s ps, %d branches" $latest $late \
          $::env(ECO_INSERTION_PS) [dict size $branches]]
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
