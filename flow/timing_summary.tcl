# ============================================================================
# timing_summary.tcl  Worst slack and repair limits of a stage
# ============================================================================

# The stock metrics are off (SKIP_REPORT_METRICS), so each late stage
# prints these few lines instead.
puts "timing summary:"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
