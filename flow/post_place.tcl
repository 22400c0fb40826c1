# ============================================================================
# post_place.tcl  Scan stitching and port buffers after global placement
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# The channels' density caps guide global placement alone: the detailed
# placer would read them as hard blockages over the row-end taps.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
