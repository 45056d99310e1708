# ==============================================================================
#  cts.tcl  clock trees per domain and repair behind them
# ==============================================================================

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan_rules.tcl

load_stage_corners placed

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's *xp* pattern also bars the delay cells, which give hold repair
# far more delay for their area than strings of buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# The platform's clock wire is three times M5's resistance, and the trunks go
# on M5.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
#  Domain roots
# ------------------------------------------------------------------------------

# Each domain's tree starts at its port and passes its clock mux, the one cell on
# the port's net; the builder balances the gated branches only when it starts
# there. In shift mode scan_clk enters the same muxes, so it drives the three
# trees built here.
set clock_roots [dict create]
foreach port $scan_clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set muxes {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $muxes [$iterm getInst]] < 0} {
      lappend muxes [$iterm getInst]
    }
  }
  if {[llength $muxes] != 1} {
    error "cts: $port drives [llength $muxes] cells, one clock mux expected"
  }
  set mux_output ""
  foreach iterm [[lindex $muxes 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux_output [$iterm getNet]
    }
  }
  dict set clock_roots $port [list [lindex $muxes 0] $mux_output]
  puts "cts: $port tree from [[lindex $muxes 0] getName] on net [$mux_output getName]"
}

# ------------------------------------------------------------------------------
#  Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, so their
# clock pins leave before the tree and join the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# ------------------------------------------------------------------------------
#  Trees
# ------------------------------------------------------------------------------

# The flop leaves' own spread is held to 30 ps, so the macros' early clock
# still leaves the domain within its 80 ps of skew.
set leaf_skew 30

# SLVT buffers keep the insertion within 350 ps at SS, and each 5% derate on it
# counts as skew too.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  BUFx12_ASAP7_75t_SL \
  -max_skew  $leaf_skew

# The mean arrivals below count only once the tree is marked as built.
set ::clock_tree_built 1
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Macro clock pins on the register tree
# ------------------------------------------------------------------------------

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc rise_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  if {[regexp {\(mclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Macros whose clock pins face each other across a channel share one buffer.
set macro_pins [dict create]
foreach item $macro_clocks {
  set iterm [lindex $item 0]
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
proc pins_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set pair_radius 30.0
set pairs {}
set names [dict keys $macro_pins]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign [pins_centre [dict get $macro_pins $first]]  x1 y1
    lassign [pins_centre [dict get $macro_pins $second]] x2 y2
    set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    if {$distance <= $pair_radius} {
      lappend pairs [list $distance $first $second]
    }
  }
}
set macro_groups {}
set grouped [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance first second
  if {![dict exists $grouped $first] && ![dict exists $grouped $second]} {
    lappend macro_groups [concat [dict get $macro_pins $first] [dict get $macro_pins $second]]
    dict set grouped $first 1
    dict set grouped $second 1
  }
}
foreach name $names {
  if {![dict exists $grouped $name]} {
    lappend macro_groups [dict get $macro_pins $name]
  }
}

# Each group's buffer is driven from the mclk tree net whose arrival at FF,
# plus the buffer's own stage, lands the offset ahead of the flops' mean. The
# offset is set at FF because the tree stages shrink there and the macros'
# typical-only hold does not. A buffer of its own keeps the macros' pin load and
# wire off the tree nets, which would otherwise slow every flop behind them.
set macro_offset  27.0
set search_radius 100.0
set distance_cost 0.1
set macro_buffer  BUFx8_ASAP7_75t_SL

set flop_mean [mean_clock_arrival mclk FF]
set target    [expr {$flop_mean - $macro_offset}]

set taps {}
foreach inst [$block getInsts] {
  if {![string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input  [$inst findITerm A]
  if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL" || [net_clock [$input getNet]] ne "mclk"} {
    continue
  }
  set arrival [rise_arrival [$inst getName]/Y FF]
  if {$arrival ne ""} {
    lappend taps [list [$output getNet] [expr {$arrival}] {*}[centre [$inst getBBox]]]
  }
}
puts [format "cts: mclk flops at %.1f ps mean (FF), macro target %.1f ps, %d tree buffers to tap" \
  $flop_mean $target [llength $taps]]

proc choose_tap {pin_x pin_y stage_delay tried} {
  set best      ""
  set best_cost 1e18
  foreach tap $::taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $::search_radius || [lsearch -exact $tried [$net getName]] >= 0} {
      continue
    }
    set cost [expr {abs($arrival + $stage_delay - $::target) + $::distance_cost * $distance}]
    if {$cost < $best_cost} {
      set best      [list $net $arrival]
      set best_cost $cost
    }
  }
  return $best
}

proc group_arrival {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [rise_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# A few trials a group: the stage delay measured on one tap corrects the next
# choice, and the closest trial stays.
set group_index 0
foreach iterms $macro_groups {
  lassign [pins_centre $iterms] pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] macro_clock_buffer_$group_index]
  set net    [odb::dbNet_create $block macro_clock_$group_index]
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set stage_delay 15.0
  set tried {}
  set best ""
  for {set trial 0} {$trial < 6} {incr trial} {
    set tap [choose_tap $pin_x $pin_y $stage_delay $tried]
    if {$tap eq ""} {
      break
    }
    lassign $tap tap_net tap_arrival
    lappend tried [$tap_net getName]
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    set arrival [group_arrival $iterms FF]
    set error   [expr {$arrival - $target}]
    puts [format "cts: macro group %d trial %d tap %s at %.1f ps, pins at %.1f ps (FF)" \
      $group_index $trial [$tap_net getName] $tap_arrival $arrival]
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list $tap_net $error]
    }
    if {abs($error) <= 3.0} {
      break
    }
    set stage_delay [expr {$arrival - $tap_arrival}]
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} {
    error "cts: no mclk tree net within $search_radius um of [[[lindex $iterms 0] getInst] getName]"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 0]
  puts [format "cts: macro group %d (%d clock pins) on %s, %.1f ps from the target at FF" \
    $group_index [llength $iterms] [[lindex $best 0] getName] [lindex $best 1]]
  incr group_index
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  cclk to mclk insertion
# ------------------------------------------------------------------------------

# mclk-cclk paths are timed as synchronous, so cclk is delayed at its root to
# mclk's mean insertion. Tree buffers scale with the corner as the mclk tree
# does, so one count of stages serves SS and FF.
proc insertion_gap {corner} {
  return [expr {([mean_clock_arrival mclk $corner] - [mean_clock_arrival cclk $corner])}]
}

lassign [dict get $clock_roots cclk] cclk_mux cclk_root
lassign [centre [$cclk_mux getBBox]] mux_x mux_y
set delay_buffer BUFx4_ASAP7_75t_SL
set gap_ss [insertion_gap SS]
set gap_ff [insertion_gap FF]
set stages 0

# The delay stages go right after the mux, which stays untouched otherwise
unset_dont_touch [get_cells u_cclk_mux.u_mux]
while {$stages < 16} {
  set inserted [insert_buffer -buffer_cell $delay_buffer -net [get_nets [$cclk_root getName]] \
    -location [list $mux_x $mux_y] -buffer_name cclk_delay_$stages -net_name cclk_delay_net_$stages]
  estimate_parasitics -placement
  set next_ss [insertion_gap SS]
  set next_ff [insertion_gap FF]
  if {max(abs($next_ss), abs($next_ff)) >= max(abs($gap_ss), abs($gap_ff))} {
    remove_buffers [list $inserted]
    estimate_parasitics -placement
    break
  }
  set gap_ss $next_ss
  set gap_ff $next_ff
  incr stages
}
set_dont_touch [get_cells u_cclk_mux.u_mux]
puts [format "cts: cclk root delayed by %d stages, mclk insertion ahead of cclk by %.1f ps at SS, %.1f ps at FF" \
  $stages $gap_ss $gap_ff]

# Port budgets follow the tree, so the constraints are read again once it is
# built.
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
#  Timing behind the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_domains $build_dir/cts_tree.txt

# Routing adds a little to hold on the short paths, and the ECO repairs hold
# again on extracted wires, so a small margin serves here.
set hold_margin 5

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_domains $build_dir/cts_clocks.txt
report_stage_timing  $build_dir/cts_timing.txt

# ------------------------------------------------------------------------------
#  Shift mode hold
# ------------------------------------------------------------------------------

# In shift mode scan_clk drives all three trees through the muxes, so chains
# see other clock arrivals than in the functional mode and get a hold pass of
# their own. The shift constraints replace the functional ones from here on.
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage cts

estimate_parasitics -placement
set report [open $build_dir/cts_shift_timing.txt w]
foreach corner $timing_corners {
  set path [find_timing_paths -path_delay min -scenes $corner]
  puts $report [format "hold  %-2s shift    worst %9.1f ps" $corner [get_property $path slack]]
}
close $report
puts [string trim [read [open $build_dir/cts_shift_timing.txt]]]
