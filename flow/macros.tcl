# ============================================================================
# macros.tcl  Register file array flush with the east edge
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [array_geometry]
set columns [dict get $geometry columns]
set rows    [dict get $geometry rows]

# Bank and slice come from the instance name, by the expressions in the
# settings. Slice k holds bits 64k to 64k+63 and goes to column k from the west.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -- $master {
    fakeregfile_128x64 {
      if {![regexp -- $::env(MACRO_BANK_REGEXP) $name -> bank slice]} {
        error "no bank and slice in $name"
      }
      set row $bank
    }
    fakeregfile_64x64 {
      if {![regexp -- $::env(MACRO_IO_REGEXP) $name -> slice]} {
        error "no slice in $name"
      }
      set row 4
    }
    default {
      continue
    }
  }
  set x [lindex $columns $slice]
  set y [lindex $rows $row]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 20} {
  error "placed $placed register files, expected 20"
}
puts "macros: $placed placed, columns $columns, rows $rows"

# ----------------------------------------------------------------------------
# Row gaps over the west columns
# ----------------------------------------------------------------------------

# Nets from the channels to the read side cross column 0 on M6 over the
# register files and on M2 and M4 in the gaps between them. Cells in a gap
# take those tracks, so the rows in the gaps over the columns that the
# settings name are cut, and the gap is left to routing.
if {[info exists ::env(MACRO_GAP_COLUMNS)] && $::env(MACRO_GAP_COLUMNS) ne ""} {
  set block      [ord::get_db_block]
  set units      [[ord::get_db_tech] getDbUnitsPerMicron]
  set width      [dict get $geometry width]
  set halo_x     $::env(MACRO_ROWS_HALO_X)
  set heights    [list [dict get $geometry bank_height] [dict get $geometry bank_height] \
                    [dict get $geometry bank_height] [dict get $geometry bank_height]]

  # gaps as {low high} and cuts as {west east}, in database units
  set gaps {}
  foreach low_row [lrange $rows 0 3] high_row [lrange $rows 1 4] height $heights {
    lappend gaps [list [expr {round(($low_row + $height) * $units)}] [expr {round($high_row * $units)}]]
  }
  set cuts {}
  foreach column $::env(MACRO_GAP_COLUMNS) {
    set x [lindex $columns $column]
    lappend cuts [list [expr {round(($x - $halo_x) * $units)}] [expr {round(($x + $width + $halo_x) * $units)}]]
  }
  set cuts [lsort -integer -index 0 $cuts]

  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    foreach gap $gaps {
      if {[$box yMin] >= [lindex $gap 0] && [$box yMax] <= [lindex $gap 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set name       [$row getName]
    set orient     [$row getOrient]
    set row_x      [$box xMin]
    set row_end    [$box xMax]
    set y          [$box yMin]
    odb::dbRow_destroy $row

    # the pieces between the cuts, on the row's own site grid
    set start $row_x
    set piece 0
    foreach cut [concat $cuts [list [list $row_end $row_end]]] {
      set end [expr {$row_x + (([lindex $cut 0] - $row_x) / $site_width) * $site_width}]
      set sites [expr {($end - $start) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$piece $site $start $y $orient HORIZONTAL $sites $site_width
        incr piece
      }
      set start [expr {$row_x + (([lindex $cut 1] - $row_x + $site_width - 1) / $site_width) * $site_width}]
    }
    incr removed
  }
  puts "macros: rows cut in $removed gap rows over columns $::env(MACRO_GAP_COLUMNS)"
}

# ----------------------------------------------------------------------------
# Channel density
# ----------------------------------------------------------------------------

# The placer spread every unit evenly over the core, so logic filled the
# channels and its nets crossed the array on M6, the only layer that runs
# east to west over a register file. A density cap per channel, west to
# east, keeps the channels for the columns' own registers.
if {[info exists ::env(MACRO_CHANNEL_DENSITY)] && $::env(MACRO_CHANNEL_DENSITY) ne ""} {
  set width    [dict get $geometry width]
  set core_top [lindex [dict get $geometry core] 3]
  foreach west [lrange $columns 0 2] east [lrange $columns 1 3] density $::env(MACRO_CHANNEL_DENSITY) {
    if {$density >= 100} {
      continue
    }
    set region [list [expr {$west + $width}] [lindex $rows 0] $east $core_top]
    create_blockage -region $region -max_density $density
    puts "macros: channel $region at most $density% full"
  }
}
