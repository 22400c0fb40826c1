# ============================================================================
# clock_report.tcl  Clock skew and insertion delay at one corner
# ============================================================================

source [file dirname [info script]]/report_load.tcl

# Limits in ps: skew, insertion from the clk_lnk pin
set limits {
  clk_lnk  {60 380}
  clk_core {60 450}
  clk_io   {60 450}
}
set failures 0

# Arrivals are the late rising ones, so the derates of the constraints count.
# Every clock rises at time zero at the clk_lnk pin, so the arrival is the
# insertion delay from that pin.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

proc verdict {value limit} {
  if {$value > $limit} {
    incr ::failures
    return FAIL
  }
  return PASS
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

# Sinks by the clock that reaches them. The register files count both clock
# pins, though their write clock has no timing check.
set sinks_of [dict create]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*"] -filter "direction == input"]
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
  foreach name [clock_names $pin] {
    dict set sinks_of $name [get_full_name $pin] $pin
  }
}

puts [format "%-9s %6s %6s %9s %9s %9s" clock sinks macros earliest latest skew]
dict for {clock limit} $limits {
  lassign $limit skew_limit insertion_limit
  set sinks [expr {[dict exists $sinks_of $clock] ? [dict values [dict get $sinks_of $clock]] : {}}]
  if {[llength $sinks] == 0} {
    error "clock $clock reaches no register"
  }
  set macros 0
  set earliest 1e30
  set latest -1e30
  foreach pin $sinks {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macros
    }
    set value [arrival $pin]
    if {$value < $earliest} {
      set earliest $value
      set earliest_pin [get_full_name $pin]
    }
    if {$value > $latest} {
      set latest $value
      set latest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%-9s %6d %6d %9.1f %9.1f %9.1f" $clock [llength $sinks] $macros $earliest $latest $skew]
  puts [format "  %s  insertion %.1f ps against %d ps, at %s" \
          [verdict $latest $insertion_limit] $latest $insertion_limit $latest_pin]
  puts [format "  %s  skew %.1f ps against %d ps, earliest at %s" \
          [verdict $skew $skew_limit] $skew $skew_limit $earliest_pin]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Skew of a crossing path is the capturing sink's arrival less the launching
# sink's. Paths from or to ports have no sink at one end and are left out.
proc clock_pin {pin clock} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {$clock in [clock_names $other]} {
      return $other
    }
  }
  error "no $clock clock pin beside [get_full_name $pin]"
}

puts [format "\n%-20s %6s %9s %9s" crossing paths "low skew" "high skew"]
foreach launch [dict keys $limits] {
  foreach capture [dict keys $limits] {
    if {$launch eq $capture} {
      continue
    }
    set skew_limit [expr {min([lindex [dict get $limits $launch] 0], [lindex [dict get $limits $capture] 0])}]
    set low 1e30
    set high -1e30
    set counted 0
    # Path ends do not outlive the next timing query, so their pins are
    # taken first.
    set ends {}
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      lappend ends [get_property $end startpoint] [get_property $end endpoint]
    }
    foreach {start finish} $ends {
      if {[get_property $start is_port] || [get_property $finish is_port]} {
        continue
      }
      set launch_pin [clock_pin $start $launch]
      set capture_pin [clock_pin $finish $capture]
      set skew [expr {[arrival $capture_pin] - [arrival $launch_pin]}]
      if {$skew < $low} {
        set low $skew
        set low_pair "[get_full_name $launch_pin] to [get_full_name $capture_pin]"
      }
      if {$skew > $high} {
        set high $skew
        set high_pair "[get_full_name $launch_pin] to [get_full_name $capture_pin]"
      }
      incr counted
    }
    if {$counted == 0} {
      puts [format "%-20s %6d" "$launch -> $capture" 0]
      continue
    }
    puts [format "%-20s %6d %9.1f %9.1f" "$launch -> $capture" $counted $low $high]
    set worst [expr {max(abs($low), abs($high))}]
    set pair [expr {abs($low) > abs($high) ? $low_pair : $high_pair}]
    puts [format "  %s  skew %.1f ps against %d ps, %s" [verdict $worst $skew_limit] $worst $skew_limit $pair]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "clock report $corner: FAIL, $failures over their limits"
  exit 1
}
puts "clock report $corner: PASS"
