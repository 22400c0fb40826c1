# ============================================================================
# handoff_sdc_bad.sed  Hand-off SDC edit that the read-back must catch
# ============================================================================

# The fabric ready inputs lose their reference register, so their budget
# counts from the clock's source edge in place of the registers' arrival.
/fab[0-3]_ready_i/s/ -reference_pin \[get_pins {[^}]*}\]//
