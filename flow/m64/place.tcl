# ==============================================================================
#  place.tcl  derivative's placement and its CAM path report
# ==============================================================================

# The base part's placement stage, unchanged
source [file dirname [info script]]/../place.tcl

# ------------------------------------------------------------------------------
#  Worst paths and CAM paths at SS
# ------------------------------------------------------------------------------

# Timed as placed_timing.txt is: functional mode with the scan flops, clock
# gates, OCV, uncertainty and the macro clock lead.
proc path_line {path} {
  return [format "%9.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $build_dir/placed_paths.txt w]
puts $report "Worst setup paths at SS, one an endpoint"
set worst {}
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] $path]
}
foreach item [lrange [lsort -real -index 0 $worst] 0 9] {
  puts $report [path_line [lindex $item 1]]
}

# The CAM compares the L1 operation's page with every slot and carries the
# match to the copy contexts' compare, the slot index and the descriptor
# address of L2.
set l1_registers [get_cells u_engine.u_lookup.l1_op*]
foreach target {l2_context_match l2_slot descriptor_slot} {
  set endpoints [get_cells u_engine.u_inflight.${target}*]
  puts $report ""
  puts $report "CAM paths from u_engine.u_lookup.l1_op to u_engine.u_inflight.$target ([llength $endpoints] registers)"
  set paths [find_timing_paths -path_delay max -scenes SS -from $l1_registers -to $endpoints \
               -group_path_count 3 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "  no path"
    continue
  }
  foreach path $paths {
    puts $report [path_line $path]
  }
}
close $report
puts [string trim [read [open $build_dir/placed_paths.txt]]]

set cam_targets [get_cells {u_engine.u_inflight.l2_context_match* u_engine.u_inflight.l2_slot* u_engine.u_inflight.descriptor_slot*}]
with_output_to_variable cam_text [list report_checks -path_delay max -scenes SS -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 -from $l1_registers -to $cam_targets]
set cam_file [open $build_dir/placed_cam_path.txt w]
puts $cam_file $cam_text
close $cam_file
