# ============================================================================
# image.tcl  Picture of the block for the documents
# ============================================================================

# The PNG under doc/images is a generated file, rewritten by 'make image'.
# Run in the GUI without -exit, which otherwise closes it before the picture
# is drawn, so the script ends with its own exit.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::fit
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock"} {
  gui::set_display_controls $control visible false
}
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  gui::set_display_controls "Nets/Clock" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \
  -width 500 $::env(IMAGE_FILE)
exit
