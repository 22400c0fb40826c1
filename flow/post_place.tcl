# ============================================================================
# post_place.tcl  Scan stitching and port buffers after global placement
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
