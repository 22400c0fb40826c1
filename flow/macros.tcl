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
