# ============================================================================
# pre_cts.tcl  Clock wire model and register files off the tree
# ============================================================================

# Clock nets route on M5 and above, which the stock estimate does not assume
set_wire_rc -clock -layer M5

# Where the tree builder would give the register files a tree of their own,
# clocked ahead of the flops that talk to them, their clock pins are taken
# off the clock nets here and hung on the register tree afterwards.
set ::macro_clock_pins {}
if {!$::env(CTS_MACROS_OFF_TREE)} {
  return
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      error "[$inst getName]/$pin_name has no clock net"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] register file clock pins taken off the tree"
