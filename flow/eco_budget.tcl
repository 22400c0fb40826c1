# ============================================================================
# eco_budget.tcl  Timing budget of the room logic on the 1.0 database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
read_spef $::env(RESULTS_DIR)/6_0_start.spef
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Taps of the room logic
set block [ord::get_db_block]
set taps {}
set csv [open $::env(ECO_TAPS)]
foreach line [split [read $csv] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match port,* $line]} continue
  lassign [split $line ,] port name pin_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_budget: no instance $name" }
  lappend taps $port [sta::find_pin "[$inst getName]/$pin_name"]
}
close $csv

# Worst arrival and required time at a pin, from the worst path through it
proc worst_point {pin} {
  set side [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
  set path_end [lindex [find_timing_paths $side $pin -path_delay max] 0]
  if {$path_end eq ""} { error "eco_budget: no path through [get_full_name $pin]" }
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      return [list [get_property $point arrival] [get_property $point required]]
    }
  }
  error "eco_budget: [get_full_name $pin] is not on its worst path"
}

# The new logic will stand by the registers whose D pins it drives, so an
# input from a register elsewhere also pays for the wire to there, at
# 1.2 ps a micron as buffered wires measured on this block.
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
foreach {port pin} $taps {
  if {[get_property $pin direction] eq "input"} {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set anchor_x [expr {$anchor_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set anchor_y [expr {$anchor_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr anchors
  }
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set arrival  [dict create]
set required [dict create]
set at_pin   [dict create]
foreach {port pin} $taps {
  lassign [worst_point $pin] at rt
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $anchor_x) +
                       abs(([$box yMin] + [$box yMax]) / 2.0 - $anchor_y)) / $dbu}]
  if {[string match low_new* $port]} {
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

# Constraints of the room logic
# The earliest required time becomes the end of a 709 ps period. 60 ps are
# kept back for the wires inside the new logic and its legalization, which
# took 40 ps more than the estimate of a 15 ps allowance on this block. The
# old next values at the D pins only pass the last gate, which stands by its
# register, so they keep 5 ps.
set period 709
set wires  160
set near   5
set origin [expr {[tcl::mathfunc::min {*}[dict values $required]] - $period}]
set sdc [open $::env(ECO_ROOM_SDC) w]
puts $sdc "# Written by flow/eco_budget.tcl from the 1.0 database; times in ps"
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
