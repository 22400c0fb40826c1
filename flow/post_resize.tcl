# ============================================================================
# post_resize.tcl  Setup repair at placement, before legalization
# ============================================================================

# With ideal clocks the placed layout missed setup by 120 ps on the io
# staging FIFO's select into the io register files (run R7), and the tree
# was then built on a placement that only the later repair closed. Setup is
# repaired here so that the tree starts from a placement near closure.
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns
