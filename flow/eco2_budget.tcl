# ============================================================================
# eco2_budget.tcl  Timing budget of spliced logic on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
read_spef $::env(RESULTS_DIR)/6_0_start.spef
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Cells and pins by query, as the splice finds them
set block [ord::get_db_block]
source [file dirname [info script]]/eco2_taps.tcl

# Taps of the new logic: the pins that it takes over, whose cells are the
# anchors, then the inputs
set rows {}
set csv [open $::env(ECO_TAPS)]
foreach line [split [read $csv] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match port,* $line]} continue
  lappend rows [split $line ,]
}
close $csv

set taps {}
set outputs {}
set anchor_x 0
set anchor_y 0
foreach row $rows {
  lassign $row port stem pin_name
  if {[string match Q* $pin_name]} continue
  set iterm [eco_pin $stem $pin_name]
  set box [[$iterm getInst] getBBox]
  incr anchor_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr anchor_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend outputs $port
  lappend taps $port [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set anchor_x [expr {$anchor_x / [llength $outputs]}]
set anchor_y [expr {$anchor_y / [llength $outputs]}]
foreach row $rows {
  lassign $row port stem pin_name
  if {![string match Q* $pin_name]} continue
  set iterm [eco_pin $stem $pin_name $anchor_x $anchor_y]
  lappend taps $port [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Worst arrival and required time at a pin, from the worst path through it
proc worst_point {pin} {
  set side [expr {[get_property $pin lib_pin_name] eq "D" ? "-to" : "-through"}]
  set path_end [lindex [find_timing_paths $side $pin -path_delay max] 0]
  if {$path_end eq ""} { error "eco_budget: no path through [get_full_name $pin]" }
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      return [list [get_property $point arrival] [get_property $point required]]
    }
  }
  error "eco_budget: [get_full_name $pin] is not on its worst path"
}

# The new logic will stand by the cells whose pins it takes over, so an
# input from a register elsewhere also pays for the wire to there, at
# 1.2 ps a micron as buffered wires measured on this block.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set arrival  [dict create]
set required [dict create]
set at_pin   [dict create]
foreach {port pin} $taps {
  lassign [worst_point $pin] at rt
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $anchor_x) +
                       abs(([$box yMin] + [$box yMax]) / 2.0 - $anchor_y)) / $dbu}]
  if {$port in $outputs} {
    dict set required $port $rt
  } elseif {[get_property $pin direction] eq "input"} {
    dict set arrival $port $at
    dict set at_pin $port 1
  } else {
    dict set arrival $port [expr {$at + 1.2 * $distance}]
  }
  puts [format "eco_budget: %-16s %-56s arrival %7.1f required %7.1f distance %6.1f" \
    $port [get_full_name $pin] $at $rt $distance]
}

# Constraints of the new logic
# The earliest required time becomes the end of a clock period. 160 ps are
# kept back on inputs from registers elsewhere for the wires inside the new
# logic and its legalization, which took 40 ps more than the estimate of a
# 15 ps allowance in release 1.1.
set period $::env(ECO_PERIOD)
set wires  160
set near   5
set origin [expr {[tcl::mathfunc::min {*}[dict values $required]] - $period}]
set sdc [open $::env(ECO_ROOM_SDC) w]
puts $sdc "# Written by flow/eco2_budget.tcl from the start database; times in ps"
puts $sdc "create_clock -name room_clk -period $period"
dict for {port at} $arrival {
  set allowance [expr {[dict exists $at_pin $port] ? $near : $wires}]
  puts $sdc [format "set_input_delay -clock room_clk %.1f \[get_ports {%s}\]" [expr {$at - $origin + $allowance}] $port]
}
dict for {port rt} $required {
  puts $sdc [format "set_output_delay -clock room_clk %.1f \[get_ports {%s}\]" [expr {$period - ($rt - $origin)}] $port]
}
puts $sdc "set_driving_cell -lib_cell INVx2_ASAP7_75t_R -pin Y \[all_inputs\]"
puts $sdc "set_load 1.0 \[all_outputs\]"
close $sdc
