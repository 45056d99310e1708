# ==============================================================================
#  spares.tcl  spare gate and flop groups for metal-only changes
# ==============================================================================

# Sourced by place.tcl right after global placement. The groups are fixed
# before repair and detailed placement, which then fit the logic around them.

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

proc spare_um {value} {
  return [expr {$value / double($::spare_dbu)}]
}

proc spare_dbu {value} {
  return [expr {round($value * $::spare_dbu)}]
}

# ------------------------------------------------------------------------------
#  Group
# ------------------------------------------------------------------------------

# RVT throughout, since a metal-only change cannot swap the threshold implant
# and RVT leaks least. AO22 with one of the inverters on its select is the
# 2:1 mux, as the kit has none outside the dont-use list. The tie cell comes
# last and drives every input of its group.
set spare_kinds {
  inv   INVx1_ASAP7_75t_R    4
  buf   BUFx2_ASAP7_75t_R    1
  nand  NAND2x1_ASAP7_75t_R  1
  nor   NOR2x1_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R  2
  oai21 OAI21x1_ASAP7_75t_R  2
  aoi22 AOI22x1_ASAP7_75t_R  2
  oai22 OAI22x1_ASAP7_75t_R  2
  mux   AO22x1_ASAP7_75t_R   1
  flop  DFFHQNx1_ASAP7_75t_R 1
  tie   TIELOx1_ASAP7_75t_R  1
}

set spare_group_width 0
foreach {kind master_name count} $spare_kinds {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set spare_master($kind) $master
  set spare_group_width [expr {$spare_group_width + $count * [$master getWidth]}]
}

# ------------------------------------------------------------------------------
#  Pattern and clearances
# ------------------------------------------------------------------------------

# The reach of a metal-only change at SS allows up to 23.7 um, and release
# 1.2's cones as spares need 100 groups, which 15 um gives over the free rows
# (specification, Spare cells).
set spare_pitch 15.0

# A group keeps out of the macros' 2.16 um keep-out with a margin for their
# pin escapes, and out of the band beside the ports that holds the port
# buffers and registers.
set macro_clearance 4.32
set port_clearance  8.0

set row_list [$spare_block getRows]
set site_width [[[lindex $row_list 0] getSite] getWidth]
set row_height [[[lindex $row_list 0] getSite] getHeight]

# Each row by its lower edge: extent, orientation and the fixed spans in it
set core_x0 1e12
set core_y0 1e12
set core_x1 0
set core_y1 0
foreach row $row_list {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}

set fixed_spans [dict create]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Areas no group may touch: macros with their clearance, every placement
# blockage (the channels between macro pairs), and the port areas.
set keep_outs {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [spare_dbu $macro_clearance]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$spare_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set margin [spare_dbu $port_clearance]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# A span of the group's width at (x, y) lies in one row, clear of fixed cells,
# earlier groups and the keep-outs near its node
proc spare_span_free {x y near} {
  set x1 [expr {$x + $::spare_group_width}]
  set y1 [expr {$y + $::row_height}]
  if {![dict exists $::row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $::row_spans $y] {
    if {$x >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::fixed_spans $y]} {
    foreach span [dict get $::fixed_spans $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x1} {
        return 0
      }
    }
  }
  foreach box $near {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

proc spare_row_orient {x y} {
  foreach span [dict get $::row_spans $y] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return [lindex $span 2]
    }
  }
}

# ------------------------------------------------------------------------------
#  Group sites
# ------------------------------------------------------------------------------

# Nodes of a square grid at the pitch over the core box, alternate rows of
# nodes shifted by half a pitch. A node in a keep-out or on a tap moves to the
# nearest free span within a third of the pitch, or is dropped.
set pitch      [spare_dbu $spare_pitch]
set reach      [expr {$pitch / 3}]
set row_reach  [expr {$reach / $row_height}]
set site_reach [expr {$reach / $site_width}]
set moves {}
for {set rows -$row_reach} {$rows <= $row_reach} {incr rows} {
  for {set columns -$site_reach} {$columns <= $site_reach} {incr columns} {
    set dx [expr {$columns * $site_width}]
    set dy [expr {$rows * $row_height}]
    lappend moves [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set moves [lsort -integer -index 0 $moves]

set sites   {}
set dropped 0
set node_row 0
for {set node_y [expr {$core_y0 + $pitch / 2}]} {$node_y < $core_y1} {incr node_y $pitch} {
  set offset [expr {($node_row % 2) * $pitch / 2}]
  for {set node_x [expr {$core_x0 + $pitch / 4 + $offset}]} {$node_x < $core_x1} {incr node_x $pitch} {
    set row_y   [expr {$core_y0 + (($node_y - $core_y0) / $row_height) * $row_height}]
    set start_x [expr {$core_x0 + (($node_x - $spare_group_width / 2 - $core_x0) / $site_width) * $site_width}]
    set window  [expr {$reach + $spare_group_width + $row_height}]
    set near {}
    foreach box $keep_outs {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $start_x + $window && $start_x - $window < $bx1 && $by0 < $row_y + $window && $row_y - $window < $by1} {
        lappend near $box
      }
    }
    set found {}
    foreach move $moves {
      lassign $move distance dx dy
      if {[spare_span_free [expr {$start_x + $dx}] [expr {$row_y + $dy}] $near]} {
        set found [list [expr {$start_x + $dx}] [expr {$row_y + $dy}]]
        break
      }
    }
    if {$found eq ""} {
      incr dropped
      continue
    }
    lappend sites $found
    lassign $found x y
    dict lappend fixed_spans $y [list $x [expr {$x + $spare_group_width}]]
  }
  incr node_row
}

# ------------------------------------------------------------------------------
#  Groups
# ------------------------------------------------------------------------------

# Every input is tied low and every output left open. The flop's clock is tied
# low too, so it is on no clock tree, and it is created after the scan chains
# are stitched, so it is on none. dont_touch on cells and tie nets keeps
# repair from resizing, buffering or removing them.
set group 0
set spare_area 0.0
foreach site $sites {
  lassign $site x y
  set orient [spare_row_orient $x $y]
  set prefix [format spare_%03d $group]
  set tie_net [odb::dbNet_create $spare_block ${prefix}_low]
  set members {}
  foreach {kind master_name count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_${kind}_$index"}]
      set inst [odb::dbInst_create $spare_block $spare_master($kind) $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$spare_master($kind) getWidth]}]
      set spare_area [expr {$spare_area + [spare_um [$spare_master($kind) getWidth]] * [spare_um [$spare_master($kind) getHeight]]}]
      lappend members $inst
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {[$inst getName] eq "${prefix}_tie"} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr group
}
global_connect

set group_cells 0
foreach {kind master_name count} $spare_kinds {
  incr group_cells $count
}
puts [format "spares: %d groups of %d cells (%.3f um wide), %d cells, %.2f um2, pitch %.1f um, %d nodes dropped" \
  $group $group_cells [spare_um $spare_group_width] [expr {$group * $group_cells}] $spare_area $spare_pitch $dropped]
