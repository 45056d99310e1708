# ==============================================================================
#  spare_report.tcl  new and touched nets of a metal-only change
# ==============================================================================

source [file dirname [info script]]/kit.tcl

load_stage_corners final
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/final.spef
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Worst of a property over pins, empty when no pin has a finite value
proc worst_of {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      continue
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Each net: routed length, loads, its driver, the wire delay to the latest
# load at SS, and the worst setup slack at SS and hold slack at FF through it
set report [open $::env(SPARE_REPORT) w]
puts $report [format "%-28s %8s %5s %-22s %9s %9s %9s" net length_um loads driver wire_ps setup_SS hold_FF]
foreach name [split [string trim [read [open $build_dir/touched_nets.txt]]] "\n"] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($micron)}]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  set wire_delay ""
  if {$driver ne "" && [llength $loads] > 0} {
    set start [get_property $driver arrival_max_rise]
    foreach load $loads {
      set arrival [get_property $load arrival_max_rise]
      if {[string is double -strict $start] && [string is double -strict $arrival] && abs($start) < 1e6 && abs($arrival) < 1e6} {
        set delay [expr {$arrival - $start}]
        if {$wire_delay eq "" || $delay > $wire_delay} {
          set wire_delay $delay
        }
      }
    }
  }
  set setup [worst_of $loads slack_max]
  set hold  [worst_of $loads slack_min]
  puts $report [format "%-28s %8.1f %5d %-22s %9s %9s %9s" $name $length [llength $loads] \
    [expr {$driver eq "" ? "-" : [get_full_name $driver]}] \
    [expr {$wire_delay eq "" ? "-" : [format %.1f $wire_delay]}] \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
}
close $report
puts [read [open $::env(SPARE_REPORT)]]
