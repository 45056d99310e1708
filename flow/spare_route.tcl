# ==============================================================================
#  spare_route.tcl  route the touched nets around the frozen wires
# ==============================================================================

source [file dirname [info script]]/kit.tcl

read_physical
read_def $build_dir/spare_netlist.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Frozen wires
# ------------------------------------------------------------------------------

# The router would move the wires of neighbouring nets as well. In this
# scratch session every net that keeps its wires becomes special, with each
# wire and via as a fixed shape, so only the touched nets are routed. Their
# wires are spliced into the patched layout afterwards.
set touched [dict create]
foreach name [split [string trim [read [open $build_dir/touched_nets.txt]]] "\n"] {
  dict set touched $name 1
}

set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set frozen 0
set boxes  0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bbox [$via getBBox]
      set x [expr {[$shape xMin] - [$bbox xMin]}]
      set y [expr {[$shape yMin] - [$bbox yMin]}]
      foreach box [$via getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
        incr boxes
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr frozen
}
puts "spare_route: $frozen nets frozen as $boxes fixed shapes, [dict size $touched] nets to route"

# ------------------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------------------

# M6, M7 and their vias stay as they are
set bottom $::env(SPARE_BOTTOM_LAYER)
set top    $::env(SPARE_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer    $top \
  -output_drc           $build_dir/spare_route_drc.rpt

write_def $build_dir/spare_route.def
