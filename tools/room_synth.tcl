# ==============================================================================
# room_synth.tcl  Synthesis of the ECO's room logic with gatesyn
# ==============================================================================

set top     $env(ROOM_TOP)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries and cells barred, as for the block
# ------------------------------------------------------------------------------

foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}

set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
  SDF*_ASAP7* ICG*_ASAP7*
  FAx1_ASAP7* HAxp5_ASAP7*
}

# ------------------------------------------------------------------------------
# Build against the budget taken from the 1.0 database
# ------------------------------------------------------------------------------

set_thread_count $env(ROOM_THREADS)
set_flatten_separator /
set_design_rules -same_polarity
read_rtl -top $top {*}$argv
link_design $top
read_sdc $env(ROOM_SDC)

# Kit cells that the top instantiates as its last gates stay as written
set_dont_touch [get_cells -quiet -hierarchical *u_final*]

synthesize -effort max -goal speed
report_checks -path_count 6 -format full > $env(ROOM_REPORTS)/paths.txt
report_cell_usage -flat                  > $env(ROOM_REPORTS)/cells.txt
write_netlist -flat $env(ROOM_NETLIST)
