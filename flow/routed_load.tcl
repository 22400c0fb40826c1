# ============================================================================
# routed_load.tcl  Final DEF and parasitics of the block at one corner
# ============================================================================

set corner    $::env(TIMING_CORNER)
set def_file  $::env(TIMING_DEF)
set spef_file $::env(TIMING_SPEF)
foreach file [list $def_file $spef_file] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef} {
  read_lef $lef_dir/$lef
}
source [file join [file dirname [info script]] corner_libs.tcl]
read_def $def_file

# Parasitics ahead of the constraints, so that the port budgets count from
# the extracted clock arrivals
read_spef $spef_file
puts "routed block: $def_file at $corner"
