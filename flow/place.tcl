# ==============================================================================
#  place.tcl  global and detailed placement
# ==============================================================================

source [file dirname [info script]]/kit.tcl

load_stage_corners scan_stitch

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
#  Ports and clock muxes
# ------------------------------------------------------------------------------

# Every switching port gets its own buffer. scan_mode is under case analysis,
# which buffer_ports leaves out, so it is buffered by name.
buffer_ports -inputs -outputs
insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# The clock muxes stay as the RTL placed them, so repair can neither clone nor
# resize the roots of the trees.
set clock_mux_cells [get_cells {u_mclk_mux.* u_cclk_mux.* u_hclk_mux.*}]
set_dont_touch $clock_mux_cells

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

# The stitched chains keep their order, so placement goes on from the first
# placement instead of starting over.
global_placement -incremental -timing_driven -routability_driven -density 0.6

# ------------------------------------------------------------------------------
#  Repair and detailed placement
# ------------------------------------------------------------------------------

# Each mux's select inverter goes beside its mux, where the placer may leave
# it at the pins and a long wire then slows the mux's select input.
set block [ord::get_db_block]
foreach domain {mclk cclk hclk} {
  set mux      [$block findInst u_${domain}_mux.u_mux]
  set inverter [$block findInst u_${domain}_mux.u_select]
  set location [$mux getLocation]
  $inverter setLocation [lindex $location 0] [lindex $location 1]
}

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
