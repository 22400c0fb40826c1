# ==============================================================================
# func.sdc  Functional mode constraints of the 1.6 GHz grade
# ==============================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_lnk -period 625 [get_ports clk_lnk]

# The divided clocks come from the two clock gates, whose enables are decoded
# from the phase counter. clk_core rises on every second link edge and clk_io
# on every fourth, each high for half a link period.
create_generated_clock -name clk_core -source [get_ports clk_lnk] -master_clock clk_lnk \
  -edges {1 2 5} [get_pins u_clocks/u_gate_core/u_icg/GCLK]
create_generated_clock -name clk_io   -source [get_ports clk_lnk] -master_clock clk_lnk \
  -edges {1 2 9} [get_pins u_clocks/u_gate_io/u_icg/GCLK]

# io_clk_o forwards clk_io, so the io channel is also timed against the clock
# as it leaves the block.
create_generated_clock -name io_clk_fwd -source [get_pins u_clocks/u_gate_io/u_icg/GCLK] \
  -master_clock clk_io -divide_by 1 [get_ports io_clk_o]

set_clock_uncertainty -setup 18.75 [get_clocks clk_lnk]
set_clock_uncertainty -setup 37.5  [get_clocks clk_core]
set_clock_uncertainty -setup 75    [get_clocks {clk_io io_clk_fwd}]
set_clock_uncertainty -hold   8    [get_clocks {clk_lnk clk_core clk_io io_clk_fwd}]

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Functional mode holds scan_mode low, which selects clk_lnk at the root mux
# and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode holds scan_en low, so scan flops capture their data inputs.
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

# The register files have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set link_inputs    [get_ports {rx_data_i* rx_valid_i* lnk_up_i* lnk_replay_i*}]
set link_outputs   [get_ports {lnk_crc_err_o* lnk_crd_cm_o* lnk_crd_io_o* lnk_busy_o* lnk_core_ph_o}]
set fabric_inputs  [get_ports fab*_ready_i]
set fabric_outputs [get_ports {fab*_valid_o fab*_data_o* fab*_sof_o fab*_eof_o fab*_mem_o}]
set io_inputs      [get_ports io_ready_i]
set io_outputs     [get_ports {io_valid_o io_data_o* io_sof_o io_eof_o io_subport_o*}]

# Link layer and ingress word, on clk_lnk
set link_clock [at_mean_arrival clk_lnk]
set_input_delay  {*}$link_clock -max 250 $link_inputs
set_input_delay  {*}$link_clock -min   0 $link_inputs
set_output_delay {*}$link_clock -max 250 $link_outputs
set_output_delay {*}$link_clock -min   0 $link_outputs

# Fabric channels, on clk_core
set core_clock [at_mean_arrival clk_core]
set_input_delay  {*}$core_clock -max 625 $fabric_inputs
set_input_delay  {*}$core_clock -min   0 $fabric_inputs
set_output_delay {*}$core_clock -max 625 $fabric_outputs
set_output_delay {*}$core_clock -min   0 $fabric_outputs

# io channel, on clk_io and on the forwarded clock
set io_clock [at_mean_arrival clk_io]
set_input_delay  {*}$io_clock -max 1375 $io_inputs
set_input_delay  {*}$io_clock -min    0 $io_inputs
set_output_delay {*}$io_clock -max 1375 $io_outputs
set_output_delay {*}$io_clock -min    0 $io_outputs

set_input_delay  -clock io_clk_fwd -max 1375 -add_delay $io_inputs
set_input_delay  -clock io_clk_fwd -min    0 -add_delay $io_inputs
set_output_delay -clock io_clk_fwd -max 1375 -add_delay $io_outputs
set_output_delay -clock io_clk_fwd -min    0 -add_delay $io_outputs

# Scan ports, idle in this mode
set_input_delay  {*}$link_clock -max 250 [get_ports scan_in*]
set_input_delay  {*}$link_clock -min   0 [get_ports scan_in*]
set_output_delay {*}$link_clock -max 250 [get_ports scan_out*]
set_output_delay {*}$link_clock -min   0 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The three resets are asynchronous and enter only through the reset
# synchronizers, so their assertion is bounded to one link period.
set_max_delay 625 -ignore_clock_latency -from [get_ports {rst_lnk_n rst_core_n rst_io_n}]

# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_lnk_n rst_core_n rst_io_n}]
