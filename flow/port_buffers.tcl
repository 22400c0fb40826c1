# ============================================================================
# port_buffers.tcl  Keep the buffer that placement puts on each port
# ============================================================================

# Timing repair may rebuild a cone of logic through a port's buffer and
# leave the port on a gate. Every switching port keeps its own buffer, so
# the buffers are marked do-not-touch once they are wired.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "port_buffers: $kept port buffers kept"
