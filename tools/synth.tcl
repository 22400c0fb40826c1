# ==============================================================================
# synth.tcl  Synthesis of cxl_ingress with gatesyn
# ==============================================================================

set top       $env(SYNTH_TOP)
set reports   $env(SYNTH_REPORTS)
set lib_dir   $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set rtl_files $argv

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The slow corner sets the timing. The kit cells come first so that their
# picoseconds are the time unit, and the macros last.
foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty {*}$env(SYNTH_MACROS)

# ------------------------------------------------------------------------------
# Cells barred
# ------------------------------------------------------------------------------

# Every flop has to map to DFFHQN so that layout can swap it for SDFH, so the
# Q-output DFFHQx4 and the scan flops stay out. Inferred clock gates stay out
# too; the ones the clock wrappers instantiate are kept as placed. The full
# and half adders are slow at SS and only lengthened the CRC trees.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
  SDF*_ASAP7* ICG*_ASAP7*
  FAx1_ASAP7* HAxp5_ASAP7*
}

# ------------------------------------------------------------------------------
# Design rules and registers
# ------------------------------------------------------------------------------

set_thread_count $env(SYNTH_THREADS)
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -ignore_assertions {*}$rtl_files
link_design $top

# ------------------------------------------------------------------------------
# Clock cells
# ------------------------------------------------------------------------------

# The root mux, its select inverter, the two clock gates and the reset
# synchronizer flops must reach layout exactly as written, since the
# constraints name their pins and the crossing check traces their chains.
set_dont_touch [get_cells {
  u_clocks/u_root_mux/u_mux
  u_clocks/u_root_mux/u_select_inv
  u_clocks/u_gate_core/u_icg
  u_clocks/u_gate_io/u_icg
}]
set_dont_touch [get_cells u_clocks/u_sync_*/stage_q*]

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Sign-off counts port budgets from the registers' mean clock arrival, so the
# clocks are taken as ideal here rather than as a tree behind the clock port.
set_clock_latency 0 [all_clocks]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

file mkdir $reports
synthesize -effort high -provable -stages $env(SYNTH_STAGES)

report_results                              > $reports/results.txt
report_cell_usage -flat                     > $reports/cells.txt
report_design_area                          > $reports/area.txt
report_estimate -path_count 4               > $reports/estimate.txt
report_checks -path_count 20 -format full   > $reports/paths.txt
report_check_types -violators               > $reports/electrical.txt
report_self_check                           > $reports/self_check.txt
write_register_record -flat                   $reports/registers.tsv
write_netlist -flat $env(SYNTH_NETLIST)
