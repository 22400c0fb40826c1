# ============================================================================
# post_final.tcl  Final parasitics and slack per corner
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
