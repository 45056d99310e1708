# ==============================================================================
#  droute.tcl  detailed routing, fill and extraction
# ==============================================================================

source [file dirname [info script]]/kit.tcl

load_stage_corners groute

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

# The global route stage stops on any overflow, so its guides are complete here.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $build_dir/droute_drc.rpt

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

# The kit has no diode cell, so a violation is mended with metal bridges.
set antennas [check_antennas -report_file $build_dir/droute_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/droute_drc.rpt
  set antennas [check_antennas -report_file $build_dir/droute_antenna.rpt]
}

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# The check after fill counts what the fill cells break as well.
detailed_route -check_only -output_drc $build_dir/routed_drc.rpt

save_stage routed
write_verilog $build_dir/routed.v

# ------------------------------------------------------------------------------
#  Extraction
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners. The
# database is written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef

foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/routed.spef
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

puts "droute: antenna violations $antennas, router violations [drc_count $build_dir/routed_drc.rpt] after fill"
report_clock_domains $build_dir/routed_clocks.txt
report_stage_timing  $build_dir/routed_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/routed_limits.rpt
