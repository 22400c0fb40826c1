# ============================================================================
# clock_place.tcl  Clock root and reset synchronizers beside their pins
# ============================================================================

# The clock root, the divider and the three reset synchronizers are placed
# by hand on the east edge, each group level with its pin, and kept there.
# A reset input is bounded to one link period up to its synchronizer, which
# the placer, pulled by the synchronizer's large fanout, left 300 um away.

# The flow sources hooks inside a procedure, and place_near_edge shares these
global block units core edge_gap row_list taken

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Distance kept from the core's east edge, beyond the row-end taps
set edge_gap [expr {round(2.0 * $units)}]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Rows by their lower edge
set row_list {}
foreach row [$block getRows] {
  lappend row_list [list [lindex [$row getOrigin] 1] $row]
}
set row_list [lsort -integer -index 0 $row_list]

# Occupied spans of the rows near the east edge
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [$core xMax] - 40 * $units} {
    continue
  }
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Puts an instance in the first free span west of the edge, in the row
# nearest to y and then in the rows above and below it
proc place_near_edge {inst y} {
  global block row_list taken core edge_gap
  set width [[$inst getMaster] getWidth]

  set order {}
  foreach entry $row_list {
    lappend order [list [expr {abs([lindex $entry 0] - $y)}] [lindex $entry 1]]
  }
  foreach entry [lsort -integer -index 0 $order] {
    set row [lindex $entry 1]
    set row_y [lindex [$row getOrigin] 1]
    set site_width [[$row getSite] getWidth]
    set row_x [lindex [$row getOrigin] 0]
    set x [expr {[$core xMax] - $edge_gap - $width}]
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]

    for {set step 0} {$step < 40} {incr step} {
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          set x [expr {$row_x + (([lindex $span 0] - $width - $row_x) / $site_width) * $site_width}]
          break
        }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $x [expr {$x + $width}]]
        return
      }
    }
  }
  error "no free site for [$inst getName] near the east edge"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Cells by the pin that they sit beside, in the order they fill the row
set groups {
  clk_lnk   {u_clocks/u_root_mux/u_mux u_clocks/u_root_mux/u_select_inv
             u_clocks/u_gate_core/u_icg u_clocks/u_gate_io/u_icg
             u_clocks/phase_q*}
  rst_lnk_n  {u_clocks/u_sync_lnk/stage_q*}
  rst_core_n {u_clocks/u_sync_core/stage_q*}
  rst_io_n   {u_clocks/u_sync_io/stage_q*}
}

foreach {pin_name patterns} $groups {
  set bterm [$block findBTerm $pin_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set placed {}
  foreach pattern $patterns {
    set matches {}
    foreach inst [$block getInsts] {
      # The database keeps the netlist's escapes in hierarchical names
      set name [string map {\\ {}} [$inst getName]]
      if {[string match $pattern $name]} {
        lappend matches [list $name $inst]
      }
    }
    foreach match [lsort -index 0 $matches] {
      place_near_edge [lindex $match 1] $pin_y
      lappend placed [lindex $match 0]
    }
  }
  if {[llength $placed] == 0} {
    error "no cell matches the group of $pin_name"
  }
  puts "clock_place: [llength $placed] cells beside $pin_name: $placed"
}
