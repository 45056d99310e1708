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

# The muxes take the SLVT flavour of their cell, since they are one stage of
# every clock path in both modes.
foreach port $scan_clock_ports {
  set mux [lindex [dict get $clock_roots $port] 0]
  $mux setDoNotTouch 0
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  $mux setDoNotTouch 1
}

# ------------------------------------------------------------------------------
#  Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, so their
# clock pins leave before the tree and join the register tree after it. Each
# macro clock comes through its access clock gate, which leaves and joins in
# its place, so the gate stays between the tree and the macro.
# The gates take a strong SLVT flavour, since the netlist's ICGx1 in RVT puts
# the macro pins 40 to 150 ps behind the flops at SS from any tap of the tree.
set macro_clocks {}
set hung_pins [dict create]
set macro_gate ICGx3_ASAP7_75t_SL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set hung $iterm
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set hung [[$driver getInst] findITerm CLK]
      }
    }
    if {$hung ne $iterm} {
      [$hung getInst] swapMaster [[ord::get_db] findMaster $macro_gate]
    }
    dict set hung_pins $iterm $hung
    lappend macro_clocks [list $iterm [$hung getNet]]
    $hung disconnect
  }
}

# ------------------------------------------------------------------------------
#  Trees
# ------------------------------------------------------------------------------

# The flop leaves' own spread is held to 30 ps, so the macros' early clock
# still leaves the domain within its 80 ps of skew.
set leaf_skew 30

# Strong SLVT buffers keep the levels few and the insertion within 350 ps at
# SS, and each 5% derate on it counts as skew too. Weaker buffers ended as
# slow stages on the long branches to the far end of the L.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  BUFx16f_ASAP7_75t_SL \
  -max_skew  $leaf_skew

# ------------------------------------------------------------------------------
#  Leaves across a gap
# ------------------------------------------------------------------------------

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A leaf of the builder may gather registers on both sides of a macro, whose
# M2 to M4 the macro blocks, and its wire across then runs around the macro's
# ends (the derivative's stage script gives the case). A part's stage
# script may set leaf_split_gap: a leaf whose sinks, sorted along x or y, leave
# a gap wider than that many microns gets a second buffer of its own kind, fed
# from the same net and placed at the centre of the sinks on the far side of
# the widest gap from the leaf buffer, and those sinks move to it.
proc leaf_sink_groups {net gap} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getBBox]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set widest ""
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $sinks]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$step > $gap && ($widest eq "" || $step > [lindex $widest 0])} {
        set widest [list $step $axis [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]]
      }
    }
  }
  return $widest
}

proc split_leaves {gap} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend leaves $inst
    }
  }
  set count 0
  foreach inst $leaves {
    set output [[$inst findITerm Y] getNet]
    set groups [leaf_sink_groups $output $gap]
    if {$groups eq ""} {
      continue
    }
    lassign $groups step axis low high
    set driver [lindex [centre [$inst getBBox]] [expr {$axis - 1}]]
    if {$driver <= [lindex $low end $axis]} {
      set far $high
    } elseif {$driver >= [lindex $high 0 $axis]} {
      set far $low
    } else {
      set far [expr {[llength $low] < [llength $high] ? $low : $high}]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $far {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    set buffer [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set net    [odb::dbNet_create $block [$output getName]_split]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "cts: leaf %s split across %.1f um, %d of %d sinks to %s at (%.1f, %.1f)" \
      [$inst getName] $step [llength $far] [expr {[llength $low] + [llength $high]}] [$buffer getName] $x $y]
    incr count
  }
  puts "cts: $count leaves split"
}

if {[info exists leaf_split_gap]} {
  split_leaves $leaf_split_gap
}

# The mean arrivals below count only once the tree is marked as built.
set ::clock_tree_built 1

estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Macro clock pins on the register tree
# ------------------------------------------------------------------------------


proc rise_arrival {pin_name corner {clock mclk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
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

# Each group's buffer is driven from the mclk tree net that lands its pins in
# a window ahead of the flops' mean: at least 27 ps at FF, where the tree
# stages shrink and the macros' typical-only hold does not, and at most 50 ps
# at SS, so that the offset and the flops' 30 ps spread stay within 80 ps. A
# buffer of its own keeps the macros' pin load and wire off the tree nets,
# which would otherwise slow every flop behind them.
set macro_offset  27.0
set macro_window  50.0

# The tree scales by about 1.53 from FF to SS, so a pin path built like it
# fits the window only between 27 and 33 ps at FF. The guard band keeps the
# pins clear of both edges for the later stages, and the lower SS offset is
# preferred because every picosecond of it comes off the macro input paths.
# From this stage's estimate to the extracted wires a group moved by up to
# 5.7 ps earlier at FF and 4.3 ps later at SS, hence the wider FF guard.
set guard_ff      5.0
set guard_ss      3.0

# Every level of the tree anywhere in the L is a candidate, the root buffer's
# net included, since the buffer and gate stage below a tap (about 60 ps at
# FF) puts the pins one to two levels ahead of the leaves, and the cache ways
# lie 210 um from the root buffer. The buffer stands at the pins,
# because one driving the whole run from a far tap was up to 110 ps slow.
# A part's stage script may narrow the search.
if {![info exists search_radius]} {
  set search_radius 300.0
}
set distance_cost 0.05
set macro_buffer  BUFx12f_ASAP7_75t_SL

# The drive and threshold flavour of the buffer set the stage delay in steps
# of a few picoseconds, and RVT and LVT stages grow more from FF to SS than
# the SLVT tree, which lowers the SS offset for a given FF offset.
set macro_drives {}
foreach flavour {SL L R} {
  foreach drive {BUFx4f BUFx6f BUFx8 BUFx12f} {
    lappend macro_drives ${drive}_ASAP7_75t_$flavour
  }
}

set flop_mean    [mean_clock_arrival mclk FF]
set flop_mean_ss [mean_clock_arrival mclk SS]

# Taps are the tree buffers below the mclk mux, found down the tree from its
# net. The walk stops at clock gates, whose nets stop while the tier ports are
# idle, and never reaches the port buffer ahead of the mux, which shift mode
# passes by.
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found $inst {*}[tree_buffers $output]
    }
  }
  return $found
}

set taps {}
foreach inst [tree_buffers [lindex [dict get $clock_roots mclk] 1]] {
  set arrival_ff [rise_arrival [$inst getName]/Y FF]
  set arrival_ss [rise_arrival [$inst getName]/Y SS]
  if {$arrival_ff ne "" && $arrival_ss ne ""} {
    lappend taps [list [[$inst findITerm Y] getNet] $arrival_ff $arrival_ss {*}[centre [$inst getBBox]]]
  }
}
puts [format "cts: mclk flops at %.1f ps mean (FF), %.1f ps (SS), %d tree buffers to tap" \
  $flop_mean $flop_mean_ss [llength $taps]]

# Taps ranked by the FF arrival that the measured stage delay gives the pins
proc rank_taps {pin_x pin_y stage_ff tried} {
  set ranked {}
  set aim [expr {$::flop_mean - $::macro_offset - $::guard_ff - 1.0}]
  foreach tap $::taps {
    lassign $tap net arrival_ff arrival_ss x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $::search_radius || [lsearch -exact $tried [$net getName]] >= 0} {
      continue
    }
    lappend ranked [list [expr {abs($arrival_ff + $stage_ff - $aim) + $::distance_cost * $distance}] {*}$tap]
  }
  return [lsort -real -index 0 $ranked]
}

# Offsets of the least early pin at FF and the most early pin at SS
proc group_offsets {iterms} {
  set late_ff  -1e9
  set early_ss  1e9
  foreach iterm $iterms {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set late_ff  [expr {max($late_ff, [rise_arrival $pin FF])}]
    set early_ss [expr {min($early_ss, [rise_arrival $pin SS])}]
  }
  return [list [expr {$::flop_mean - $late_ff}] [expr {$::flop_mean_ss - $early_ss}] $late_ff]
}

proc window_cost {offset_ff offset_ss} {
  set miss  [expr {max(0.0, $::macro_offset - $offset_ff) + max(0.0, $offset_ss - $::macro_window)}]
  set guard [expr {max(0.0, $::macro_offset + $::guard_ff - $offset_ff) + max(0.0, $offset_ss - $::macro_window + $::guard_ss)}]
  return [expr {10.0 * $miss + $guard + 0.02 * $offset_ss}]
}

# For each group the taps are tried in rank order. On each tap every drive is
# timed at both corners, and the first tap with a drive inside the guarded
# window ends the search. The stage measured on one tap ranks the next ones.
set group_index 0
foreach iterms $macro_groups {
  lassign [pins_centre $iterms] pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] macro_clock_buffer_$group_index]
  set net    [odb::dbNet_create $block macro_clock_$group_index]
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    [dict get $hung_pins $iterm] connect $net
  }
  # Six taps reach the root buffer's net from any group, which four did not
  set stage_ff 60.0
  set tried {}
  set best ""
  for {set trial 0} {$trial < 6} {incr trial} {
    set ranked [rank_taps $pin_x $pin_y $stage_ff $tried]
    if {[llength $ranked] == 0} {
      break
    }
    lassign [lindex $ranked 0] rank tap_net tap_ff
    lappend tried [$tap_net getName]
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    set flop_mean    [mean_clock_arrival mclk FF]
    set flop_mean_ss [mean_clock_arrival mclk SS]
    set landed 0
    foreach master_name $macro_drives {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      lassign [group_offsets $iterms] offset_ff offset_ss arrival
      set cost [window_cost $offset_ff $offset_ss]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $tap_net $cost $offset_ff $offset_ss $master_name]
      }
      if {$offset_ff >= $macro_offset + $guard_ff && $offset_ss <= $macro_window - $guard_ss} {
        set landed 1
      }
      if {$master_name eq [lindex $macro_drives 0]} {
        set stage_ff [expr {$arrival - $tap_ff}]
      }
    }
    puts [format "cts: macro group %d trial %d tap %s (%.1f ps at FF), best so far %.1f ps ahead at FF, %.1f ps at SS" \
      $group_index $trial [$tap_net getName] $tap_ff [lindex $best 2] [lindex $best 3]]
    [$buffer findITerm A] disconnect
    if {$landed} {
      break
    }
  }
  if {$best eq ""} {
    error "cts: no mclk tree net within $search_radius um of [[[lindex $iterms 0] getInst] getName]"
  }
  lassign $best tap_net cost offset_ff offset_ss master_name
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  [$buffer findITerm A] connect $tap_net
  $buffer setDoNotTouch 1
  puts [format "cts: macro group %d (%d clock pins) on %s by %s, %.1f ps ahead at FF, %.1f ps at SS" \
    $group_index [llength $iterms] [$tap_net getName] $master_name $offset_ff $offset_ss]
  incr group_index
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  cclk to mclk insertion
# ------------------------------------------------------------------------------

# mclk-cclk paths are timed as synchronous, so cclk is delayed to mclk's mean
# insertion. The delay goes on the functional input of the cclk mux, ahead of
# it, so the shift mode can balance cclk on its own scan_clk branch. Tree
# buffers scale with the corner as the mclk tree does, so one count of stages
# serves SS and FF.
proc insertion_gap {corner} {
  return [expr {([mean_clock_arrival mclk $corner] - [mean_clock_arrival cclk $corner])}]
}

lassign [dict get $clock_roots cclk] cclk_mux
lassign [centre [$cclk_mux getBBox]] mux_x mux_y
set delay_buffer BUFx4_ASAP7_75t_SL
set gap_ss [insertion_gap SS]
set gap_ff [insertion_gap FF]
set stages 0

# The mux stays untouched otherwise
unset_dont_touch [get_cells u_cclk_mux.u_mux]
while {$stages < 16} {
  set inserted [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins u_cclk_mux.u_mux/A1] \
    -location [list $mux_x $mux_y] -buffer_name cclk_delay_$stages -net_name cclk_delay_net_$stages]
  estimate_parasitics -placement
  set next_ss [insertion_gap SS]
  set next_ff [insertion_gap FF]
  if {max(abs($next_ss), abs($next_ff)) >= max(abs($gap_ss), abs($gap_ff))} {
    remove_buffers $inserted
    estimate_parasitics -placement
    break
  }
  set_dont_touch $inserted
  set gap_ss $next_ss
  set gap_ff $next_ff
  incr stages
}
set_dont_touch [get_cells u_cclk_mux.u_mux]
puts [format "cts: cclk input delayed by %d stages, mclk insertion ahead of cclk by %.1f ps at SS, %.1f ps at FF" \
  $stages $gap_ss $gap_ff]

# ------------------------------------------------------------------------------
#  scan_clk branches
# ------------------------------------------------------------------------------

# scan_clk is a plain net in the functional mode, which placement may have
# buffered on its way to the three muxes. Those buffers go, and each mux gets
# a branch of its own. The branches are kept from repair, and the shift mode
# below brings the domains together on them.
proc scan_clock_buffers {net muxes} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $muxes $inst] >= 0} {
      continue
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      error "cts: scan_clk reaches [$inst getName] ([[$inst getMaster] getName]) before the clock muxes"
    }
    lappend found [$inst getName] {*}[scan_clock_buffers [[$inst findITerm Y] getNet] $muxes]
  }
  return $found
}

set muxes {}
foreach port $scan_clock_ports {
  lappend muxes [lindex [dict get $clock_roots $port] 0]
}
set scan_port_net [[$block findBTerm scan_clk] getNet]
set old_buffers [scan_clock_buffers $scan_port_net $muxes]
set clock_mux_cells [get_cells {u_mclk_mux.u_mux u_cclk_mux.u_mux u_hclk_mux.u_mux}]
unset_dont_touch $clock_mux_cells
if {[llength $old_buffers] > 0} {
  unset_dont_touch [get_cells $old_buffers]
  remove_buffers {*}$old_buffers
}

# Each branch has its own strong buffer at the pin and a repeater every
# 120 um, on a non-default rule over M5 to M7. It runs along the pin's row and
# then up the mux's column, which keeps the repeaters in the standard-cell rows
# beside the macros.
set scan_buffer   BUFx16f_ASAP7_75t_SL
set repeater_step 120.0
create_ndr -name scan_clock_trunk -width *2 -spacing *2
set scan_port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set root_x [expr {[$scan_port_box xMax] / double($dbu) + 1.0}]
set root_y [expr {([$scan_port_box yMin] + [$scan_port_box yMax]) / 2.0 / $dbu}]
set scan_cells {}
foreach port $scan_clock_ports {
  set mux [lindex [dict get $clock_roots $port] 0]
  lassign [centre [$mux getBBox]] mux_x mux_y
  set across [expr {abs($mux_x - $root_x)}]
  set length [expr {$across + abs($mux_y - $root_y)}]
  set count  [expr {max(1, int(round($length / $repeater_step)))}]
  set load   [get_pins [$mux getName]/B1]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set along [expr {$index * $length / $count}]
    if {$along >= $across} {
      set x $mux_x
      set y [expr {$root_y + ($mux_y > $root_y ? 1 : -1) * ($along - $across)}]
    } else {
      set x [expr {$root_x + ($mux_x > $root_x ? 1 : -1) * $along}]
      set y $root_y
    }
    set repeater [insert_buffer -buffer_cell $scan_buffer -load_pins $load -location [list $x $y] \
      -buffer_name scan_${port}_branch_$index -net_name scan_${port}_branch_net_$index]
    set branch_net [get_nets -of_objects [get_pins [get_full_name $repeater]/Y]]
    set_net_routing -layers M5-M7 $branch_net
    assign_ndr -ndr scan_clock_trunk -net [get_full_name $branch_net]
    lappend scan_cells $repeater
    set load [get_pins [get_full_name $repeater]/A]
  }
  puts [format "cts: scan_clk branch to %s, %.1f um, %d buffers" [$mux getName] $length $count]
}
set_dont_touch $scan_cells
set_dont_touch $clock_mux_cells

# Port budgets follow the tree, so the constraints are read again once it is
# built.
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
#  Timing behind the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_domains $build_dir/cts_tree.txt

# Hold is left to the ECO, on extracted wires. Repaired here on estimated
# wires it took 2,457 hold cells against 1,975 at the ECO alone, and most of
# the extra ones were not needed on the final layout (R19).
repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_domains $build_dir/cts_clocks.txt
report_stage_timing  $build_dir/cts_timing.txt

# ------------------------------------------------------------------------------
#  Shift mode balance
# ------------------------------------------------------------------------------

# In shift mode scan_clk drives all three trees through the muxes, so chains
# see other clock arrivals than in the functional mode. The shift constraints
# replace the functional ones from here on.
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement

# Registers of a domain, found down its tree from the mux. Every fifth one is
# enough for a mean arrival.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

set shift_samples [dict create]
foreach port $scan_clock_ports {
  lassign [dict get $clock_roots $port] mux root_net
  set sample {}
  set index 0
  foreach pin [tree_sinks $root_net] {
    if {$index % 5 == 0} {
      lappend sample $pin
    }
    incr index
  }
  dict set shift_samples $port $sample
}

proc shift_mean {port corner} {
  set sum 0.0
  set count 0
  foreach pin [dict get $::shift_samples $port] {
    set arrival [rise_arrival $pin $corner scan_clk]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# The cclk and hclk branches take delay stages beside their muxes until their
# registers' mean arrival meets mclk's, at SS and FF together. The mclk branch
# stays as short as it is, since it sets the shift insertion. The hclk branch
# runs 248 um to the notch, and its registers came 40 ps later on extracted
# wires than this stage's estimate (run R31), 8.8 ps over the 350 ps
# insertion limit at SS, so it is aimed that much ahead of mclk.
foreach corner $timing_corners {
  set mclk_shift($corner) [shift_mean mclk $corner]
}
set shift_delay BUFx4_ASAP7_75t_SL
set shift_lead [dict create cclk {SS 0.0 FF 0.0} hclk {SS 40.0 FF 26.0}]
foreach port {cclk hclk} {
  set mux [lindex [dict get $clock_roots $port] 0]
  lassign [centre [$mux getBBox]] mux_x mux_y
  foreach corner $timing_corners {
    set lead($corner) [dict get $shift_lead $port $corner]
    set shift_gap($corner) [expr {$mclk_shift($corner) - [shift_mean $port $corner] - $lead($corner)}]
  }
  set stages 0
  unset_dont_touch $clock_mux_cells
  while {$stages < 24} {
    set inserted [insert_buffer -buffer_cell $shift_delay -load_pins [get_pins [$mux getName]/B1] \
      -location [list $mux_x $mux_y] -buffer_name scan_${port}_delay_$stages -net_name scan_${port}_delay_net_$stages]
    estimate_parasitics -placement
    foreach corner $timing_corners {
      set trial_gap($corner) [expr {$mclk_shift($corner) - [shift_mean $port $corner] - $lead($corner)}]
    }
    if {max(abs($trial_gap(SS)), abs($trial_gap(FF))) >= max(abs($shift_gap(SS)), abs($shift_gap(FF)))} {
      remove_buffers $inserted
      estimate_parasitics -placement
      break
    }
    set_dont_touch $inserted
    array set shift_gap [array get trial_gap]
    incr stages
  }
  set_dont_touch $clock_mux_cells
  puts [format "cts: scan_clk branch of %s delayed by %d stages, mclk ahead by %.1f ps at SS, %.1f ps at FF" \
    $port $stages [expr {$shift_gap(SS) + $lead(SS)}] [expr {$shift_gap(FF) + $lead(FF)}]]
}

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
