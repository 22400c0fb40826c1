# ============================================================================
# geometry.tcl  Macro array and pin band positions from the core
# ============================================================================

# Array columns from the core's east edge, with at least MACRO_CHANNEL um
# between columns. Rows from the north edge: the io row, then banks 3 to 0,
# MACRO_ROW_GAP um apart.
# Each row's y is a multiple of the M4 pitch, which puts the macros' pins on
# M4 tracks, so a row may sit up to one pitch below the one above it.
# Results are in um.
proc array_geometry {} {
  set block [ord::get_db_block]
  set tech_units [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {[$core xMin] / double($tech_units)}]
  set core_ly [expr {[$core yMin] / double($tech_units)}]
  set core_ux [expr {[$core xMax] / double($tech_units)}]
  set core_uy [expr {[$core yMax] / double($tech_units)}]

  set db [ord::get_db]
  set bank_master [$db findMaster fakeregfile_128x64]
  set io_master   [$db findMaster fakeregfile_64x64]
  set width       [expr {[$bank_master getWidth] / double($tech_units)}]
  set bank_height [expr {[$bank_master getHeight] / double($tech_units)}]
  set io_height   [expr {[$io_master getHeight] / double($tech_units)}]

  set site_width 0.054
  set pin_pitch  0.048
  set channel $::env(MACRO_CHANNEL)

  # columns, east to west
  set x [expr {$core_ux - $width}]
  set columns [list $x]
  for {set column 1} {$column < 4} {incr column} {
    set x [expr {$x - $channel - $width}]
    set x [expr {round(($core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width) * 1000) / 1000.0}]
    set columns [linsert $columns 0 $x]
  }

  # rows, north to south, with a gap between rows for horizontal routing
  # one gap for all, or one for each from the south
  set gaps $::env(MACRO_ROW_GAP)
  if {[llength $gaps] == 1} {
    set gaps [lrepeat 4 $gaps]
  }
  set y [expr {round(floor(($core_uy - $io_height) / $pin_pitch + 1e-6) * $pin_pitch * 1000) / 1000.0}]
  set rows [list $y]
  for {set bank 3} {$bank >= 0} {incr bank -1} {
    set gap [lindex $gaps $bank]
    set y [expr {round(floor(($y - $gap - $bank_height) / $pin_pitch + 1e-6) * $pin_pitch * 1000) / 1000.0}]
    set rows [linsert $rows 0 $y]
  }

  return [dict create \
    core        [list $core_lx $core_ly $core_ux $core_uy] \
    columns     $columns \
    rows        $rows \
    width       $width \
    bank_height $bank_height \
    io_height   $io_height \
    band_top    [lindex $rows 0]]
}
