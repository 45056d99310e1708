# ==============================================================================
#  hold_cells.tcl  hold cells and their worst paths, one corner and mode
# ==============================================================================

source [file dirname [info script]]/check_session.tcl

check_open_session hold_cells
set out_path [check_setting hold_cells CHECK_OUT]

# Hold repair names its buffers hold<N>. The kit's delay cells (HB1xp67 to
# HB4xp67) serve only hold off the clock tree, so each one there counts
# whatever its name.
set hold_name  [expr {[info exists ::env(CHECK_HOLD_NAME)]  ? $::env(CHECK_HOLD_NAME)  : {^hold[0-9]+$}}]
set delay_cell [expr {[info exists ::env(CHECK_DELAY_CELL)] ? $::env(CHECK_DELAY_CELL) : {^HB[0-9]}}]
set sync_names [expr {[info exists ::env(CHECK_SYNC_CELLS)] ? $::env(CHECK_SYNC_CELLS) : {*_sync.* *_rst.*}}]

# ------------------------------------------------------------------------------
#  Cells and areas
# ------------------------------------------------------------------------------

set standard_area 0.0
set standard_count 0
set macro_count 0
set hold_cells {}
report_worst_slack -min
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  if {![check_is_standard_cell $master]} {
    continue
  }
  set area [check_master_area $master]
  set standard_area [expr {$standard_area + $area}]
  incr standard_count
  set name [get_full_name $cell]
  if {[regexp $hold_name $name] || [regexp $delay_cell [$master getName]]} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [get_property $output clocks]] == 0} {
      lappend hold_cells [list $cell $name [$master getName] $area]
    }
  }
}
if {$standard_count == 0} {
  check_fail hold_cells "the layout holds no standard cell"
}

# ------------------------------------------------------------------------------
#  Worst hold path through each cell
# ------------------------------------------------------------------------------

proc object_name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "-"
  }
  return [get_full_name $object]
}

proc pin_kind {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return none
  }
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return macro
  }
  set port [get_property $pin lib_pin_name]
  if {$port in {SI SE} && [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SI"]] > 0} {
    return scan
  }
  return register
}

proc start_kind {pin} {
  set kind [pin_kind $pin]
  if {$kind ne "register"} {
    return $kind
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  foreach pattern $::sync_names {
    if {[string match $pattern $name]} {
      return synchronizer
    }
  }
  return register
}

set out [open $out_path w]
puts $out "# corner $check_corner mode $check_mode"
puts $out "# standard_cells $standard_count standard_area_um2 [format %.4f $standard_area] macros $macro_count"
puts $out [join {cell master area_um2 slack_ps start_kind start end_kind end launch capture} "\t"]
foreach item $hold_cells {
  lassign $item cell name master area
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set ends [find_timing_paths -through $output -path_delay min -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $out [join [list $name $master [format %.4f $area] - none - none - - -] "\t"]
    continue
  }
  set worst [lindex $ends 0]
  set start [get_property $worst startpoint]
  set end   [get_property $worst endpoint]
  puts $out [join [list $name $master [format %.4f $area] \
    [format %.2f [get_property $worst slack]] \
    [start_kind $start] [object_name $start] [pin_kind $end] [object_name $end] \
    [object_name [get_property $worst startpoint_clock]] \
    [object_name [get_property $worst endpoint_clock]]] "\t"]
}
close $out

puts "hold_cells: $check_mode $check_corner [llength $hold_cells] hold cells, $standard_count standard cells ([format %.2f $standard_area] um2)"
