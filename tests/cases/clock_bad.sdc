# ==============================================================================
# clock_bad.sdc  Slow io clock gate for the clock report
# ==============================================================================

# A late derate of ten on the io clock gate delays every clk_io sink.
set_timing_derate -late 10 -cell_delay [get_cells u_clocks/u_gate_io/u_icg]
