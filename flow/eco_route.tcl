# ==============================================================================
#  eco_route.tcl  incremental route of the new and changed nets
# ==============================================================================

source [file dirname [info script]]/kit.tcl

set ::clock_tree_built 1
load_stage_corners placed

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

# The router takes as changed the nets whose pins change after it starts, so
# each touched net has its wires taken off and its driver joined again.
global_route -start_incremental

set touched 0
foreach name [split [string trim [read [open $build_dir/touched_nets.txt]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: touched net $name is not in the layout"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  incr touched
}
puts "eco_route: $touched nets routed again"

global_route -end_incremental

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $build_dir/routed_drc.rpt

set antennas [check_antennas -report_file $build_dir/routed_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/routed_drc.rpt
  set antennas [check_antennas -report_file $build_dir/routed_antenna.rpt]
}

save_stage routed
write_verilog $build_dir/routed.v

# ------------------------------------------------------------------------------
#  Extraction and reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef

foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/routed.spef
}

puts "eco_route: antenna violations $antennas, router violations [drc_count $build_dir/routed_drc.rpt]"
report_clock_domains $build_dir/routed_clocks.txt
report_stage_timing  $build_dir/routed_timing.txt
