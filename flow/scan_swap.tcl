# ==============================================================================
#  scan_swap.tcl  plain flops to scan flops
# ==============================================================================

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan_rules.tcl

load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Flops to keep
# ------------------------------------------------------------------------------

# Reset synchronizers have an asynchronous reset, which no scan flop has, so
# they stay plain along with every synchronizer's first stage.
set swap_list {}
set kept_file [open $build_dir/scan_kept.txt w]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name] || [string match SDF* $master_name]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    puts $kept_file "[$inst getName] $master_name [flop_clock $inst] no_scan_twin"
  } elseif {[is_sync_first $inst]} {
    puts $kept_file "[$inst getName] $master_name [flop_clock $inst] sync_first"
  } else {
    lappend swap_list [list $inst $twin]
  }
}
close $kept_file

# ------------------------------------------------------------------------------
#  Swap
# ------------------------------------------------------------------------------

# The kit's scan flops have more pins than the plain ones, so each flop is made
# again under its own name with its nets.
set inverter [$db findMaster INVx1_ASAP7_75t_R]
set swapped  0
set inverted 0
foreach item $swap_list {
  lassign $item inst twin
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$pin eq "Q"} {
      set pin QN
    }
    if {$pin eq "D" && [dict exists $nets Q]} {
      # A flop with a true output gets its D inverted, since the twin has QN only
      set inverted_net [odb::dbNet_create $block ${name}_d_inverted]
      set inv [odb::dbInst_create $block $inverter ${name}_d_inverter]
      [$inv findITerm A] connect $net
      [$inv findITerm Y] connect $inverted_net
      set net $inverted_net
      incr inverted
    }
    [$flop findITerm $pin] connect $net
  }
  incr swapped
}

set kept [llength [split [string trim [read [open $build_dir/scan_kept.txt]]] "\n"]]
puts "scan_swap: $swapped flops swapped ($inverted with an inverted D), $kept kept plain"

save_stage scan_swap
