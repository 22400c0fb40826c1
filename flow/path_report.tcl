# ============================================================================
# path_report.tcl  Timed paths per clock pair and multicycle enables
# ============================================================================

source [file dirname [info script]]/report_load.tcl

set launches {clk_lnk clk_core clk_io io_clk_fwd}
set captures {clk_lnk clk_core clk_io io_clk_fwd}
set failures 0

# ----------------------------------------------------------------------------
# Timed endpoints per launching and capturing clock
# ----------------------------------------------------------------------------

proc endpoints {launch capture delay} {
  return [llength [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
                     -group_path_count 1000000 -endpoint_path_count 1]]
}

puts [format "%-22s %8s %8s" "launch -> capture" setup hold]
foreach launch $launches {
  foreach capture $captures {
    set setup [endpoints $launch $capture max]
    set hold [endpoints $launch $capture min]
    puts [format "%-22s %8d %8d" "$launch -> $capture" $setup $hold]
    if {$launch eq $capture && $launch ne "io_clk_fwd" && ($setup == 0 || $hold == 0)} {
      puts "  FAIL  no timed path within $launch"
      incr failures
    }
  }
}

# ----------------------------------------------------------------------------
# Endpoints without a timing check
# ----------------------------------------------------------------------------

# A port that carries a generated clock, such as io_clk_o, has no data
# check and is listed apart.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      dict set clock_ports [get_full_name $source] [get_name $clock]
    }
  }
}

sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set listed 0
foreach line [split [string trim $text] \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> listed]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained $name
    continue
  }
  if {$line ne ""} {
    puts "  FAIL  unread line of check_setup: $line"
    incr failures
  }
}
if {$listed != [llength $unconstrained]} {
  puts "  FAIL  check_setup counts $listed unconstrained endpoints but lists [llength $unconstrained]"
  incr failures
}
# The first stage of a synchronizer that samples an asynchronous reset has
# no clocked startpoint, so check_setup lists it, but set_max_delay from the
# reset port times it. It counts as timed only where such a path is found.
set untimed {}
foreach name $unconstrained {
  if {[dict exists $clock_ports $name]} {
    puts "  clock port $name carries [dict get $clock_ports $name] and has no data check"
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  set bounded {}
  if {[llength $endpoint] == 1} {
    foreach path [find_timing_paths -to $endpoint -path_delay max -group_path_count 10] {
      set start [get_full_name [get_property $path startpoint]]
      if {[llength [get_ports -quiet $start]] == 1 && [get_property $path slack] < 1e6} {
        lappend bounded $start
      }
    }
  }
  if {[llength $bounded] > 0} {
    puts "  $name is timed by set_max_delay alone, from [lsort -unique $bounded]"
  } else {
    lappend untimed $name
  }
}
puts "unconstrained endpoints: [llength $untimed]"
foreach name [lrange $untimed 0 9] {
  puts "  FAIL  $name has no timing check"
}
if {[llength $untimed] > 0} {
  incr failures
}

# ----------------------------------------------------------------------------
# Multicycle exceptions and their enables
# ----------------------------------------------------------------------------

proc file_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Each multicycle path names the RTL register or signal that enables it, in
# a line "Enable: MODULE.SIGNAL" of the comment block right above it. Loaded
# exceptions are counted from the timer's own copy, so that none reaches the
# timer past this text.
set rtl_dir [expr {[info exists ::env(REPORT_RTL)] ? $::env(REPORT_RTL) : "rtl"}]
set written 0
foreach sdc $::env(REPORT_SDC) {
  set text [string map [list "\\\n" " "] [file_text $sdc]]
  set comments ""
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {[string match #* $line]} {
      append comments $line\n
      continue
    }
    if {[string match set_multicycle_path* $line]} {
      incr written
      if {![regexp -line {^#\s*Enable:\s*(\w+)\.(\w+)\s*$} $comments -> module signal]} {
        puts "  FAIL  no recorded enable: $line"
        incr failures
      } elseif {![file readable $rtl_dir/$module.sv] ||
                ![regexp "\\m$signal\\M" [file_text $rtl_dir/$module.sv]]} {
        puts "  FAIL  enable $module.$signal is not in the RTL: $line"
        incr failures
      } else {
        puts "  PASS  enable $module.$signal: $line"
      }
    }
    set comments ""
  }
}

set loaded_sdc $::env(REPORT_DIR)/loaded_$corner.sdc
write_sdc $loaded_sdc
set loaded [regexp -all -line {^set_multicycle_path\M} [file_text $loaded_sdc]]
puts "multicycle exceptions: $written in the constraints, $loaded loaded"
if {$loaded != $written} {
  puts "  FAIL  the timer holds $loaded multicycle exceptions, the constraint text $written"
  incr failures
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "path report $corner: FAIL, $failures failed"
  exit 1
}
puts "path report $corner: PASS"
