# ============================================================================
# post_route.tcl  Repair and reroute of the grade's routed block
# ============================================================================

# The same repair and reroute as the 1.41 GHz block
source [file join [file dirname [info script]] .. post_route.tcl]
