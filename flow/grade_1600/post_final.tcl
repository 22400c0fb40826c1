# ============================================================================
# post_final.tcl  Final parasitics, slack per corner and drop at the pads
# ============================================================================

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The router's own extraction reads about 9% more wire capacitance than
# OpenROAD's with the same rules, so the final SPEF is OpenROAD's, from the
# final DEF, and replaces the one read so far on every net.
set ::env(FINAL_SPEF) $::env(RESULTS_DIR)/6_final.spef
exec $::env(FINAL_RCX_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(FINAL_EXTRACT_TCL) \
  > $::env(LOG_DIR)/6_extract.log 2>@1
read_spef $::env(FINAL_SPEF)

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

source $::env(FINAL_SUMMARY_TCL)

foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    set report $::env(REPORTS_DIR)/6_final_${corner}_$check.rpt
    report_checks -path_delay $side -corner $corner -format full_clock_expanded -fields {slew cap} -digits 2 > $report
    set worst ""
    foreach line [split [exec grep {slack (} $report] \n] {
      set slack [lindex $line 0]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts [format "final slack %-4s %-5s %8.2f ps" $corner $check $worst]
  }
}

# ----------------------------------------------------------------------------
# Drop at the pads
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set table [exec python3 $::env(FINAL_FEED_POINTS) $::env(RESULTS_DIR)/6_final.def \
  --width [expr {[$die dx] / $microns}] --height [expr {[$die dy] / $microns}]]

# Register-file power beyond their Liberty, per macro
set scene [sta::find_scene slow]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $::env(FINAL_MACRO_POWER) $master]} continue
  set power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
  set_pdnsim_inst_power -inst [$inst getName] -corner slow \
    -power [expr {$power + [dict get $::env(FINAL_MACRO_POWER) $master]}]
}

# Each feed point is a 1.6 um source on an M9 strap under a pad
foreach {net volts} $::final_supplies {
  set sources $::env(OBJECTS_DIR)/6_final_$net.vsrc
  set out [open $sources w]
  set listed 0
  foreach line [split $table \n] {
    if {[regexp {^sources\.(\S+)} $line -> rail]} { set listed [expr {$rail eq $net}] }
    if {$listed && [regexp {"M9", ([0-9.]+), ([0-9.]+)} $line -> x y]} { puts $out "$x, $y, 1.6, $volts" }
  }
  close $out
  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  analyze_power_grid -net $net -corner slow -vsrc $sources -error_file $::env(REPORTS_DIR)/$net.rpt
}
