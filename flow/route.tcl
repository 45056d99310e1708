# ==============================================================================
#  route.tcl  global routing
# ==============================================================================

source [file dirname [info script]]/kit.tcl

load_stage cts

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
#  Capacity
# ------------------------------------------------------------------------------

# M2 shares its tracks with the rails and the cells' pins, and M3 takes most
# pin escapes, so both keep more room than the upper layers.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.25

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $build_dir/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage groute
