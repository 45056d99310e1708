# ==============================================================================
#  eco.tcl  timing ECO on the routed database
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
# A part's stage script may ask for a setup margin.
if {[info exists eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin
} else {
  repair_timing -setup
}
# On the paths that needed hold cells in R8, the routed extraction read hold
# up to 7.3 ps more slack than sign-off's in the functional mode at FF, and
# both modes take 8 ps.
repair_hold 8

# Shift mode sees other clock arrivals, since scan_clk drives all three trees,
# so its hold gets a pass of its own. The mode needs scenes of its own before
# its constraints are read, because the port budgets take the clock arrivals
# of the mode's scenes. It is timed at FF alone, where its hold binds, since
# with SS loaded too the budgets count from a register nearest the mean of
# both corners, which put a tier input 1.1 ps short of sign-off's hold at FF
# (R20).
# A part's stage script may ask for a larger shift margin.
if {![info exists eco_shift_hold_margin]} {
  set eco_shift_hold_margin 8
}
proc repair_shift_hold {spef_file} {
  set_mode shift
  define_scene shift_FF -mode shift -liberty [corner_libraries FF]
  read_spef -corner shift_FF $spef_file
  read_sdc $::env(SHIFT_SDC_FILE)
  repair_hold $::eco_shift_hold_margin
  set_mode func
}

# Cells that the repair left alone are locked, so legalization moves only the
# new and resized ones. A net whose pins changed or moved then loses its
# wires, and the incremental global route gives it new guides.
proc route_repairs {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_master $name] && [dict get $::before_master $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name  [$net getName]
    set moved [expr {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_signature $net]}]
    if {!$moved} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[dict get $::before_location $inst_name] ne [[$iterm getInst] getLocation]} {
          set moved 1
          break
        }
      }
    }
    if {$moved && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: $touched nets rerouted"

  global_route -end_incremental

  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $::build_dir/eco_drc.rpt
}

# The functional repairs are routed and extracted before the shift pass, so
# that pass reads the wires of every net the first one changed. Read from the
# routed stage's extraction instead, the shift pass missed the wires of 1,114
# changed nets (R33).
route_repairs
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_func.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/eco_func.spef
}
report_stage_timing $build_dir/eco_func_timing.txt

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
global_route -start_incremental
repair_shift_hold $build_dir/eco_func.spef

route_repairs

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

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

puts "eco: router violations [drc_count $build_dir/final_drc.rpt] after fill"
report_clock_domains $build_dir/final_clocks.txt
report_stage_timing  $build_dir/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_limits.rpt
