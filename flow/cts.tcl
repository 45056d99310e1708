# ==============================================================================
#  cts.tcl  clock trees per domain
# ==============================================================================

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan_rules.tcl

load_stage placed

set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire is three times M5's resistance, and the trunks go
# on M5.
set_wire_rc -clock -layer M5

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

# Each domain's tree starts at its port and passes its clock mux; the builder
# balances the gated branches only when it starts there.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R \
  -max_skew 30

# ------------------------------------------------------------------------------
#  Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# A macro takes the input net of the leaf buffer nearest to its clock pin, one
# tree stage ahead of the flops, which gives it the early clock of its hold
# budget.
proc leaf_buffers {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[is_flop [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

set leaves [leaf_buffers]
foreach item $macro_clocks {
  lassign $item iterm old_net
  set pin [$iterm getBBox]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    if {[net_clock [$input getNet]] ne [net_clock $old_net]} {
      continue
    }
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$distance < $best_distance} {
      set best $input
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $old_net
  } else {
    $iterm connect [$best getNet]
  }
}

# ------------------------------------------------------------------------------
#  Timing behind the tree
# ------------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again once it is
# built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

save_stage cts

report_clock_skew
report_worst_slack -max
report_worst_slack -min
