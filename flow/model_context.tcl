# ============================================================================
# model_context.tcl  Boundary slack of one timing model in its context
# ============================================================================

source [file join [file dirname [info script]] boundary.tcl]

set corner $::env(MODEL_CORNER)
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
foreach file [list $::env(MODEL_LIB) $::env(MODEL_TOP) $::env(MODEL_VALUES) $::env(MODEL_CONTEXT)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# The driving cell's library and the model
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(MODEL_LIB)
read_verilog $::env(MODEL_TOP)
link_design $::env(MODEL_TOP_NAME)
read_sdc $::env(MODEL_CONTEXT)

# ----------------------------------------------------------------------------
# Neighbours' clock arrivals, as the block's constraints count them
# ----------------------------------------------------------------------------

# The block's arrivals are the only figures taken from the routed design.
# A launching neighbour arrives late on setup and early on hold. A sampling
# neighbour takes the reference register's tree late on setup and early on
# hold but its clock gate the other way, as a capturing register does.
source $::env(MODEL_VALUES)
foreach domain {lnk core io} {
  lassign $reference($domain) pin late early gate
  set_clock_latency -source -late  $late  [get_clocks peer_${domain}_in]
  set_clock_latency -source -early $early [get_clocks peer_${domain}_in]
  set_clock_latency -source -early [expr {$late - $gate}]  [get_clocks peer_${domain}_out]
  set_clock_latency -source -late  [expr {$early + $gate}] [get_clocks peer_${domain}_out]
}
foreach reset {rst_lnk_n rst_core_n rst_io_n} {
  lassign $synchronizer($reset) pin arrival
  set_clock_latency -source $arrival [get_clocks peer_$reset]
}

# ----------------------------------------------------------------------------
# Worst slack per interface
# ----------------------------------------------------------------------------

set file [open $::env(MODEL_ROWS) w]
foreach {name direction checks ports} $boundary_rows {
  foreach check $checks {
    set worst [boundary_worst $direction $check $ports]
    if {[llength $worst] == 0} {
      error "no $check path at the $name ${direction}s"
    }
    lassign $worst slack start end
    set line [format "row %-4s %-6s %-5s %9.3f %s %s" $name $direction $check $slack $start $end]
    puts $file $line
    puts $line
  }
}
close $file
