# ============================================================================
# floorplan.tcl  Outline report and guard after floorplan creation
# ============================================================================

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {[$die dx] / double($units)}]
set die_height  [expr {[$die dy] / double($units)}]
set core_width  [expr {[$core dx] / double($units)}]
set core_height [expr {[$core dy] / double($units)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
puts [format "outline: cells %.1f um2, macros %.1f um2, utilization %.1f %% (plan %.1f %%)" \
  $cell_area $macro_area $utilization $::env(PLAN_UTILIZATION)]

# The floorplan check reads this DEF, whichever make drives the flow
write_def $::env(RESULTS_DIR)/2_1_floorplan.def

# The outline is frozen, so a netlist that outgrows it must stop the flow.
if {abs($die_height / $die_width - 2.0) > 0.005} {
  error "die is not 2:1"
}
if {$utilization > $::env(PLAN_UTILIZATION) + $::env(UTILIZATION_TOLERANCE)} {
  error "utilization $utilization % exceeds the frozen outline's allowance"
}
