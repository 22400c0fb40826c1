# ============================================================================
# unconstrained_bad.sed  Constraint edit that leaves link outputs unchecked
# ============================================================================

# lnk_busy_o dropped from the link outputs, so it gets no output delay
/^set link_outputs/s/ lnk_busy_o\*//
