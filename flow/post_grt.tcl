# ============================================================================
# post_grt.tcl  Slew repair with margin after global routing
# ============================================================================

# Timing repair at global route leaves nets within a few percent of the
# Liberty slew limit, which extraction then passes. They are repaired here
# against the limit less a margin, and the touched nets routed again.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(POST_GRT_SLEW_MARGIN) -cap_margin $::env(POST_GRT_CAP_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] timing_summary.tcl]
