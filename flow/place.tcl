# ==============================================================================
#  place.tcl  global and detailed placement
# ==============================================================================

source [file dirname [info script]]/kit.tcl

load_stage_corners scan_stitch

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
#  Macro clock lead
# ------------------------------------------------------------------------------

# The tree stage hangs every macro clock pin at least 27 ps ahead of the mean
# flop arrival, the window's lower end at FF. Placement is timed with ideal
# clocks, so the macro pins get that lead here, or the macro read paths look
# 27 ps or more worse than the tree will make them.
set macro_clock_lead 27.0
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set_clock_latency [expr {-$macro_clock_lead}] $macro_clock_pins
puts "place: [llength $macro_clock_pins] macro clock pins timed $macro_clock_lead ps ahead of the flops"

# ------------------------------------------------------------------------------
#  Ports and clock muxes
# ------------------------------------------------------------------------------

# Every switching port gets its own buffer, the smallest RVT one, which
# repair sizes up where a path needs it. scan_mode is under case analysis,
# which buffer_ports leaves out, so it is buffered by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net scan_mode -buffer_cell BUFx12_ASAP7_75t_R -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# The clock muxes stay as the RTL placed them, so repair can neither clone nor
# resize the roots of the trees.
set clock_mux_cells [get_cells {u_mclk_mux.* u_cclk_mux.* u_hclk_mux.*}]
set_dont_touch $clock_mux_cells

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

# The stitched chains keep their order, so placement goes on from the first
# placement instead of starting over.
global_placement -incremental -timing_driven -routability_driven -density 0.6

# Spare groups, fixed ahead of repair and legalization
source [file dirname [info script]]/spares.tcl

# ------------------------------------------------------------------------------
#  Repair and detailed placement
# ------------------------------------------------------------------------------

# Each clock mux goes beside its functional clock pin, a little inside the
# edge that holds the pin, so the clock reaches it without a buffer. Its select
# inverter goes beside it, where the placer may leave it at the pins and a long
# wire then slows the mux's select input. Detailed placement legalizes both.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set mux_inset 1.0

proc pin_centre {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach domain {mclk cclk hclk} {
  lassign [pin_centre $domain] pin_x pin_y
  set inset [expr {round($mux_inset * $dbu)}]
  if {$pin_x <= [$die xMin] + $inset} {
    set pin_x [expr {[$die xMin] + $inset}]
  } elseif {$pin_y <= [$die yMin] + $inset} {
    set pin_y [expr {[$die yMin] + $inset}]
  } else {
    # notch vertical edge, inward is west
    set pin_x [expr {$pin_x - $inset - [[[$block findInst u_${domain}_mux.u_mux] getMaster] getWidth]}]
  }
  foreach cell {u_mux u_select} {
    set inst [$block findInst u_${domain}_mux.$cell]
    $inst setLocation $pin_x $pin_y
    $inst setPlacementStatus PLACED
  }
}

# The muxes stand on three edges, and repair leaves scan_mode alone because
# it is under case analysis, so each mux's select pins get a buffer of their
# own beside the mux, fed from the strong port buffer.
unset_dont_touch $clock_mux_cells
foreach domain {mclk cclk hclk} {
  set select_net  [[[$block findInst u_${domain}_mux.u_mux] findITerm B2] getNet]
  set select_pins {}
  foreach iterm [$select_net getITerms] {
    if {[string match u_${domain}_mux.* [[$iterm getInst] getName]]} {
      lappend select_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set mux_location [[$block findInst u_${domain}_mux.u_mux] getLocation]
  insert_buffer -net [get_nets [$select_net getName]] -load_pins $select_pins -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {[lindex $mux_location 0] / double($dbu)}] [expr {[lindex $mux_location 1] / double($dbu)}]] \
    -buffer_name scan_mode_${domain}_buffer -net_name scan_mode_${domain}
}
set_dont_touch $clock_mux_cells

# Repair sees no slew on a net under case analysis, and a later stage sized
# the scan_mode port buffer down to BUFx2, whose 135 um wire to the notch then
# broke the 320 ps slew limit at sign-off. These buffers keep their size.
foreach inst [$block getInsts] {
  if {[string match scan_mode_*buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

save_stage placed
write_verilog $build_dir/placed.v

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing $build_dir/placed_timing.txt
puts [read [open $build_dir/placed_timing.txt]]
report_tns
report_worst_slack -min
report_design_area

# A trial global route with the routing stage's capacities gives the
# congestion at placement; it is not saved.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -allow_congestion -congestion_report_file $build_dir/placed_congestion.rpt
