# ==============================================================================
#  spare_final.tcl  database, parasitics and timing of the spliced layout
# ==============================================================================

source [file dirname [info script]]/kit.tcl

define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_physical
read_def $build_dir/final.def

set_mode func
read_stage_constraints final
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
#  Router check and database
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $build_dir/final_drc.rpt

write_db $build_dir/final.odb
write_verilog $build_dir/final.v

# ------------------------------------------------------------------------------
#  Extraction and reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/final.spef
}

puts "spare_final: router violations [drc_count $build_dir/final_drc.rpt]"
report_clock_domains $build_dir/final_clocks.txt
report_stage_timing  $build_dir/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_limits.rpt

# Paths through the new nets at SS, for the change record
set report [open $build_dir/spare_paths.txt w]
foreach name [split [string trim [read [open $build_dir/touched_nets.txt]]] "\n"] {
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
  if {[llength $pins] == 0} {
    continue
  }
  set worst ""
  foreach path [find_timing_paths -through [get_nets $name] -path_delay max -scenes SS -group_path_count 1] {
    set worst [get_property $path slack]
  }
  set hold ""
  foreach path [find_timing_paths -through [get_nets $name] -path_delay min -scenes FF -group_path_count 1] {
    set hold [get_property $path slack]
  }
  puts $report [format "%-40s setup SS %8s  hold FF %8s" $name $worst $hold]
}
close $report

# Shift mode at FF, where its hold binds
set_mode shift
define_scene shift_FF -mode shift -liberty [corner_libraries FF]
read_spef -corner shift_FF $build_dir/final.spef
read_sdc $::env(SHIFT_SDC_FILE)
set worst ""
foreach path [find_timing_paths -path_delay min -scenes shift_FF -group_path_count 1] {
  set worst [get_property $path slack]
}
puts "spare_final: shift hold at FF, worst slack $worst ps"
