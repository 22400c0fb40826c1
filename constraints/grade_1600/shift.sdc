# ==============================================================================
# shift.sdc  Scan shift constraints of the 1.6 GHz grade
# ==============================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# io_clk_o forwards the io clock gate's output, which carries clk_scan in
# shift, so it is a clock at the port rather than a data output.
create_generated_clock -name io_clk_fwd -source [get_ports clk_scan] -master_clock clk_scan \
  -divide_by 1 [get_ports io_clk_o]

set_clock_uncertainty -setup 300 [get_clocks {clk_scan io_clk_fwd}]
set_clock_uncertainty -hold    8 [get_clocks {clk_scan io_clk_fwd}]

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Shift holds scan_mode high, which selects clk_scan at the root mux and opens
# both clock gates, so every register runs on clk_scan.
set_case_analysis 1 [get_ports scan_mode]

# Shift holds scan_en high, so scan flops load from the chain.
set_case_analysis 1 [get_ports scan_en]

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

set inputs  [delete_from_list [all_inputs] [get_ports clk_scan]]
set outputs [delete_from_list [all_outputs] [get_ports io_clk_o]]

set scan_clock [at_mean_arrival clk_scan]
set_input_delay  {*}$scan_clock -max 5000 $inputs
set_input_delay  {*}$scan_clock -min    0 $inputs
set_output_delay {*}$scan_clock -max 5000 $outputs
set_output_delay {*}$scan_clock -min    0 $outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The resets are asynchronous and stay inactive through shift. After the
# shift budget of 5 ns at the port they keep the functional bound of one
# link period up to the reset synchronizers, and their release has no hold
# or removal relation to clk_scan.
set_max_delay 5625 -ignore_clock_latency -from [get_ports {rst_lnk_n rst_core_n rst_io_n}]
set_false_path -hold -from [get_ports {rst_lnk_n rst_core_n rst_io_n}]
