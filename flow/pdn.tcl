# ============================================================================
# pdn.tcl  Supply grid from M1 rails to M8 and M9 pins
# ============================================================================

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M8 and M9 straps are the block's supply pins and carry no signal.
# M6 is the only signal layer that crosses the array east to west, so its
# straps stand at twice the stock pitch. M8 and M9 have 0.4 ohm per square,
# and at a 10.8 um pitch the spreading from each bump alone took most of
# the 3% drop limit (run R7), so they stand at 5.4 um with M7 at 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch [expr {[info exists ::env(PDN_M5_PITCH)] ? $::env(PDN_M5_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays break the via spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Their VDD and VSS pins are M4 bars across the macro. Each register file
# draws about 11 mA, which the core's thin M5 straps brought down with most
# of the block's drop (run R7), so wide M5 straps cover each macro from
# 1.5 um east of its pin edge and meet the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.504 -spacing 0.456 -pitch 1.92 -offset 1.5 -number_of_straps 3 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Without an M7 strap above it, a macro's current ran up to 5 um along the
# thin M6 straps to the next one (run R11), so two pairs of M7 straps stand
# over each macro as well and meet the M8 straps.
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 1.5 -number_of_straps 2 -snap_to_grid
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}
