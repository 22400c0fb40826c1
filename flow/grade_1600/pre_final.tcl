# ============================================================================
# pre_final.tcl  Supply layers for the grade's final report
# ============================================================================

# The platform gives M8 and M9 no resistance. They take M7's sheet
# resistance, as in the sign-off drop analysis.
set_layer_rc -layer M8 -resistance $::env(FINAL_TOP_LAYER_RES)
set_layer_rc -layer M9 -resistance $::env(FINAL_TOP_LAYER_RES)

# The stock drop analysis feeds each rail over every strap, so it is
# skipped and post_final.tcl feeds the rails at the pads.
set ::final_supplies [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)]
set ::env(PWR_NETS_VOLTAGES) ""
set ::env(GND_NETS_VOLTAGES) ""
