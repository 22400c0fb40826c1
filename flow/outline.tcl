# ============================================================================
# outline.tcl  Die and core for the planned utilization
# ============================================================================

# Run once on the first netlist; the printed values are then frozen in
# config.mk. Cells and macros count, over a 2:1 die with fixed margins.
# The core starts on the row grid, so the north margin takes the rest.
foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
}

set site_width 0.054
set row_height 0.270
set margin_x   $::env(CORE_MARGIN_X)
set margin_y   $::env(CORE_MARGIN_Y)
set target     [expr {$::env(PLAN_UTILIZATION) / 100.0}]
set core_area  [expr {$area / $target}]

# (w - 2 mx)(2 w - 2 my) = core area, solved for the die width w
set a 2.0
set b [expr {-(4.0 * $margin_x + 2.0 * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set sites [expr {int(round(($die_width - 2.0 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width  [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {2.0 * $die_width}]
set rows [expr {int(floor(($die_height - 2.0 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_ly $margin_y

puts [format "area           %.1f um2 (cells and macros)" $area]
puts [format "utilization    %.2f %%" [expr {100.0 * $area / ($core_width * $core_height)}]]
puts [format "DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $core_ly \
  [expr {$margin_x + $core_width}] [expr {$core_ly + $core_height}]]
