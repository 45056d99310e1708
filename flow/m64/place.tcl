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

# Each group of 16 slots compares its own copy of the L1 page register, and
# the match goes to the copy contexts' compare, the slot index and the
# descriptor address and enable of L2. The L1 operation register still
# reaches them through the forward of a migrate in L2.
set cam_starts [dict create \
  u_engine.u_inflight.gen_wide_cam.hpn_copy [get_cells -quiet u_engine.u_inflight.gen_wide_cam.hpn_copy*] \
  u_engine.u_lookup.l1_op                   [get_cells -quiet u_engine.u_lookup.l1_op*]]
set cam_targets {}
foreach target {l2_context_match descriptor_slot descriptor_enable l2_slot} {
  set endpoints [get_cells u_engine.u_inflight.${target}*]
  lappend cam_targets {*}$endpoints
  dict for {start start_cells} $cam_starts {
    puts $report ""
    puts $report "CAM paths from $start to u_engine.u_inflight.$target ([llength $endpoints] registers)"
    set paths {}
    if {[llength $start_cells] > 0} {
      set paths [find_timing_paths -path_delay max -scenes SS -from $start_cells -to $endpoints \
                   -group_path_count 3 -endpoint_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts $report "  no path"
      continue
    }
    foreach path $paths {
      puts $report [path_line $path]
    }
  }
}
close $report
puts [string trim [read [open $build_dir/placed_paths.txt]]]

set cam_start_cells [concat {*}[dict values $cam_starts]]
with_output_to_variable cam_text [list report_checks -path_delay max -scenes SS -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 -from $cam_start_cells -to $cam_targets]
set cam_file [open $build_dir/placed_cam_path.txt w]
puts $cam_file $cam_text
close $cam_file
