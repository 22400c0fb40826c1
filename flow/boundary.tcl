# ============================================================================
# boundary.tcl  Worst slack of each interface at the block's ports
# ============================================================================

# Interface, direction, checks, ports
set boundary_rows {
  rx   input  {setup hold} {rx_data_i* rx_valid_i*}
  lnk  input  {setup hold} {lnk_up_i* lnk_replay_i*}
  lnk  output {setup hold} {lnk_crc_err_o* lnk_crd_cm_o* lnk_crd_io_o* lnk_busy_o* lnk_core_ph_o}
  fab0 input  {setup hold} fab0_ready_i
  fab0 output {setup hold} {fab0_valid_o fab0_data_o* fab0_sof_o fab0_eof_o fab0_mem_o}
  fab1 input  {setup hold} fab1_ready_i
  fab1 output {setup hold} {fab1_valid_o fab1_data_o* fab1_sof_o fab1_eof_o fab1_mem_o}
  fab2 input  {setup hold} fab2_ready_i
  fab2 output {setup hold} {fab2_valid_o fab2_data_o* fab2_sof_o fab2_eof_o fab2_mem_o}
  fab3 input  {setup hold} fab3_ready_i
  fab3 output {setup hold} {fab3_valid_o fab3_data_o* fab3_sof_o fab3_eof_o fab3_mem_o}
  io   input  {setup hold} io_ready_i
  io   output {setup hold} {io_valid_o io_data_o* io_sof_o io_eof_o io_subport_o*}
  rst  input  {setup}      {rst_lnk_n rst_core_n rst_io_n}
}

# Worst path of a row as {slack startpoint endpoint}, or nothing
proc boundary_worst {direction check ports} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst {}
  foreach path [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Register-file pins at either end of a path, as far as the netlist shows
proc boundary_macro {pins} {
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}
