# ==============================================================================
#  eco_place.tcl  new cells placed, clocked and chained
# ==============================================================================

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan_rules.tcl

read_libraries
read_db $build_dir/netlist.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set added {}
set new_flops [dict create]
foreach line [split [string trim [read [open $build_dir/netlist.txt]]] "\n"] {
  if {[lindex $line 0] eq "added"} {
    lappend added [$block findInst [lindex $line 1]]
  }
}
foreach line [split [string trim [read [open $build_dir/new_flops.txt]]] "\n"] {
  dict set new_flops [lindex $line 0] [lindex $line 1]
}
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}

# ------------------------------------------------------------------------------
#  Target locations
# ------------------------------------------------------------------------------

# Each new cell goes to the mean of the cells it connects to, placed ones fixed
# and new ones taken from the pass before, until the targets settle. Clock,
# scan and supply nets do not pull.
set target [dict create]
set core [$block getCoreArea]
set core_centre [list [um [expr {([$core xMin] + [$core xMax]) / 2}]] [um [expr {([$core yMin] + [$core yMax]) / 2}]]]
foreach inst $added {
  dict set target [$inst getName] $core_centre
}

proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set name [$other getName]
      if {[dict exists $target $name]} {
        lassign [dict get $target $name] x y
      } else {
        lassign [centre $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# ------------------------------------------------------------------------------
#  Legal places
# ------------------------------------------------------------------------------

# Fill goes and comes back at the end of the ECO. Every start cell is locked,
# so the legalizer moves only the new ones from their targets.
remove_fillers

set start_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement {200 100}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_placement

set moved_total 0.0
set moved_worst 0.0
foreach inst $added {
  set moved [distance [dict get $target [$inst getName]] [centre $inst]]
  set moved_total [expr {$moved_total + $moved}]
  set moved_worst [expr {max($moved_worst, $moved)}]
}
puts [format "eco_place: %d cells placed, %.1f um from their targets on average, %.1f at most" \
  [llength $added] [expr {$moved_total / max(1, [llength $added])}] $moved_worst]

# ------------------------------------------------------------------------------
#  Clock leaves
# ------------------------------------------------------------------------------

# A new flop joins the leaf net of the nearest flop of its domain that the tree
# drives directly, not through a clock gate. Its domain is that of the clock
# mux that clocks it in the patched netlist.
set leaf_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $added_names [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict lappend leaf_flops [flop_clock $inst] $inst
}

set leaf_report {}
dict for {name driver} $new_flops {
  set flop   [$block findInst $name]
  set domain [net_clock [[[$block findInst $driver] findITerm Y] getNet]]
  if {![dict exists $leaf_flops $domain]} {
    error "eco_place: no leaf of domain '$domain' for $name"
  }
  set best ""
  set best_distance 1e9
  foreach other [dict get $leaf_flops $domain] {
    set gap [distance [centre $flop] [centre $other]]
    if {$gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  set leaf_net [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf_net
  lappend leaf_report [format "%s %s %s %.1f" $name $domain [$leaf_net getName] $best_distance]
}

# ------------------------------------------------------------------------------
#  Scan enable
# ------------------------------------------------------------------------------

set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    lappend enable_leaves $inst
  }
}
dict for {name register} $new_flops {
  set flop [$block findInst $name]
  set best ""
  set best_distance 1e9
  foreach leaf $enable_leaves {
    set gap [distance [centre $flop] [centre $leaf]]
    if {$gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  [$flop findITerm SE] connect [[$best findITerm Y] getNet]
}

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

# The chains are traced from their inputs through buffers, inverters, delay
# cells and lockup latches, since repair moved some scan inputs behind them. A new flop goes in front of a chained flop of its domain
# whose scan input comes from a flop of the same domain, so no lockup latch is
# needed, and each chain takes its share of the new flops.
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return $iterm
    }
    if {$depth > 0 && [regexp {^(BUF|INV|HB|DLL|CKINV|CKBUF)} $master] && $pin in {A D}} {
      set output [expr {[string match DLL* $master] ? "Q" : "Y"}]
      set found [scan_successor [[$inst findITerm $output] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc trace_chain {chain} {
  set net [[$::block findBTerm scan_in\[$chain\]] getNet]
  set members {}
  while {1} {
    set si [scan_successor $net 12]
    if {$si eq ""} {
      break
    }
    lappend members [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  return $members
}

set chain_count 8
set lengths {}
set points {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [trace_chain $chain]
  lappend lengths [llength $members]
  set previous ""
  foreach member $members {
    if {$previous ne "" && [flop_clock $previous] eq [flop_clock $member]} {
      lappend points [list $chain $member [flop_clock $member] [centre $member]]
    }
    set previous $member
  }
}

set new_count [dict size $new_flops]
set share [expr {$new_count / $chain_count}]
set extra [expr {$new_count % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set taken($chain) 0
}
set used [dict create]
set extras_used 0
dict for {name register} $new_flops {
  set flop   [$block findInst $name]
  set domain [flop_clock $flop]
  set best ""
  set best_distance 1e9
  foreach point $points {
    lassign $point chain member point_domain location
    if {$point_domain ne $domain || [dict exists $used [$member getName]]} {
      continue
    }
    if {$taken($chain) > $share || ($taken($chain) == $share && $extras_used >= $extra)} {
      continue
    }
    set gap [distance [centre $flop] $location]
    if {$gap < $best_distance} {
      set best $point
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco_place: no chain place for $name"
  }
  lassign $best chain member
  if {$taken($chain) == $share} {
    incr extras_used
  }
  incr taken($chain)
  dict set used [$member getName] 1

  # The flop takes over the member's scan input, and feeds the member
  set si [$member findITerm SI]
  set si_net [$si getNet]
  $si disconnect
  [$flop findITerm SI] connect $si_net
  $si connect [[$flop findITerm QN] getNet]
}

set report [open $build_dir/scan_chains.txt w]
set lengths_after {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [trace_chain $chain]
  set lockups 0
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_${chain}_* [$inst getName]]} {
      incr lockups
    }
  }
  lappend lengths_after [llength $members]
  puts $report [format "chain %d length %d lockups %d first %s last %s" $chain [llength $members] $lockups \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "eco_place: chains of [join $lengths ,] flops before, [join $lengths_after ,] after"

set leaf_file [open $build_dir/leaves.txt w]
puts $leaf_file [join $leaf_report "\n"]
close $leaf_file

# ------------------------------------------------------------------------------
#  Touched nets
# ------------------------------------------------------------------------------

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

set start_nets [dict create]
foreach line [split [string trim [read [open $build_dir/start_nets.txt]]] "\n"] {
  dict set start_nets [lindex $line 0] [lindex $line 1]
}
set touched [open $build_dir/touched_nets.txt w]
set touched_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net]} {
    puts $touched $name
    incr touched_count
  }
}
close $touched
puts "eco_place: $touched_count nets new or with changed pins"

write_db $build_dir/placed.odb
