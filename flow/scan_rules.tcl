# ==============================================================================
#  scan_rules.tcl  clock domains and synchronizer stages
# ==============================================================================

set scan_clock_ports  {mclk cclk hclk}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Plain flops and their scan twins, which have QN only
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return SDFHx4_ASAP7_75t_$vt
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
#  Clock domain of a net
# ------------------------------------------------------------------------------

# Clock nets are traced back through buffers, gates and the clock muxes to the
# functional clock port; the shift clock at each mux is passed over.
proc net_clock {net {depth 0}} {
  set name [$net getName]
  if {[info exists ::net_clock_memo($name)]} {
    return $::net_clock_memo($name)
  }
  set clock ""
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $::scan_clock_ports [$bterm getName]] >= 0} {
      set clock [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$clock eq "" && $driver ne "" && $depth < 12} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![is_flop $master] && ![regexp {^D[HL]L} $master]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set clock [net_clock [$iterm getNet] [expr {$depth + 1}]]
        if {$clock ne ""} {
          break
        }
      }
    }
  }
  set ::net_clock_memo($name) $clock
  return $clock
}

proc flop_clock {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [net_clock [$iterm getNet]]
}

# ------------------------------------------------------------------------------
#  Registers behind a data pin
# ------------------------------------------------------------------------------

proc data_sources {net depth} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_flop [[$inst getMaster] getName]]} {
    return [list $inst]
  }
  if {$depth <= 0} {
    return {}
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sources {*}[data_sources [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $sources
}

# A synchronizer's first stage is the first register of a pme_sync or
# pme_reset_sync wrapper, which drives that wrapper's second register. The
# wrappers give their registers these names, so a register that merely
# captures a crossing, such as the FIFO head behind its synchronized pointer,
# is not taken for one.
proc sync_wrapper {inst} {
  if {[regexp {^(.+)\.first_stage(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName] -> wrapper]} {
    return $wrapper
  }
  return ""
}

proc is_sync_first {inst} {
  set wrapper [sync_wrapper $inst]
  set q [$inst findITerm QN]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    set q [$inst findITerm Q]
  }
  if {$wrapper eq "" || $q eq "NULL" || [$q getNet] eq "NULL"} {
    return 0
  }
  foreach load [sync_loads [$q getNet] 2] {
    if {[string first "$wrapper.second_stage" [$load getName]] == 0} {
      return 1
    }
  }
  return 0
}

# Registers whose D pin a net reaches through at most depth buffers or inverters
proc sync_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend loads $inst
      }
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[sync_loads [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $loads
}
