# ============================================================================
# model_block.tcl  Boundary slack of the routed block for the model check
# ============================================================================

source [file join [file dirname [info script]] routed_load.tcl]
source [file join [file dirname [info script]] boundary.tcl]

set ::clock_tree_built 1
foreach sdc $::env(MODEL_SOURCES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[llength [get_property $other clocks]] > 0} {
      return $other
    }
  }
  error "no clock pin beside [get_full_name $pin]"
}

# ----------------------------------------------------------------------------
# Worst slack per interface, with and without the reconvergence credit
# ----------------------------------------------------------------------------

# A model holds no clock path that a neighbour could share, so it can take
# no credit for the block's common clock paths.
set rows {}
foreach credit {1 0} {
  set ::sta_crpr_enabled $credit
  foreach {name direction checks ports} $boundary_rows {
    foreach check $checks {
      set worst [boundary_worst $direction $check $ports]
      if {[llength $worst] == 0} {
        error "no $check path at the $name ${direction}s"
      }
      dict lappend rows "$name $direction $check" {*}$worst
    }
  }
}
set ::sta_crpr_enabled 1

set file [open $::env(MODEL_ROWS) w]
dict for {key found} $rows {
  lassign $found slack start end plain plain_start plain_end
  set macro [boundary_macro [list $start $end $plain_start $plain_end]]
  set line [format "row %-4s %-6s %-5s %9.3f %9.3f %d %s %s" {*}$key $slack $plain $macro $start $end]
  puts $file $line
  puts $line
}
close $file

# ----------------------------------------------------------------------------
# Clock arrivals that the port budgets and reset bounds count from
# ----------------------------------------------------------------------------

# The budget of each clock counts from the register that the constraints
# chose, late on setup and early on hold. A divided clock's gate latency
# is taken early at a capturing register, so it is kept apart.
set file [open $::env(MODEL_VALUES) w]
foreach {domain clock} {lnk clk_lnk core clk_core io clk_io} {
  set reference [lindex [at_mean_arrival $clock] 3]
  set gate 0.0
  if {[get_property [get_clocks $clock] is_generated]} {
    set source [get_property [get_clocks $clock] sources]
    set gate [expr {[get_property $source arrival_max_rise] - [get_property $source arrival_min_rise]}]
  }
  puts $file [format "set reference(%s) {%s %.3f %.3f %.3f}" $domain [get_full_name $reference] \
                [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise] $gate]
}

# Each reset bounds the path to its worst synchronizer, whose clock
# arrival the model's arc subtracts.
foreach reset {rst_lnk_n rst_core_n rst_io_n} {
  set path [lindex [find_timing_paths -from [get_ports $reset] -path_delay max] 0]
  set clock_pin [clock_pin_of [get_property $path endpoint]]
  puts $file [format "set synchronizer(%s) {%s %.3f}" $reset [get_full_name $clock_pin] \
                [get_property $clock_pin arrival_min_rise]]
}
close $file
puts "model check: block rows and clock arrivals written"
