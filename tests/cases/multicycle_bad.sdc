# ==============================================================================
# multicycle_bad.sdc  Multicycle path with no recorded enable
# ==============================================================================

# io-side registers are read every fourth link clock.
set_multicycle_path 2 -setup -from [get_clocks clk_lnk] -to [get_clocks clk_io]
