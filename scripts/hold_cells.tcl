# ==============================================================================
#  hold_cells.tcl  hold slack on every string of hold cells
# ==============================================================================

source [file dirname [info script]]/check_session.tcl

set strings_path [check_file hold_cells CHECK_STRINGS]
set out_path     [check_setting hold_cells CHECK_OUT]
check_open_session hold_cells

# ------------------------------------------------------------------------------
#  Standard-cell area
# ------------------------------------------------------------------------------

# Spare cells are neither hold cells nor function, so they are counted apart.
set standard_area  0.0
set standard_count 0
set spare_area     0.0
set spare_count    0
set macro_count    0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [check_master_area $master]}]
    incr spare_count
  } elseif {[check_is_standard_cell $master]} {
    set standard_area [expr {$standard_area + [check_master_area $master]}]
    incr standard_count
  }
}
if {$standard_count == 0} {
  check_fail hold_cells "the layout holds no standard cell"
}

# ------------------------------------------------------------------------------
#  Timer queries
# ------------------------------------------------------------------------------

# A port is queried through its pin, which carries the timing properties
proc find_pin {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set divider [string last / $name]
  if {$divider >= 0} {
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} {
      set cell [string map {[ \\[ ] \\]} [string range $name 0 [expr {$divider - 1}]]]
      set pin [get_pins -quiet $cell/[string range $name [expr {$divider + 1}] end]]
    }
    return $pin
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    set port [get_ports -quiet $pattern]
  }
  return [expr {$port eq "" ? "" : [sta::get_port_pin $port]}]
}

# Unconstrained pins report a slack near 1e30
proc pin_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e10} {
    return -
  }
  return [format %.2f $slack]
}

proc pin_arrivals {pin} {
  set arrivals {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    if {$arrival eq "" || abs($arrival) > 1e10} {
      return {}
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

# Delay from one pin to another along a buffer string, the larger of the two
# edges, so that a cell is called spare only if either edge can lose it
proc string_delay {from to} {
  set start [pin_arrivals $from]
  set end   [pin_arrivals $to]
  if {$start eq "" || $end eq ""} {
    return -
  }
  set delay [expr {max([lindex $end 0] - [lindex $start 0], [lindex $end 1] - [lindex $start 1])}]
  return [format %.2f $delay]
}

proc clock_names {clocks} {
  set names {}
  foreach clock $clocks {
    lappend names [get_name $clock]
  }
  set names [lsort -unique $names]
  return [expr {[llength $names] ? [join $names ,] : "-"}]
}

# ------------------------------------------------------------------------------
#  Strings
# ------------------------------------------------------------------------------

set cells   {}
set tops    [dict create]
set drivers [dict create]
set sinks   {}
set input [open $strings_path]
while {[gets $input line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    cell {
      lappend cells [lindex $fields 1]
      if {[lindex $fields 5] eq "-"} {
        dict lappend tops [lindex $fields 4] [lindex $fields 1]
      }
    }
    string { dict set drivers [lindex $fields 1] [lindex $fields 2] }
    sink   { lappend sinks [lrange $fields 1 end] }
  }
}
close $input
if {[llength $cells] == 0} {
  puts "hold_cells: the strings file lists no hold cell"
}

set missing {}
set out [open $out_path w]
puts $out "# corner $check_corner mode $check_mode"
puts $out "# standard_cells $standard_count standard_area_um2 [format %.4f $standard_area] macros $macro_count"
puts $out "# spare_cells $spare_count spare_area_um2 [format %.4f $spare_area]"

foreach name $cells {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {$cell eq ""} {
    lappend missing $name
    continue
  }
  set input_pin  [get_pins -of_objects $cell -filter "direction == input"]
  set output_pin [get_pins -of_objects $cell -filter "direction == output"]
  puts $out [join [list cell $name [pin_slack $output_pin] [string_delay $input_pin $output_pin]] "\t"]
}

set launch [dict create]
dict for {index driver} $drivers {
  set pin [find_pin $driver]
  if {$pin eq ""} {
    lappend missing $driver
    continue
  }
  dict set launch $index [clock_names [get_property $pin clock_domains]]
  puts $out [join [list string $index [dict get $launch $index]] "\t"]
}

set sink_pins {}
foreach sink $sinks {
  lassign $sink index name kind ends clock_list leaf_name
  set pin  [find_pin $name]
  set leaf [find_pin $leaf_name]
  set root [find_pin [dict get $drivers $index]]
  if {$pin eq "" || $leaf eq "" || $root eq ""} {
    lappend missing $name
    continue
  }
  set capture {}
  foreach clock_pin [split $clock_list ,] {
    set pin_object [find_pin $clock_pin]
    if {$pin_object ne ""} {
      lappend capture {*}[get_property $pin_object clocks]
    }
  }
  set capture [clock_names $capture]
  lappend sink_pins [list $index $name $pin]
  puts $out [join [list sink $index $name [pin_slack $pin] [pin_slack $leaf] [string_delay $root $leaf] $capture] "\t"]
}

if {[llength $missing] > 0} {
  close $out
  check_fail hold_cells "[llength $missing] names of the strings file are not in the layout, among them [lrange $missing 0 4]"
}

# ------------------------------------------------------------------------------
#  Worst path where clocks mix
# ------------------------------------------------------------------------------

# A string that more than one launch clock reaches is searched for its worst
# hold path at the fast corner, which classifies the string. Each search
# takes about a tenth of a second, so every other string is classified from
# pin properties alone.
set searched 0
if {$check_mode eq "func" && $check_corner eq "FF"} {
  dict for {index clocks} $launch {
    if {[llength [split $clocks ,]] < 2 || ![dict exists $tops $index]} {
      continue
    }
    foreach name [dict get $tops $index] {
      set output [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"]
      set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
      incr searched
      if {$path eq ""} {
        continue
      }
      set start_clock [get_property $path startpoint_clock]
      set end_clock   [get_property $path endpoint_clock]
      puts $out [join [list path $index $name [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] [get_full_name [get_property $path startpoint]] \
        [format %.2f [get_property $path slack]]] "\t"]
    }
  }
}

# ------------------------------------------------------------------------------
#  Sink slack on other parasitics
# ------------------------------------------------------------------------------

# The second extraction replaces the first on every net it names, so the
# annotation is checked again before any slack is read.
if {[info exists ::env(CHECK_COMPARE_SPEF)] && $::env(CHECK_COMPARE_SPEF) ne ""} {
  set compare [check_file hold_cells CHECK_COMPARE_SPEF]
  if {[catch {read_spef $compare} message]} {
    check_fail hold_cells "parasitics $compare: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
    check_fail hold_cells "parasitics $compare leave $partial drivers partly unannotated"
  }

  # Sign-off's extraction leaves out nets of input ports that drive nothing
  set unannotated 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [find_pin $name]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0} {
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    check_fail hold_cells "parasitics $compare leave $unannotated loaded drivers unannotated"
  }
  puts $out "# compare [file tail $compare]"
  foreach item $sink_pins {
    lassign $item index name pin
    puts $out [join [list compare $index $name [pin_slack $pin]] "\t"]
  }
}
close $out

puts "hold_cells: $check_mode $check_corner [llength $cells] hold cells in [dict size $drivers] strings,\
  $searched paths searched where clocks mix,\
  $standard_count standard cells ([format %.2f $standard_area] um2), $spare_count spare cells apart ([format %.2f $spare_area] um2)"
