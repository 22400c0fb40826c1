# ============================================================================
# sdc_figures.tcl  Slack and endpoint figures of loaded constraints
# ============================================================================

proc worst_slack_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_count {delay} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    dict set names [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $names]
}

# One line a figure, in ps, in the order the comparison lists them. The
# clock inputs of either mode and the mode pins are left out of the input
# figures: in shift, clk_lnk and scan_mode reach the clock mux, and a path
# search from either does not end.
proc write_figures {file_name skipped_inputs} {
  set data_inputs [all_inputs -no_clocks]
  foreach name $skipped_inputs {
    set data_inputs [delete_from_list $data_inputs [get_ports $name]]
  }
  set figures [list \
    setup_wns      [worst_slack_of [find_timing_paths -path_delay max -group_path_count 1]] \
    hold_wns       [worst_slack_of [find_timing_paths -path_delay min -group_path_count 1]] \
    setup_endpoints [endpoint_count max] \
    hold_endpoints  [endpoint_count min] \
    input_setup    [worst_slack_of [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1]] \
    input_hold     [worst_slack_of [find_timing_paths -from $data_inputs -path_delay min -group_path_count 1]] \
    output_setup   [worst_slack_of [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1]] \
    output_hold    [worst_slack_of [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1]]]
  set file [open $file_name w]
  foreach {name value} $figures {
    if {$value eq ""} {
      error "figure $name: no timed path"
    }
    if {[string match *endpoints $name]} {
      set line [format "figure %-16s %d" $name $value]
    } else {
      set line [format "figure %-16s %.3f" $name $value]
    }
    puts $file $line
    puts $line
  }
  close $file
}
