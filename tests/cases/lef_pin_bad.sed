# ============================================================================
# lef_pin_bad.sed  Abstract edit that the LEF check must catch
# ============================================================================

# clk_lnk moved from M4 to M6 at the same place
/^  PIN clk_lnk$/,/^  END clk_lnk$/s/LAYER M4 ;/LAYER M6 ;/
