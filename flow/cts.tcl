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

# LVT buffers keep the insertion within 350 ps at SS.
clock_tree_synthesis \
  -buf_list  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf  BUFx12_ASAP7_75t_L \
  -max_skew  $leaf_skew

# Port budgets follow the tree, so the constraints are read again once it is
# built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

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

# A macro's clock pin joins the output net of a tree buffer near it whose
# arrival at FF, plus the wire to the macro, comes closest to the flops' mean
# less the offset. The offset is set at FF because the tree stages shrink there
# and the macros' typical-only hold does not.
set macro_offset  27.0
set search_radius 60.0
set wire_delay    0.25

estimate_parasitics -placement
set flop_mean [mean_clock_arrival mclk FF]
set target    [expr {$flop_mean - $macro_offset}]

# Taps are the leaf nets and the nets one stage above them. A macro on a trunk
# net would slow every flop behind that net.
proc drives_flops {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [is_flop [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaf_inputs [dict create]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input  [$inst findITerm A]
  if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL" || [net_clock [$input getNet]] ne "mclk"} {
    continue
  }
  lappend tree_buffers $inst
  if {[drives_flops [$output getNet]]} {
    dict set leaf_inputs [[$input getNet] getName] 1
  }
}

set taps {}
foreach inst $tree_buffers {
  set net [[$inst findITerm Y] getNet]
  if {![drives_flops $net] && ![dict exists $leaf_inputs [$net getName]]} {
    continue
  }
  set arrival [rise_arrival [$inst getName]/Y FF]
  if {$arrival ne ""} {
    lappend taps [list $net $arrival {*}[centre [$inst getBBox]]]
  }
}
puts [format "cts: mclk flops at %.1f ps mean (FF), macro target %.1f ps, %d tree buffers to tap" \
  $flop_mean $target [llength $taps]]

proc choose_tap {pin_x pin_y} {
  set best      ""
  set best_cost 1e18
  foreach tap $::taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $::search_radius} {
      continue
    }
    set cost [expr {abs($arrival + $::wire_delay * $distance - $::target)}]
    if {$cost < $best_cost} {
      set best      [list $net $arrival]
      set best_cost $cost
    }
  }
  return $best
}

foreach item $macro_clocks {
  lassign $item iterm old_net
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set tap [choose_tap $pin_x $pin_y]
  if {$tap eq ""} {
    puts "cts: no mclk tree buffer within $search_radius um of [[$iterm getInst] getName], pin kept on its root"
    $iterm connect $old_net
    continue
  }
  $iterm connect [lindex $tap 0]
}

# ------------------------------------------------------------------------------
#  Timing behind the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_domains $build_dir/cts_tree.txt

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

save_stage cts

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_domains $build_dir/cts_clocks.txt
report_stage_timing  $build_dir/cts_timing.txt
