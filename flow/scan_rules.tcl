# ==============================================================================
#  scan_rules.tcl  clock domains and synchronizer stages
# ==============================================================================

set scan_clock_ports  {mclk cclk hclk}
set scan_async_pairs  {{hclk mclk} {hclk cclk} {mclk hclk} {cclk hclk}}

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

# A synchronizer's first stage takes exactly one register of an asynchronous
# clock within two cells of its D pin; a FIFO word register reads many.
proc is_sync_first {inst} {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    return 0
  }
  set clock   [flop_clock $inst]
  set foreign 0
  foreach source [lsort -unique [data_sources [$d getNet] 2]] {
    if {[lsearch -exact $::scan_async_pairs [list [flop_clock $source] $clock]] >= 0} {
      incr foreign
    }
  }
  return [expr {$foreign == 1}]
}
