# ==============================================================================
#  eco_netlist.tcl  changed cones into the release's final layout
# ==============================================================================

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan_rules.tcl

read_libraries
read_db $::env(ECO_START)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cones [string trim [read [open $::env(ECO_CONES)]]]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Netlist names escape the brackets of a bus bit, as the database does
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "eco_netlist: $name is not in the release layout"
  }
  return $inst
}

# ------------------------------------------------------------------------------
#  Start layout
# ------------------------------------------------------------------------------

# Nets are compared with the start at the end of placement, and each one whose
# pins changed is routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_cells [open $build_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    puts $start_cells [$inst getName]
  }
}
close $start_cells

set signatures [open $build_dir/start_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    puts $signatures [list [$net getName] [net_signature $net]]
  }
}
close $signatures

# ------------------------------------------------------------------------------
#  Nets of the cones
# ------------------------------------------------------------------------------

# A boundary net is the release's net on the same driver; every other net of
# the cones, new registers' outputs included, is new.
set nets [dict create]
set new_registers [dict create]
foreach flop [dict get $cones registers] {
  if {[dict get $flop status] eq "new"} {
    dict set new_registers [dict get $flop name] 1
  }
}
dict for {name source} [dict get $cones boundary] {
  if {[dict exists $source register] && [dict exists $new_registers [dict get $source register]]} {
    # The output of a new register is a net of the cones
    continue
  } elseif {[dict exists $source register]} {
    set inst  [find_inst [dict get $source register]]
    set iterm [$inst findITerm [dict get $source pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_netlist: [dict get $source register] has no net on [dict get $source pin]"
    }
    dict set nets $name [$iterm getNet]
  } elseif {[dict exists $source macro]} {
    set inst  [find_inst [dict get $source macro]]
    set iterm [$inst findITerm [dict get $source pin]]
    dict set nets $name [$iterm getNet]
  } elseif {[dict exists $source port]} {
    # An input port reaches the logic through its input buffer
    set bterm [$block findBTerm [dict get $source port]]
    set net   [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {[string match input* [[$iterm getInst] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    dict set nets $name $net
  } elseif {[dict exists $source const]} {
    dict set nets $name const[dict get $source const]
  } else {
    error "eco_netlist: boundary net $name has an unknown source $source"
  }
}

set net_count 0
proc cone_net {name} {
  if {![dict exists $::nets $name]} {
    dict set ::nets $name [odb::dbNet_create $::block eco_net_$::net_count]
    incr ::net_count
  }
  return [dict get $::nets $name]
}

# Constants come from tie cells of their own, one for each pin
set tie_count 0
proc connect_pin {inst pin name} {
  set net [cone_net $name]
  if {$net in {const0 const1}} {
    set master [expr {$net eq "const0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
    set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$::tie_count]
    set net [odb::dbNet_create $::block eco_tie_${::tie_count}_net]
    [$tie findITerm [expr {$master eq "TIELOx1_ASAP7_75t_R" ? "L" : "H"}]] connect $net
    incr ::tie_count
    lappend ::added $tie
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_netlist: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# ------------------------------------------------------------------------------
#  Gates of the cones
# ------------------------------------------------------------------------------

set added {}
set cell_count 0
foreach cell [dict get $cones cone] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco_netlist: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master eco_cell_$cell_count]
  incr cell_count
  dict for {pin name} [dict get $cell pins] {
    connect_pin $inst $pin $name
  }
  lappend added $inst
}

# ------------------------------------------------------------------------------
#  Registers
# ------------------------------------------------------------------------------

# A changed register keeps its flop and takes the new cone on D. A new register
# is made as the scan twin of its flop under its own name, and its clock, scan
# input and enable are joined after placement.
set swept_nets {}
set new_flops  {}
foreach flop [dict get $cones registers] {
  set name [dict get $flop name]
  set pins [dict get $flop pins]
  if {[dict get $flop status] eq "changed"} {
    set inst  [find_inst $name]
    set iterm [$inst findITerm D]
    lappend swept_nets [[$iterm getNet] getName]
    $iterm disconnect
    connect_pin $inst D [dict get $pins D]
    continue
  }
  set twin [scan_twin [dict get $flop master]]
  if {$twin eq ""} {
    error "eco_netlist: $name ([dict get $flop master]) has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [database_name $name]]
  dict for {pin net_name} $pins {
    if {$pin ne "CLK"} {
      connect_pin $inst $pin $net_name
    }
  }
  lappend new_flops [list $inst [database_name [dict get $flop clock_driver cell]]]
  lappend added $inst
}

# ------------------------------------------------------------------------------
#  Dead gates
# ------------------------------------------------------------------------------

# The cones that the changed registers left are swept back from their D nets,
# gate by gate, while a gate drives nothing. Nets go by name, since a sweep
# can reach one net twice.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $swept_nets]} {
  set next {}
  foreach net_name $swept_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [has_loads $net]} {
      continue
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend next [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
  }
  set swept_nets [lsort -unique $next]
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set report [open $build_dir/netlist.txt w]
foreach inst $added {
  puts $report [list added [$inst getName] [[$inst getMaster] getName]]
}
foreach item $removed {
  puts $report [list removed [lindex $item 0] [lindex $item 1]]
}
close $report
puts "eco_netlist: [llength $added] cells added ($cell_count gates, [llength $new_flops] registers, $tie_count ties), [llength $removed] removed"

set flop_file [open $build_dir/new_flops.txt w]
foreach item $new_flops {
  puts $flop_file [list [[lindex $item 0] getName] [lindex $item 1]]
}
close $flop_file

write_db $build_dir/netlist.odb
