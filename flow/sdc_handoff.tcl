# ============================================================================
# sdc_handoff.tcl  Stand-alone constraints of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] routed_load.tcl]
source [file join [file dirname [info script]] sdc_figures.tcl]

set handoff $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Source constraints: resolve them and write them out
# ----------------------------------------------------------------------------

# The port budgets count from a register's clock arrival, which the
# constraints look up once the tree is built. write_sdc then holds the
# register that they chose at this corner.
if {$::env(HANDOFF_ROLE) eq "source"} {
  set mode $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  foreach sdc $::env(HANDOFF_SOURCES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  write_figures $::env(HANDOFF_FIGURES) $::env(HANDOFF_SKIPPED_INPUTS)

  set body $handoff.body
  write_sdc -no_timestamp $body
  set file [open $body]
  set text [read $file]
  close $file
  file delete $body
  set file [open $handoff w]
  puts $file "# [file tail $handoff]  Constraints of cxl_ingress, $mode mode at $corner"
  puts $file "# Written from the final DEF and SPEF with every port budget resolved."
  puts $file "set_units -time ps -capacitance fF"
  puts -nonewline $file $text
  close $file
  puts "hand-off: $handoff written"
  exit 0
}

# ----------------------------------------------------------------------------
# Hand-off constraints: read them back on their own
# ----------------------------------------------------------------------------

if {$::env(HANDOFF_ROLE) ne "handoff"} {
  error "HANDOFF_ROLE is $::env(HANDOFF_ROLE), neither source nor handoff"
}
read_sdc $handoff
write_figures $::env(HANDOFF_FIGURES) $::env(HANDOFF_SKIPPED_INPUTS)
