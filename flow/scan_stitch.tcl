# ============================================================================
# scan_stitch.tcl  Stitch scan chains by location within each domain
# ============================================================================

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16

# ----------------------------------------------------------------------------
# Scan flops by functional clock
# ----------------------------------------------------------------------------

# The clock comes from the timer, so clock gates and buffers on the way are
# followed. The shift clock is set aside, because in shift mode every
# register runs on it.
set domains [dict create]
foreach pin [get_pins -quiet */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {$clock_name ni $::env(SCAN_SHIFT_CLOCKS)} {
      lappend clocks $clock_name
    }
  }
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has clocks {$clocks}"
  }
  dict lappend domains [lindex $clocks 0] $inst
}

# ----------------------------------------------------------------------------
# Chains per domain, by share of flops
# ----------------------------------------------------------------------------

set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares [dict create]
set given 0
dict for {domain flops} $domains {
  set share [expr {max(1, int(floor($chain_count * [llength $flops] / double($total))))}]
  dict set shares $domain $share
  incr given $share
}
# hand out what is left to the domains with the longest chains
while {$given < $chain_count} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domains {
    set length [expr {[llength $flops] / double([dict get $shares $domain])}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
  incr given
}

# ----------------------------------------------------------------------------
# Order by a serpentine over strips, then cut into chains
# ----------------------------------------------------------------------------

set strip [expr {round($::env(SCAN_STRIP_HEIGHT) * $units)}]
set chains {}
dict for {domain flops} $domains {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  # lsort is stable, so the second sort keeps the order along each strip
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set share [dict get $shares $domain]
  set length [expr {int(ceil([llength $ordered] / double($share)))}]
  for {set part 0} {$part < $share} {incr part} {
    set members {}
    foreach item [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] {
      lappend members [lindex $item 2]
    }
    lappend chains [list $domain $members]
  }
}

# ----------------------------------------------------------------------------
# Wiring from scan_in[i] through the chain to scan_out[i]
# ----------------------------------------------------------------------------

# SDFH has only QN, so every chain inverts at each stage.
proc output_net {inst} {
  set block [ord::get_db_block]
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[string map {\\ {} . _ [ _ ] _ $ _} [$inst getName]]"]
    $term connect $net
  }
  return $net
}

# A net left without loads loses its driver, back through buffers and ties
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set terms [$net getITerms]
    if {[llength $terms] != 1} {
      break
    }
    set driver [lindex $terms 0]
    set inst [$driver getInst]
    if {[[$driver getMTerm] getIoType] ne "OUTPUT"
        || ![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    set next NULL
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set index 0
set report {}
foreach chain $chains {
  lassign $chain domain members
  set in_term  [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "no scan port for chain $index"
  }

  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # the RTL ties scan outputs low
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    remove_dead_driver $tie_net
  }
  $out_term connect $previous

  lappend report [format "  chain %2d  %-9s %5d flops" $index $domain [llength $members]]
  incr index
}

puts "scan stitch: [llength $chains] chains"
puts [join $report \n]
