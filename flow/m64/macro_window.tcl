# ==============================================================================
#  macro_window.tcl  macro clock buffers retuned on routed wires
# ==============================================================================

# The tree stage picks each macro group's clock buffer on placement wires. On
# the routed wires of R40 the groups moved by up to 13 ps against the mean
# flop, more than any guard band leaves room for, so the routed database's
# extraction picks the buffer's drive and flavour again. Sourced by the ECO
# stage with its timing and parasitics loaded, ahead of its repairs, so that
# hold repair sees the macro pins where they end.

set window_low    27.0
set window_high   50.0
set window_guard  [expr {[info exists macro_window_guard] ? $macro_window_guard : 2.0}]

set window_drives {}
foreach flavour {SL L R} {
  foreach drive {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {
    if {[[ord::get_db] findMaster ${drive}_ASAP7_75t_$flavour] ne "NULL"} {
      lappend window_drives ${drive}_ASAP7_75t_$flavour
    }
  }
}

proc window_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  if {[regexp {\(mclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "macro_window: no mclk arrival at $pin_name at $corner"
}

# Lead of the least early pin at FF and of the most early pin at SS
proc window_offsets {pins} {
  set mean_ff [mean_clock_arrival mclk FF]
  set mean_ss [mean_clock_arrival mclk SS]
  set late_ff  -1e9
  set early_ss  1e9
  foreach pin $pins {
    set late_ff  [expr {max($late_ff, [window_arrival $pin FF])}]
    set early_ss [expr {min($early_ss, [window_arrival $pin SS])}]
  }
  return [list [expr {$mean_ff - $late_ff}] [expr {$mean_ss - $early_ss}]]
}

proc window_miss {offset_ff offset_ss guard} {
  return [expr {max(0.0, $::window_low + $guard - $offset_ff) + max(0.0, $offset_ss - $::window_high + $guard)}]
}

set window_block [ord::get_db_block]

# Each macro clock pin is traced back through its clock gate to the group's
# buffer.
proc window_buffer {iterm} {
  for {set level 0} {$level < 6} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match macro_clock_buffer_* [$inst getName]]} {
      return [$inst getName]
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getSigType] eq "CLOCK" ||
          [$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

set window_groups [dict create]
foreach inst [$window_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set buffer [window_buffer $iterm]
      if {$buffer eq ""} {
        error "macro_window: no macro clock buffer drives [$inst getName]/[[$iterm getMTerm] getName]"
      }
      dict lappend window_groups $buffer [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

set window_changed 0
foreach buffer [lsort -dictionary [dict keys $window_groups]] {
  set inst [$window_block findInst $buffer]
  set pins [dict get $window_groups $buffer]
  set start [[$inst getMaster] getName]
  set kept  [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  lassign [window_offsets $pins] offset_ff offset_ss
  set best [list [window_miss $offset_ff $offset_ss $window_guard] $start $offset_ff $offset_ss]
  if {[lindex $best 0] > 0.0} {
    foreach master_name $window_drives {
      if {$master_name eq $start} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      lassign [window_offsets $pins] try_ff try_ss
      set miss [window_miss $try_ff $try_ss $window_guard]
      if {$miss < [lindex $best 0] - 1e-6 || ($miss < 1e-6 && [lindex $best 0] < 1e-6 && $try_ss < [lindex $best 3])} {
        set best [list $miss $master_name $try_ff $try_ss]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    if {[lindex $best 1] ne $start} {
      incr window_changed
    }
  }
  $inst setDoNotTouch $kept
  puts [format "macro_window: %s (%s) %s %.1f ps ahead at FF, %.1f ps at SS -> %s %.1f ps, %.1f ps%s" \
    $buffer [join $pins ", "] $start $offset_ff $offset_ss [lindex $best 1] [lindex $best 2] [lindex $best 3] \
    [expr {[lindex $best 0] > 0.0 ? [format ", %.1f ps short of the guarded window" [lindex $best 0]] : ""}]]
}
puts "macro_window: $window_changed buffers changed"
