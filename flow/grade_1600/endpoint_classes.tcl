# ============================================================================
# endpoint_classes.tcl  Failing endpoints by clock pair and design class
# ============================================================================

set corner    $::env(REPORT_CORNER)
set mode      $::env(REPORT_MODE)
set def_file  $::env(REPORT_DEF)
set spef_file $::env(REPORT_SPEF)
set out_dir   $::env(REPORT_DIR)
set margin    [expr {[info exists ::env(REPORT_MARGIN)] ? $::env(REPORT_MARGIN) : 0.0}]
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
foreach file [concat $def_file $spef_file $::env(REPORT_SDC)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef} {
  read_lef $lef_dir/$lef
}

# The clock gates' ICG cells come from copies in REPORT_SEQ_DIR. The kit's
# own make the clock arc depend on the enables, and the timer turns it off
# wherever SE is held at 1, which stops clk_scan at both gates in shift.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_dir $::env(REPORT_SEQ_DIR)
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The register files have a typical view only
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_def $def_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets look up the registers' clock arrivals, so the tree counts
# as built and the SPEF is read ahead of the constraints. It is read again
# after them, because the timer keeps the nets it reduced for that look-up.
set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file
report_parasitic_annotation -report_unannotated
puts "endpoints: $mode mode at $corner, $def_file, margin $margin ps"

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc port_group {name} {
  switch -glob -- $name {
    rx_* - lnk_* { return rx_/lnk_ }
    fab*         { return fab }
    io_*         { return io_ }
    scan_*       { return scan }
    rst_*        { return rst_ }
    default      { return $name }
  }
}

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return none
  }
  return [get_name $clock]
}

# {class register} of an endpoint pin. A register's class is its chain of
# instances, without generate labels, and a macro's is its family and pin.
proc endpoint_class {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[$pin is_top_level_port]} {
    return [list "[port_group $name] outputs" [regsub {\[\d+\]$} $name {}]]
  }
  set inst [$pin instance]
  set path [split [string map {\\ {}} [get_full_name $inst]] /]
  set pin_name [regsub {\[\d+\]$} [get_property $pin name] {}]
  if {[string match fakeregfile* [get_property $inst ref_name]]} {
    set family [regsub -all {\d+} [join [lrange $path 0 end-1] /] *]
    return [list "$family macros" $pin_name]
  }
  set modules [lmap part [lrange $path 0 end-1] { regsub {^.*\.} $part {} }]
  set class [expr {[llength $modules] ? [join $modules /] : "top"}]
  set register [regsub -all {\[\d+\]} [regsub {\$_.*$} [lindex $path end] {}] {}]
  if {[regexp {^_\d+_$} $register]} {
    set register "(unnamed)"
  }
  if {$pin_name ne "D"} {
    append register /$pin_name
  }
  return [list $class $register]
}

# ----------------------------------------------------------------------------
# Endpoints of each check
# ----------------------------------------------------------------------------

# Every endpoint appears once for each path group that reaches it. It is
# counted once for each clock pair and once for its class, at its worst
# slack.
proc collect {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  set worst {}
  set pairs {}
  set ::endpoint_pins {}
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set pin [$end pin]
    set name [string map {\\ {}} [get_full_name $pin]]
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} {
      set launch [port_group [get_full_name $start]]
    } else {
      set launch [clock_name [get_property $end startpoint_clock]]
    }
    if {[$pin is_top_level_port]} {
      set capture [port_group $name]
    } else {
      set capture [clock_name [get_property $end endpoint_clock]]
    }
    set slack [get_property $end slack]
    set record [list $slack $launch $capture [$end check_role] {*}[endpoint_class $pin] \
                  [string map {\\ {}} [get_full_name $start]]]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name $record
      dict set ::endpoint_pins $name $pin
    }
    set pair "$launch -> $capture"
    if {![dict exists $pairs $pair $name] || $slack < [dict get $pairs $pair $name]} {
      dict set pairs $pair $name $slack
    }
  }
  return [list $worst $pairs]
}

# {timed failing worst} of each key
proc tally {tallies key slack limit} {
  if {![dict exists $tallies $key]} {
    dict set tallies $key [list 0 0 {}]
  }
  lassign [dict get $tallies $key] timed failing worst
  incr timed
  if {$slack < $limit} {
    incr failing
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  dict set tallies $key [list $timed $failing $worst]
  return $tallies
}

proc print_table {channel title heading tallies {failing_only 0}} {
  puts $channel "\n$title"
  puts $channel [format "  %-46s %7s %7s %9s" $heading timed failing worst]
  set rows [lsort -real -index {1 2} [lmap {key counts} $tallies { list $key $counts }]]
  foreach row $rows {
    lassign $row key counts
    lassign $counts timed failing worst
    if {$failing_only && $failing == 0} {
      continue
    }
    puts $channel [format "  %-46s %7d %7d %9.1f" $key $timed $failing $worst]
  }
}

# The margin applies to setup alone. Hold endpoints fail below 0 ps.
set summary [open $out_dir/summary.txt w]
puts $summary "$mode mode at $corner, [file tail $def_file], setup margin $margin ps"
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set limit [expr {$side eq "max" ? $margin : 0.0}]
  lassign [collect $side] worst pairs

  # Tables
  set by_pair {}
  dict for {pair ends} $pairs {
    dict for {name slack} $ends {
      set by_pair [tally $by_pair $pair $slack $limit]
    }
  }
  set by_class {}
  set by_register {}
  set by_role {}
  set failing 0
  set from_macros 0
  dict for {name record} $worst {
    lassign $record slack launch capture role class register start
    set by_class [tally $by_class $class $slack $limit]
    set by_register [tally $by_register "$class $register" $slack $limit]
    set by_role [tally $by_role $role $slack $limit]
    if {$slack < $limit} {
      incr failing
      if {[string match */u_macro/* $start]} {
        incr from_macros
      }
    }
  }
  foreach channel [list stdout $summary] {
    puts $channel "\n$check: [dict size $worst] timed endpoints, $failing below $limit ps,\
                   $from_macros of them on paths launched at a register file"
    print_table $channel "$check by clock pair" "launch -> capture" $by_pair
    print_table $channel "$check by class" "class" $by_class
    print_table $channel "$check by register, failing only" "class register" $by_register 1
    print_table $channel "$check by check" "check" $by_role
  }

  # Every timed endpoint, worst first
  set list [open $out_dir/${check}_endpoints.tsv w]
  puts $list "slack\tlaunch\tcapture\tcheck\tclass\tregister\tstartpoint\tendpoint"
  set ranked [lsort -real -index {1 0} [lmap {name record} $worst { list $name $record }]]
  foreach item $ranked {
    lassign $item name record
    puts $list [join [concat $record [list $name]] \t]
  }
  close $list

  # Worst path of each failing class
  set paths $out_dir/${check}_worst_paths.rpt
  file delete $paths
  set reported {}
  foreach item $ranked {
    lassign $item name record
    lassign $record slack launch capture role class
    if {$slack >= $limit || [dict exists $reported $class]} {
      continue
    }
    dict set reported $class 1
    report_checks -path_delay $side -to [dict get $::endpoint_pins $name] -format full_clock_expanded -digits 1 >> $paths
  }
}
close $summary
puts "endpoints $mode $corner: done"
