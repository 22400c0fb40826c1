# ============================================================================
# floorplan_bad.sed  Placed DEF edits that the floorplan check must catch
# ============================================================================

# bank 2, slice 1 mirrored, so its pins face east
/u_fbuf_bank2_ram1.*fakeregfile_128x64/s/) N ;/) FN ;/

# scan_out[0] moved from the east edge to the west edge
/^    - scan_out\[0\] /,/;/s/FIXED ( [0-9-]* [0-9-]* )/FIXED ( 100 1000 )/
