# ==============================================================================
#  spare_netlist.tcl  metal-only change: spare cells joined to the logic
# ==============================================================================

source [file dirname [info script]]/kit.tcl

read_libraries
read_db $::env(SPARE_START)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------

# Spare cells and their tie nets are dont_touch, which also refuses a change
# of their pins, so the flag is lifted for each edit and set again.
proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin_name net_name} {
  set inst [$::block findInst $inst_name]
  set net  [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "spare_netlist: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin_name]
  set keep_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set keep_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep_old
  }
  $iterm connect $net
  $inst setDoNotTouch $keep_inst
  incr ::connections
}

set touched_nets {}
proc eco_touched {name} {
  lappend ::touched_nets $name
}

set connections 0
source $::env(SPARE_EDITS)

# A touched net loses its wires and is routed again
set unrouted 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare_netlist: no touched net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}

write_db  $build_dir/spare_netlist.odb
write_def $build_dir/spare_netlist.def
write_verilog $build_dir/spare_netlist.v
set list [open $build_dir/touched_nets.txt w]
puts $list [join $touched_nets "\n"]
close $list
puts "spare_netlist: $connections pins joined, [llength $touched_nets] touched nets, $unrouted of them had wires"
