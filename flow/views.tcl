# ============================================================================
# views.tcl  Timing model of the routed block at one corner and mode
# ============================================================================

# One corner a session: with several corners loaded, the fast model would
# take the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}

read_db $::env(VIEW_ODB)

# Liberty of this corner alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Constraints of the mode with the tree built. The copy has no driving
# cells, which the model would otherwise count into every input arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name cxl_ingress_${mode}_${corner} $::env(VIEW_LIB)
puts "views: $::env(VIEW_LIB) written"

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: $::env(VIEW_LEF) written"
}
