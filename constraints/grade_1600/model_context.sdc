# ==============================================================================
# model_context.sdc  Neighbours of one grade 1600 model, func mode
# ==============================================================================

# Times in ps, capacitances in fF. The block is instance u_block of a top
# whose ports carry the block's port names.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_lnk -period 625 [get_ports clk_lnk]

# io_clk_o forwards clk_io, one link edge in four, through the model's arc
create_generated_clock -name io_clk_fwd -source [get_ports clk_lnk] -master_clock clk_lnk \
  -edges {1 2 9} [get_ports io_clk_o]
set_propagated_clock [get_clocks {clk_lnk io_clk_fwd}]

# The neighbours' registers, one clock for those that drive the block and
# one for those that sample it. Their latencies are set with the model.
create_clock -name peer_lnk_in   -period 625
create_clock -name peer_lnk_out  -period 625
create_clock -name peer_core_in  -period 1250 -waveform {0 312.5}
create_clock -name peer_core_out -period 1250 -waveform {0 312.5}
create_clock -name peer_io_in    -period 2500 -waveform {0 312.5}
create_clock -name peer_io_out   -period 2500 -waveform {0 312.5}

set_clock_uncertainty -setup 18.75 [get_clocks {clk_lnk peer_lnk_in peer_lnk_out}]
set_clock_uncertainty -setup 37.5 [get_clocks {peer_core_in peer_core_out}]
set_clock_uncertainty -setup 75   [get_clocks {peer_io_in peer_io_out io_clk_fwd}]
set_clock_uncertainty -hold   8   [all_clocks]

# Every model arc is related to clk_lnk, so the uncertainty of a fabric or
# io capture inside the block is given for the transfer.
set_clock_uncertainty -setup 37.5 -from [get_clocks peer_core_in] -to [get_clocks clk_lnk]
set_clock_uncertainty -setup 75   -from [get_clocks {peer_io_in io_clk_fwd}] -to [get_clocks clk_lnk]

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Functional mode holds scan_mode and scan_en low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load  4 [concat [all_inputs] [all_outputs]]
set_load  2 [get_ports {rx_* lnk_*}]
set_load 10 [get_ports io_*]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

set link_inputs    [get_ports {rx_data_i* rx_valid_i* lnk_up_i* lnk_replay_i*}]
set link_outputs   [get_ports {lnk_crc_err_o* lnk_crd_cm_o* lnk_crd_io_o* lnk_busy_o* lnk_core_ph_o}]
set fabric_inputs  [get_ports fab*_ready_i]
set fabric_outputs [get_ports {fab*_valid_o fab*_data_o* fab*_sof_o fab*_eof_o fab*_mem_o}]
set io_inputs      [get_ports io_ready_i]
set io_outputs     [get_ports {io_valid_o io_data_o* io_sof_o io_eof_o io_subport_o*}]

# Link layer and ingress word
set_input_delay  -clock peer_lnk_in  -max 250 $link_inputs
set_input_delay  -clock peer_lnk_in  -min   0 $link_inputs
set_output_delay -clock peer_lnk_out -max 250 $link_outputs
set_output_delay -clock peer_lnk_out -min   0 $link_outputs

# Fabric stubs
set_input_delay  -clock peer_core_in  -max 625 $fabric_inputs
set_input_delay  -clock peer_core_in  -min   0 $fabric_inputs
set_output_delay -clock peer_core_out -max 625 $fabric_outputs
set_output_delay -clock peer_core_out -min   0 $fabric_outputs

# Management complex, on its clock and on io_clk_o as it arrives
set_input_delay  -clock peer_io_in  -max 1375 $io_inputs
set_input_delay  -clock peer_io_in  -min    0 $io_inputs
set_output_delay -clock peer_io_out -max 1375 $io_outputs
set_output_delay -clock peer_io_out -min    0 $io_outputs

set_input_delay  -clock io_clk_fwd -max 1375 -add_delay $io_inputs
set_input_delay  -clock io_clk_fwd -min    0 -add_delay $io_inputs
set_output_delay -clock io_clk_fwd -max 1375 -add_delay $io_outputs
set_output_delay -clock io_clk_fwd -min    0 -add_delay $io_outputs

# ------------------------------------------------------------------------------
# Core and io phases
# ------------------------------------------------------------------------------

# The model relates the fabric and io ports to clk_lnk, though the block
# moves them only on core edges (every second link edge) and io edges
# (every fourth). These multicycle paths give each transfer the period of
# its own clock, as the block's constraints do.
set_multicycle_path -setup -start 2 -from [get_clocks clk_lnk] -to [get_clocks peer_core_out]
set_multicycle_path -hold  -start 1 -from [get_clocks clk_lnk] -to [get_clocks peer_core_out]
set_multicycle_path -setup -end   2 -from [get_clocks peer_core_in] -to [get_clocks clk_lnk]
set_multicycle_path -hold  -end   1 -from [get_clocks peer_core_in] -to [get_clocks clk_lnk]

set_multicycle_path -setup -start 4 -from [get_clocks clk_lnk] -to [get_clocks {peer_io_out io_clk_fwd}]
set_multicycle_path -hold  -start 3 -from [get_clocks clk_lnk] -to [get_clocks {peer_io_out io_clk_fwd}]
set_multicycle_path -setup -end   4 -from [get_clocks {peer_io_in io_clk_fwd}] -to [get_clocks clk_lnk]
set_multicycle_path -hold  -end   3 -from [get_clocks {peer_io_in io_clk_fwd}] -to [get_clocks clk_lnk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The model holds each reset bound as a setup arc to clk_lnk that already
# counts the synchronizer's clock arrival, which the block's own bound
# ignores. Each reset is therefore launched from a clock at that arrival,
# one link period ahead of the bound and with no uncertainty, as the
# block's set_max_delay counts it.
foreach reset {rst_lnk_n rst_core_n rst_io_n} {
  create_clock -name peer_$reset -period 625
  set_clock_uncertainty -setup 0 -from [get_clocks peer_$reset] -to [get_clocks clk_lnk]
  set_input_delay -clock peer_$reset 0 [get_ports $reset]
}

# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_lnk_n rst_core_n rst_io_n}]
