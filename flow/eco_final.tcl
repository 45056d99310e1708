# ==============================================================================
#  eco_final.tcl  repair, fill and views of the functional ECO
# ==============================================================================

source [file dirname [info script]]/kit.tcl

load_stage_corners routed

# The functional constraints go into a mode of their own, so the shift mode
# can join later without replacing them.
set_mode func
read_stage_constraints routed

set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics come from the routed stage's extraction, or from sign-off's own
# when ECO_SPEF names it.
set spef_file [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build_dir/routed.spef"}]
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}
report_stage_timing $build_dir/eco_before.txt

# ------------------------------------------------------------------------------
#  Layout before the edits
# ------------------------------------------------------------------------------

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

remove_fillers

# The release's cells keep their masters and places: repair sizes and adds only
# the ECO's own cells and buffers. They are locked as well, since hold repair
# otherwise moves neighbours to make room for its cells.
set start_names [dict create]
foreach line [split [string trim [read [open $build_dir/start_cells.txt]]] "\n"] {
  dict set start_names $line 1
}
set held {}
set held_placed {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_placed $inst
  }
}
puts "eco_final: [llength $held] cells of the release held"

set before_master   [dict create]
set before_location [dict create]
foreach inst [$block getInsts] {
  dict set before_master   [$inst getName] [[$inst getMaster] getName]
  dict set before_location [$inst getName] [$inst getLocation]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [net_signature $net]
  }
}

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

# scan_en is held at 0 by case analysis, so repair would leave the slew of its
# tree unseen, while sign-off reads it in both modes. The case is lifted for
# the slew repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The copied cones were mapped by synthesis for an unplaced estimate, and the
# repair on extracted wires changes only a few cells at a time, which left
# new paths short at SS in R23. A first repair runs on placement estimates
# for the new nets, over the release's extraction for the rest, and the
# second on the extracted wires.
# The router's own options for setup repair come from ECO_HOOKS when given
set setup_repair_options {}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}
repair_timing -setup -setup_margin 20 {*}$setup_repair_options
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}
repair_timing -setup -setup_margin 10 {*}$setup_repair_options
# On the paths that needed hold cells in R8, the routed extraction read hold
# up to 7.3 ps more slack than sign-off's in the functional mode at FF, and
# both modes take 8 ps.
repair_hold 8

# Shift mode sees other clock arrivals, since scan_clk drives all three trees,
# so its hold gets a pass of its own on the same wires. The mode needs scenes
# of its own before its constraints are read, because the port budgets take
# the clock arrivals of the mode's scenes. It is timed at FF alone, where its
# hold binds, since with SS loaded too the budgets count from a register
# nearest the mean of both corners, which put a tier input 1.1 ps short of
# sign-off's hold at FF (R20).
set_mode shift
define_scene shift_FF -mode shift -liberty [corner_libraries FF]
read_spef -corner shift_FF $spef_file
read_sdc $::env(SHIFT_SDC_FILE)
repair_hold 8
set_mode func

foreach inst $held {
  $inst setDoNotTouch 0
}

# Cells that the repair left alone are locked, so legalization moves only the
# new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst [concat $locked $held_placed] {
  $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------------------
#  Touched nets
# ------------------------------------------------------------------------------

# A net whose pins changed or moved loses its wires, and the incremental global
# route gives it new guides.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$net getName]
  set moved [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]}]
  if {!$moved} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict get $before_location $inst_name] ne [[$iterm getInst] getLocation]} {
        set moved 1
        break
      }
    }
  }
  if {$moved} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco_final: $touched nets with changed pins routed again"

global_route -end_incremental

# ------------------------------------------------------------------------------
#  Detailed route and fill
# ------------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $build_dir/eco_drc.rpt

filler_placement $fill_cells
global_connect
check_placement

detailed_route -check_only -output_drc $build_dir/final_drc.rpt

save_stage final
write_verilog $build_dir/final.v

# ------------------------------------------------------------------------------
#  Extraction and reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/final.spef
}

puts "eco_final: router violations [drc_count $build_dir/final_drc.rpt] after fill"
report_clock_domains $build_dir/final_clocks.txt
report_stage_timing  $build_dir/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_limits.rpt
