# ============================================================================
# congestion.tcl  Trial global route of the placed block
# ============================================================================

# Judges the floorplan at placement. Nothing is written back to the flow.
read_db $::env(CONGESTION_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
