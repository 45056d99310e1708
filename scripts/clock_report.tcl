# ==============================================================================
#  clock_report.tcl  skew, insertion delay and clock slew, one corner and mode
# ==============================================================================

source [file dirname [info script]]/check_session.tcl

set skew_limit      80.0
set insertion_limit 350.0

# ------------------------------------------------------------------------------
#  Clock slew limits of the constraints
# ------------------------------------------------------------------------------

# The timer keeps no clock-path slew limit that a script can read back, so
# set_max_transition is wrapped while the constraints are read and each
# -clock_path limit is noted by clock.
set clock_slew_limits [dict create]
rename set_max_transition clock_report_set_max_transition
proc set_max_transition {args} {
  set words  [lsearch -all -inline -not -regexp $args {^-(rise|fall|clock_path|data_path)$}]
  set value  [lindex $words 0]
  set objects [lrange $words 1 end]
  if {"-clock_path" in $args} {
    foreach object [concat {*}$objects] {
      set clock [get_name $object]
      if {![dict exists $::clock_slew_limits $clock] || $value < [dict get $::clock_slew_limits $clock]} {
        dict set ::clock_slew_limits $clock $value
      }
    }
  }
  uplevel 1 [list clock_report_set_max_transition {*}$args]
}

check_open_session clock_report
set out_path [check_setting clock_report CHECK_OUT]

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves the gated registers of the shift mode without a
# clock. The case analysis on the scan enable is therefore lifted here, and
# the clock muxes stay on scan_mode.
set scan_enable [expr {[info exists ::env(CHECK_SCAN_ENABLE)] ? $::env(CHECK_SCAN_ENABLE) : "scan_en"}]
if {[llength [get_ports -quiet $scan_enable]] > 0} {
  unset_case_analysis [get_ports $scan_enable]
}
set domain_ports [expr {[info exists ::env(CHECK_CLOCK_PORTS)] ? $::env(CHECK_CLOCK_PORTS) : {mclk cclk hclk}}]

# ------------------------------------------------------------------------------
#  Clock sinks
# ------------------------------------------------------------------------------

set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

set register_pins {}
set macro_pins    {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock] && $pin ni $macro_pins} {
      lappend macro_pins $pin
    }
  }
}
if {[llength $register_pins] == 0} {
  check_fail clock_report "the layout holds no register"
}

# ------------------------------------------------------------------------------
#  Tree tracing
# ------------------------------------------------------------------------------

proc net_of {pin} {
  return [get_nets -quiet -of_objects $pin]
}

proc drivers_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# The domain is the functional clock port above a pin, found through every
# buffer, gate and mux input; registers are passed only at their clock pins.
proc domain_ports_of {net depth} {
  set name [get_full_name $net]
  if {[info exists ::domain_memo($name)]} {
    return $::domain_memo($name)
  }
  set ::domain_memo($name) {}
  set found {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_full_name $port] in $::domain_ports} {
      lappend found [get_full_name $port]
    }
  }
  if {$depth > 0} {
    foreach driver [drivers_of $net] {
      set cell [get_cells -of_objects $driver]
      set register [dict exists $::register_cells [get_full_name $cell]]
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {$register && ![get_property $input is_clock]} {
          continue
        }
        set upstream [net_of $input]
        if {$upstream ne ""} {
          lappend found {*}[domain_ports_of $upstream [expr {$depth - 1}]]
        }
      }
    }
  }
  set ::domain_memo($name) [lsort -unique $found]
  return $::domain_memo($name)
}

# Every pin that carries a clock on the way from a sink back to its port
proc collect_tree_pins {net} {
  set name [get_full_name $net]
  if {[info exists ::tree_nets($name)]} {
    return
  }
  set ::tree_nets($name) 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[llength [get_property $pin clocks]] > 0} {
      set ::tree_pins([get_full_name $pin]) $pin
    }
  }
  foreach driver [drivers_of $net] {
    set cell [get_cells -of_objects $driver]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0 && [net_of $input] ne ""} {
        collect_tree_pins [net_of $input]
      }
    }
  }
}

# ------------------------------------------------------------------------------
#  Clock slew at every tree pin
# ------------------------------------------------------------------------------

report_worst_slack -max
foreach pin [concat $register_pins $macro_pins] {
  collect_tree_pins [net_of $pin]
}

set slew_rows {}
set slew_failures 0
set worst_slew [dict create]
foreach name [lsort [array names tree_pins]] {
  set pin $tree_pins($name)
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $worst_slew $clock_name] || $slew > [lindex [dict get $worst_slew $clock_name] 0]} {
      dict set worst_slew $clock_name [list $slew $name]
    }
    if {[dict exists $clock_slew_limits $clock_name] && $slew > [dict get $clock_slew_limits $clock_name]} {
      lappend slew_rows [format "%-10s %-60s %8.2f %8.2f" $clock_name $name $slew [dict get $clock_slew_limits $clock_name]]
      incr slew_failures
    }
  }
}

# ------------------------------------------------------------------------------
#  Insertion delay and skew
# ------------------------------------------------------------------------------

# Insertion delay and skew belong to the tree, so they are read without the
# variation derates, while the slew above kept the constraints' derates.
unset_timing_derate
report_worst_slack -max

# A sink behind an odd number of inverters sees the rising source edge as its
# falling edge, so the earlier of the two arrivals is the rising edge's.
proc insertion {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# Spare cells that a metal-only change joined to the logic, one a line
set spares_used [dict create]
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  foreach name [split [string trim [read [open $::env(CHECK_SPARES_USED)]]] "\n"] {
    dict set spares_used $name 1
  }
}

set unclocked {}
set spare_flops {}
set spare_untied {}
set spare_used_tied {}
set spare_used_sinks {}
set sinks [dict create]
foreach kind {register macro} {
  foreach pin [set ${kind}_pins] {
    # Spare flops keep their clock pin tied low, off every tree, unless a
    # change uses them: those are sinks of their tree like any register
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_* $cell_name]} {
      set driver_cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set tied [expr {[llength $driver_cells] == 1 && [string match TIELO* [get_property $driver_cells ref_name]]}]
      if {[dict exists $spares_used $cell_name]} {
        if {$tied} {
          lappend spare_used_tied [get_full_name $pin]
          continue
        }
        lappend spare_used_sinks $pin
      } elseif {$tied} {
        lappend spare_flops [get_full_name $pin]
        continue
      } else {
        lappend spare_untied [get_full_name $pin]
        continue
      }
    }
    set clocks [get_property $pin clocks]
    set time   [insertion $pin]
    if {[llength $clocks] == 0 || $time eq ""} {
      if {$kind eq "register"} {
        lappend unclocked [get_full_name $pin]
      }
      continue
    }
    set ports [domain_ports_of [net_of $pin] 40]
    set clock_names {}
    foreach clock $clocks {
      lappend clock_names [get_name $clock]
    }
    set domain [expr {[llength $ports] == 1 ? [lindex $ports 0] : [join $clock_names +]}]
    dict lappend sinks [list $kind [join $clock_names +] $domain] [list $time [get_full_name $pin]]
  }
}

set lines {}
lappend lines "Clock tree of $check_mode at $check_corner, in ps from the clock port, without derates."
lappend lines ""
lappend lines [format "%-9s %-10s %-8s %7s %9s %9s %9s  %s" kind clock domain sinks earliest latest skew verdict]
set failures 0
dict for {key members} $sinks {
  lassign $key kind clock domain
  set sorted [lsort -real -index 0 $members]
  set earliest [lindex $sorted 0 0]
  set latest   [lindex $sorted end 0]
  set skew     [expr {$latest - $earliest}]
  if {$kind eq "register"} {
    set verdict PASS
    if {$skew > $skew_limit || $latest > $insertion_limit} {
      set verdict FAIL
      incr failures
    }
  } else {
    set verdict reported
  }
  lappend lines [format "%-9s %-10s %-8s %7d %9.2f %9.2f %9.2f  %s" $kind $clock $domain [llength $members] \
    $earliest $latest $skew $verdict]
  lappend lines [format "%-9s earliest %s, latest %s" "" [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# Macro clock pins ahead of the mean mclk flop
set flop_times {}
dict for {key members} $sinks {
  lassign $key kind clock domain
  if {$kind eq "register" && $clock eq "mclk"} {
    foreach member $members {
      lappend flop_times [lindex $member 0]
    }
  }
}
if {[llength $flop_times] > 0} {
  set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / double([llength $flop_times])}]
  lappend lines ""
  lappend lines [format "Macro clock pins ahead of the mean mclk flop (%.2f ps), window at least 27 ps at FF and at most 50 ps at SS:" $flop_mean]
  dict for {key members} $sinks {
    lassign $key kind clock domain
    if {$kind ne "macro" || $clock ne "mclk"} {
      continue
    }
    foreach member [lsort -index 1 $members] {
      lassign $member time name
      lappend lines [format "macro_offset %-55s %8.2f ps" $name [expr {$flop_mean - $time}]]
    }
  }
}

lappend lines ""
if {[dict size $clock_slew_limits] == 0} {
  lappend lines "The constraints set no clock-path slew limit, so clock slew is reported only."
} else {
  lappend lines "Clock-path slew limits: $clock_slew_limits"
}
dict for {clock worst} $worst_slew {
  lappend lines [format "Worst clock slew on %-10s %8.2f ps at %s" $clock {*}$worst]
}
lappend lines "[array size tree_pins] clock-tree pins, $slew_failures over the limit"
lappend lines {*}$slew_rows
lappend lines "[llength $spare_flops] spare flops with their clock pin tied low, counted apart"
foreach pin $spare_used_sinks {
  set time [insertion $pin]
  lappend lines [format "used spare flop %s on %s, insertion %s ps" [get_full_name $pin] \
    [join [lmap clock [get_property $pin clocks] {get_name $clock}] +] [expr {$time eq "" ? "none" : [format %.1f $time]}]]
}
if {[llength $spare_untied] > 0} {
  lappend lines "[llength $spare_untied] spare flops whose clock pin is not tied low: [lrange $spare_untied 0 9]"
}
if {[llength $unclocked] > 0} {
  lappend lines "[llength $unclocked] register clock pins carry no clock edge: [lrange $unclocked 0 9]"
}

set out [open $out_path w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

set problems {}
if {$failures > 0} {
  lappend problems "$failures domains over ${skew_limit} ps of skew or ${insertion_limit} ps of insertion"
}
if {$slew_failures > 0} {
  lappend problems "$slew_failures clock-tree pins over the clock-path slew limit"
}
if {[llength $spare_used_tied] > 0} {
  lappend problems "[llength $spare_used_tied] used spare flops with their clock pin still tied low"
}
if {[llength $spare_untied] > 0} {
  lappend problems "[llength $spare_untied] spare flops with a clock pin not tied low"
}
if {[llength $unclocked] > 0} {
  lappend problems "[llength $unclocked] registers without a clock"
}
if {[llength $problems] > 0} {
  check_fail clock_report "$check_mode $check_corner: [join $problems {, }]"
}
puts "clock_report: PASS $check_mode $check_corner: every domain within ${skew_limit} ps of skew and ${insertion_limit} ps of insertion, no clock slew over its limit"
