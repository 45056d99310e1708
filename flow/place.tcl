# ==============================================================================
#  place.tcl  global and detailed placement
# ==============================================================================

source [file dirname [info script]]/kit.tcl

load_stage_corners scan_stitch

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

# The stitched chains keep their order, so placement goes on from the first
# placement instead of starting over.
global_placement -incremental -timing_driven -routability_driven -density 0.6

# ------------------------------------------------------------------------------
#  Repair and detailed placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

save_stage placed
write_verilog $build_dir/placed.v

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing $build_dir/placed_timing.txt
puts [read [open $build_dir/placed_timing.txt]]
report_tns
report_worst_slack -min
report_design_area

# A trial global route with the routing stage's capacities gives the
# congestion at placement; it is not saved.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -allow_congestion -congestion_report_file $build_dir/placed_congestion.rpt
