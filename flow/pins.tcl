# ============================================================================
# pins.tcl  Port order and placement on the west and east edges
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# Bits of a bus in index order, or a single port
proc port_bits {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 0} {
    error "no port $name"
  }
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {\[(\d+)\]$} $a -> index_a
  regexp {\[(\d+)\]$} $b -> index_b
  if {![info exists index_a] || ![info exists index_b]} {
    return [string compare $a $b]
  }
  return [expr {$index_a - $index_b}]
}

# Spread a group evenly over a span of an edge, alternating M4 and M6
proc place_group {names edge y_low y_high} {
  set count [llength $names]
  set step [expr {($y_high - $y_low) / double($count)}]
  set length 0.200
  lassign $::die_box die_lx die_ly die_ux die_uy
  if {$edge eq "west"} {
    set x [expr {$die_lx + $length / 2.0}]
  } else {
    set x [expr {$die_ux - $length / 2.0}]
  }
  set index 0
  foreach name $names {
    lassign [lindex $::pin_layers [expr {$index % 2}]] layer width offset pitch
    set y [expr {$y_low + ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $length $width] -force_to_die_boundary
    lappend ::placed_pins $name
    incr index
  }
}

set geometry [array_geometry]
lassign [dict get $geometry core] core_lx core_ly core_ux core_uy
set rows        [dict get $geometry rows]
set bank_height [dict get $geometry bank_height]
set band_top    [dict get $geometry band_top]

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_box [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
                  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]

# layer, width, track offset, track pitch
set ::pin_layers {
  {M4 0.024 0.012 0.048}
  {M6 0.032 0.016 0.064}
}
set ::placed_pins {}

# ----------------------------------------------------------------------------
# West edge: ingress quarters in the framing band
# ----------------------------------------------------------------------------

set rx_data [port_bits rx_data_i]
set quarter_height [expr {($band_top - $core_ly) / 4.0}]
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set names [port_bits "rx_valid_i\[$quarter\]"]
  lappend names {*}[lrange $rx_data [expr {128 * $quarter}] [expr {128 * $quarter + 127}]]
  foreach link {lnk_up_i lnk_replay_i lnk_crc_err_o lnk_crd_cm_o lnk_crd_io_o lnk_busy_o} {
    lappend names {*}[port_bits "$link\[$quarter\]"]
  }
  set y_low [expr {$core_ly + $quarter * $quarter_height}]
  place_group $names west $y_low [expr {$y_low + $quarter_height}]
}

# ----------------------------------------------------------------------------
# West edge: fabric channels beside their banks
# ----------------------------------------------------------------------------

for {set channel 0} {$channel < 4} {incr channel} {
  set names {}
  if {$channel == 0} {
    lappend names {*}[port_bits lnk_core_ph_o]
  }
  foreach suffix {valid_o ready_i data_o sof_o eof_o mem_o} {
    lappend names {*}[port_bits "fab${channel}_$suffix"]
  }
  set y_low [lindex $rows $channel]
  place_group $names west $y_low [expr {$y_low + $bank_height}]
}

# ----------------------------------------------------------------------------
# West edge: io channel beside the io row
# ----------------------------------------------------------------------------

set names {}
foreach suffix {clk_o valid_o ready_i data_o sof_o eof_o subport_o} {
  lappend names {*}[port_bits "io_$suffix"]
}
place_group $names west [lindex $rows 4] $core_uy

# ----------------------------------------------------------------------------
# East edge: resets and scan in the framing band, clk_lnk above it
# ----------------------------------------------------------------------------

set names {}
foreach pattern {scan_in scan_out scan_en scan_mode rst_io_n rst_core_n rst_lnk_n clk_scan} {
  lappend names {*}[port_bits $pattern]
}
place_group $names east $core_ly $band_top

# clk_lnk enters in the gap between bank rows 0 and 1, and the clock root is
# placed beside it. From the top of the band the tree reached sinks 314 um
# away and its latest clk_lnk sink came 383 ps after the pin (run R10).
set gap_low  [expr {[lindex $rows 0] + $bank_height}]
set gap_high [lindex $rows 1]
place_group [port_bits clk_lnk] east $gap_low $gap_high

# Every port must belong to a group
set missing {}
foreach port [get_ports *] {
  if {[lsearch -exact $::placed_pins [get_full_name $port]] < 0} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  error "ports without a place: [lrange $missing 0 9]"
}
puts "pins: [llength $::placed_pins] placed"
