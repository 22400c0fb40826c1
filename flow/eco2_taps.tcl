# ============================================================================
# eco2_taps.tcl  Cells and pins of a start database found by query
# ============================================================================

# Cells by stem: the instance name without escapes, up to the suffix that
# synthesis appends to a register. Where a tie cell shares a register's
# stem, the register is meant.
set eco_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set stem [string map {\\ {}} [$inst getName]]
  set cut [string first {$} $stem]
  if {$cut >= 0} {
    set stem [string range $stem 0 [expr {$cut - 1}]]
  }
  dict lappend eco_cells $stem $inst
}

proc eco_cell {stem} {
  global eco_cells
  set found {}
  if {[dict exists $eco_cells $stem]} {
    set found [dict get $eco_cells $stem]
  }
  if {[llength $found] > 1} {
    set found [lmap inst $found { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells named $stem"
  }
  return [lindex $found 0]
}

# The pin of a cell. A pin written NAME@near stands for the net on that pin
# or any copy of it behind buffers and pairs of inverters, and gives the
# output of the copy whose driver stands nearest the point (x, y). A reset
# from a synchronizer at the far edge is joined that way at a branch of its
# own tree, without loading the synchronizer.
proc eco_pin {stem pin {x 0} {y 0}} {
  set near [string match *@near $pin]
  set name [lindex [split $pin @] 0]
  set iterm [[eco_cell $stem] findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name on $stem"
  }
  if {!$near} {
    return $iterm
  }

  set best $iterm
  set best_distance [eco_distance $iterm $x $y]
  set work [list [list $iterm 0]]
  while {[llength $work] > 0} {
    lassign [lindex $work 0] driver parity
    set work [lrange $work 1 end]
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load eq $driver || [$load isOutputSignal]} continue
      set master [[$load getInst] getMaster]
      set master_name [$master getName]
      if {[string match BUF* $master_name]} {
        set next $parity
      } elseif {[string match INV* $master_name]} {
        set next [expr {1 - $parity}]
      } else {
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if {![$output isOutputSignal]} continue
        if {$next == 0} {
          set distance [eco_distance $output $x $y]
          if {$distance < $best_distance} {
            set best $output
            set best_distance $distance
          }
        }
        lappend work [list $output $next]
      }
    }
  }
  return $best
}

proc eco_distance {iterm x y} {
  set box [[$iterm getInst] getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}
