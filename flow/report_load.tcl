# ============================================================================
# report_load.tcl  Layout, one corner and constraints for a report
# ============================================================================

# Inputs
set corner   $::env(REPORT_CORNER)
set def_file $::env(REPORT_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set spef_file [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
foreach file [concat $def_file $::env(REPORT_SDC) $spef_file] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# Technology and cells
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef} {
  read_lef $platform/lef/$lef
}

# Liberty of this corner alone
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The register files have a typical view only
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Layout
read_def $def_file

# Constraints, read from the repository like sign-off does
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Parasitics
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "parasitics: $spef_file"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
puts "layout: $def_file at $corner"
