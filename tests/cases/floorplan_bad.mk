# ============================================================================
# floorplan_bad.mk  Settings that the placed layout must not satisfy
# ============================================================================

export MACRO_CHANNEL        = 20.0
export MAX_ROUTING_LAYER    = M8
