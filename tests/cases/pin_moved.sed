# ============================================================================
# pin_moved.sed  Final DEF edit that the pin table check must catch
# ============================================================================

# rx_data_i[0] moved up the west edge to y = 200 um
/^    - rx_data_i\[0\] /,/;/s/FIXED ( \([0-9-]*\) [0-9-]* )/FIXED ( \1 200000 )/
