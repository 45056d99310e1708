# ==============================================================================
#  macros.tcl  derivative's macros and CAM region by the data flow
# ==============================================================================

source [file dirname [info script]]/../kit.tcl

load_stage scan_swap

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
#  Outline from the rows
# ------------------------------------------------------------------------------

# The rows end at the east edge in the south band and at the notch above it.
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {min($x0, [um [$box xMin]])}]
  set y0 [expr {min($y0, [um [$box yMin]])}]
  set x1 [expr {max($x1, [um [$box xMax]])}]
  set y1 [expr {max($y1, [um [$box yMax]])}]
}
set xn $x1
set yn $y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] < $x1 - 1.0} {
    set xn [expr {min($xn, [um [$box xMax]])}]
    set yn [expr {min($yn, [um [$box yMin]])}]
  }
}
set core_width  [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
set row_height  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
puts [format "macros: core (%.3f %.3f) to (%.3f %.3f), notch corner (%.3f %.3f)" $x0 $y0 $x1 $y1 $xn $yn]

# ------------------------------------------------------------------------------
#  Macros by master and hierarchy
# ------------------------------------------------------------------------------

proc macros_of {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# The wrappers hold one macro called u_macro. Cache ways sort in way order and
# pair in twos; the two halves of a page buffer share their wrapper's parent.
# Every macro of the in-flight table stands in its column.
set cache_ways      [macros_of fakeram_256x64  *u_macro]
set page_macros     [macros_of fakeram7_64x256 *u_macro]
set inflight_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_engine.u_inflight.* [$inst getName]]} {
    lappend inflight_macros [$inst getName]
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set placed_count [expr {[llength $cache_ways] + [llength $page_macros] + [llength $inflight_macros]}]
if {$placed_count != $macro_count} {
  error "macros: $placed_count of $macro_count macros belong to a group"
}
if {[llength $cache_ways] % 2 != 0} {
  error "macros: [llength $cache_ways] cache ways do not form pairs"
}

set page_pairs [dict create]
foreach name $page_macros {
  dict lappend page_pairs [join [lrange [split $name .] 0 end-2] .] $name
}
dict for {buffer halves} $page_pairs {
  if {[llength $halves] != 2} {
    error "macros: page buffer $buffer has [llength $halves] macros, 2 expected"
  }
}
if {[dict size $page_pairs] != 2} {
  error "macros: [dict size $page_pairs] page buffers, one a tier expected"
}

proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc signal_pins {names} {
  set count 0
  foreach name $names {
    foreach mterm [[[$::block findInst $name] getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
#  Channel widths
# ------------------------------------------------------------------------------

# Every pin of a pair leaves its channel through the mouth on the vertical
# signal layers, with 70% of their tracks usable after vias and straps.
set route_share 0.7
set tracks_per_um 0.0
foreach layer_name {M3 M5 M7} {
  set pitch [um [[$tech findLayer $layer_name] getPitch]]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}

proc channel_width {pins} {
  set width [expr {$pins / $::tracks_per_um / $::route_share}]
  return [expr {ceil($width / 0.432) * 0.432}]
}

set halo          2.16
set first_buffer  [lindex [dict values $page_pairs] 0]
set page_channel  [channel_width [signal_pins $first_buffer]]
set cache_channel [channel_width [signal_pins [lrange $cache_ways 0 1]]]
# A channel keeps at least 2.16 um of rows between the two keep-outs.
set cache_channel_floor [expr {2 * $halo + 2.16}]
set cache_channel [expr {max($cache_channel, $cache_channel_floor)}]
puts [format "macros: channels %.3f um (page buffer, %d pins), %.3f um (cache pair, %d pins)" \
  $page_channel [signal_pins $first_buffer] $cache_channel [signal_pins [lrange $cache_ways 0 1]]]

# ------------------------------------------------------------------------------
#  Grid snapping
# ------------------------------------------------------------------------------

# A macro lies on a whole row, and its M4 pins on the M4 tracks and their
# left or right ends on the M5 tracks, in any of the four orientations.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m4_origin [um [lindex [$m4_grid getGridPatternY 0] 0]]
set m4_pitch  [um [lindex [$m4_grid getGridPatternY 0] 2]]
set m5_origin [um [lindex [$m5_grid getGridPatternX 0] 0]]
set m5_pitch  [um [lindex [$m5_grid getGridPatternX 0] 2]]

proc place_on_grid {name x y orient} {
  set inst [$::block findInst $name]
  $inst setOrient $orient
  $inst setLocation 0 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      break
    }
  }
  set pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set row_y [expr {$::y0 + ceil(($y - $::y0) / $::row_height - 1e-6) * $::row_height}]
  set aligned 0
  for {set k 0} {$k < 16} {incr k} {
    set candidate [expr {$row_y + $k * $::row_height}]
    set offset [expr {fmod($candidate + $pin_y - $::m4_origin, $::m4_pitch)}]
    if {abs($offset) < 0.0005 || abs($offset - $::m4_pitch) < 0.0005} {
      set aligned 1
      break
    }
  }
  if {!$aligned} {
    error "macros: no row within 16 of [format %.3f $y] um puts the M4 pins of $name on their tracks"
  }
  set track_x [expr {$::m5_origin + round(($x + $pin_x - $::m5_origin) / $::m5_pitch) * $::m5_pitch}]
  set location [list [format %.3f [expr {$track_x - $pin_x}]] [format %.3f $candidate]]
  place_macro -macro_name $name -location $location -orientation $orient -exact
  [$::block findInst $name] setPlacementStatus FIRM
  return $location
}

proc top_of {name} {
  return [um [[[$::block findInst $name] getBBox] yMax]]
}

proc right_of {name} {
  return [um [[[$::block findInst $name] getBBox] xMax]]
}

# ------------------------------------------------------------------------------
#  Page buffers, south band
# ------------------------------------------------------------------------------

# The tier pins need a band of port registers between the edge and the page
# buffers: a register and as much logic again for each pin of a half.
set tier_pins 0
foreach bterm [$block getBTerms] {
  if {[string match near_* [$bterm getName]]} {
    incr tier_pins
  }
}
set register_area [expr {1.35 * $row_height}]
set port_density  0.5
set port_band     [expr {$tier_pins * $register_area * 2.0 / ($core_width / 2.0 * $port_density)}]

# Each page buffer is a pair facing a common channel, page 0 centred in the west
# half and page 1 as its mirror image in the east half.
set west_pair [lsort -dictionary [lindex [dict values $page_pairs] 0]]
set east_pair [lsort -dictionary [lindex [dict values $page_pairs] 1]]
lassign [macro_size [lindex $west_pair 0]] page_width page_height
set pair_width [expr {2.0 * $page_width + $page_channel}]
set page_y     [expr {$y0 + $port_band + $halo}]
set west_x     [expr {$x0 + $core_width / 4.0 - $pair_width / 2.0}]
set east_x     [expr {$x1 - $core_width / 4.0 - $pair_width / 2.0}]
place_on_grid [lindex $west_pair 0] $west_x $page_y MY
place_on_grid [lindex $west_pair 1] [expr {$west_x + $page_width + $page_channel}] $page_y R0
place_on_grid [lindex $east_pair 1] $east_x $page_y MY
place_on_grid [lindex $east_pair 0] [expr {$east_x + $page_width + $page_channel}] $page_y R0
set page_top [top_of [lindex $west_pair 0]]

# ------------------------------------------------------------------------------
#  Cache block, west of the CAM region
# ------------------------------------------------------------------------------

# The register file and its queues hold a strip along the west edge, sized
# by the netlist at the base part's share of the cell area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set register_share 0.085
set west_strip [expr {$cell_area * $register_share / $port_density / $core_height}]

# The two pairs stand one above the other east of that strip, each MY and R0
# across its channel: the first on the notch line with its mouth toward the
# south band, the second at the north edge, both mouths opening on the gap
# between them. Four ways side by side would reach 86 um east of the strip
# and leave no room for a compact CAM region beside the pipeline strip.
if {[llength $cache_ways] != 4} {
  error "macros: the stacked cache block holds two pairs, [llength $cache_ways] ways found"
}
lassign [macro_size [lindex $cache_ways 0]] way_width way_height
set pair_x     [expr {$x0 + $west_strip + $halo}]
set north_pair [expr {$y1 - $halo - $way_height - 16 * $row_height}]
set pair_rows  [list [expr {$yn + $halo}] $north_pair]
set cache_right 0.0
foreach {left right} $cache_ways pair_y $pair_rows {
  place_on_grid $left  $pair_x $pair_y MY
  place_on_grid $right [expr {$pair_x + $way_width + $cache_channel}] $pair_y R0
  set cache_right [expr {max($cache_right, [right_of $right])}]
}

# The north pair is raised by whole snapping steps as far as the core allows.
# Rows and M4 tracks meet at the least common multiple of their pitches.
proc common_step {} {
  set row [expr {round($::row_height * 1000)}]
  set track [expr {round($::m4_pitch * 1000)}]
  set a $row
  set b $track
  while {$b != 0} {
    set t [expr {$a % $b}]
    set a $b
    set b $t
  }
  return [expr {$row / $a * $track / 1000.0}]
}
set align_step [common_step]
proc raise_pair {left right} {
  set step $::align_step
  while {[top_of $left] + $step <= $::y1 - $::halo + 1e-6} {
    foreach name [lsort -unique [list $left $right]] {
      set inst [$::block findInst $name]
      lassign [$inst getLocation] lx ly
      $inst setPlacementStatus PLACED
      $inst setLocation $lx [expr {$ly + round($step * $::dbu)}]
      $inst setPlacementStatus FIRM
    }
  }
}
raise_pair [lindex $cache_ways 2] [lindex $cache_ways 3]
set cache_top 0.0
foreach name $cache_ways {
  set cache_top [expr {max($cache_top, [top_of $name])}]
}
if {$cache_top > $y1 - $halo + 1e-6} {
  error "macros: the cache block reaches $cache_top um, above the core"
}

# Most of the north pair's nets leave through the gap between the pairs, so
# the gap is at least a pair's channel: the south pair steps down from the
# notch line until it is, clear of the page buffers below.
proc pair_gap {} {
  return [expr {[um [[[$::block findInst [lindex $::cache_ways 2]] getBBox] yMin]] - [top_of [lindex $::cache_ways 0]]}]
}
while {[pair_gap] < $cache_channel - 1e-6} {
  foreach name [lrange $cache_ways 0 1] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] lx ly
    $inst setPlacementStatus PLACED
    $inst setLocation $lx [expr {$ly - round($align_step * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}
set south_bottom [um [[[$block findInst [lindex $cache_ways 0]] getBBox] yMin]]
if {$south_bottom < $page_top + 2.0 * $halo - 1e-6} {
  error "macros: the south cache pair reaches down to $south_bottom um, into the page buffers' keep-out"
}
puts [format "macros: cache pairs stacked %.3f um apart (channel %.3f um), south pair from y %.3f" \
  [pair_gap] $cache_channel $south_bottom]

# ------------------------------------------------------------------------------
#  Pipeline strip, CAM region and in-flight macros, at the inner corner
# ------------------------------------------------------------------------------

# The base part's pipeline strip along the notch's west edge holds the
# request FIFO and the lookup stages L0 to L3 next to the host pins. It keeps
# the base part's width and stays free of macros and of the CAM region.
set pipeline_strip 23.77
set strip_x [expr {$xn - $pipeline_strip}]

proc on_rows {y} {
  return [expr {$::y0 + ceil(($y - $::y0) / $::row_height - 1e-6) * $::row_height}]
}
proc below_rows {y} {
  return [expr {$::y0 + floor(($y - $::y0) / $::row_height + 1e-6) * $::row_height}]
}
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
proc on_sites {x} {
  return [expr {$::x0 + round(($x - $::x0) / $::site_width) * $::site_width}]
}

# The bitmap stands below the inner corner, between the notch line and the
# west page buffer, pins east toward the lookup's last stage and the tier
# pipes; above the notch line it took the region's corner, and at the north
# edge its read paths to the tier pipes missed by 33 ps at placement. The
# four descriptor macros stand in a row along the region's north edge, ending
# at the strip, in two pairs whose pins face a channel of their own, with the
# pairs back to back. The match index addresses all five.
set descriptors {}
foreach name [lsort -dictionary $inflight_macros] {
  if {[[[$block findInst $name] getMaster] getName] eq "fakeregfile_64x64"} {
    set bitmap $name
  } else {
    lappend descriptors $name
  }
}
lassign [macro_size $bitmap] bitmap_width bitmap_height
place_on_grid $bitmap [expr {$strip_x - $halo - $bitmap_width - 0.5}] [expr {$page_top + $halo}] MY
proc raise_below {name limit} {
  set inst [$::block findInst $name]
  while {[top_of $name] + $::align_step <= $limit + 1e-6} {
    lassign [$inst getLocation] lx ly
    $inst setPlacementStatus PLACED
    $inst setLocation $lx [expr {$ly + round($::align_step * $::dbu)}]
    $inst setPlacementStatus FIRM
  }
}
raise_below $bitmap [expr {$yn - $halo}]
if {[top_of $bitmap] > $yn - $halo + 1e-6} {
  error "macros: the bitmap does not fit between the page buffer at $page_top um and the notch line"
}

lassign [macro_size [lindex $descriptors 0]] descriptor_width descriptor_height
set descriptor_channel [channel_width [signal_pins [lrange $descriptors 0 1]]]
set descriptor_channel [expr {max($descriptor_channel, $cache_channel_floor)}]
set row_width [expr {4.0 * $descriptor_width + 2.0 * $descriptor_channel + 2.0 * $halo}]
set row_x [expr {$strip_x - $halo - $row_width - 0.5}]
set row_y [expr {$y1 - $halo - $descriptor_height - 16 * $row_height}]
set row_gaps [list $descriptor_channel [expr {2.0 * $halo}] $descriptor_channel 0.0]
foreach name $descriptors orient {MY R0 MY R0} gap $row_gaps {
  place_on_grid $name $row_x $row_y $orient
  raise_pair $name $name
  set row_x [expr {[right_of $name] + $gap}]
}
set row_bottom 1e9
set row_right 0.0
foreach name $descriptors {
  set row_bottom [expr {min($row_bottom, [um [[[$block findInst $name] getBBox] yMin]])}]
  set row_right [expr {max($row_right, [right_of $name])}]
}
if {$row_right + $halo > $strip_x + 1e-6} {
  error "macros: the descriptor row reaches [expr {$row_right + $halo}] um, into the pipeline strip at $strip_x um"
}
puts [format "macros: descriptor row x %.3f to %.3f, channel %.3f um (%d pins)" \
  [um [[[$block findInst [lindex $descriptors 0]] getBBox] xMin]] $row_right $descriptor_channel \
  [signal_pins [lrange $descriptors 0 1]]]

# The CAM region fills the rows from the notch line to the descriptor row,
# between the cache block and the pipeline strip.
# The plan's table (2,752 slot flops with their scan muxes, 2,176 compare
# gates and 2,176 hold multiplexers, about 2,600 um2) needs about 5,000 um2
# at 52%. The boxes are written for the floorplan check, which reports the
# region's density.
set cam_x0     [on_sites [expr {$cache_right + $halo}]]
set cam_x1     [expr {$x0 + floor(($strip_x - $x0) / $site_width + 1e-6) * $site_width}]
set top        [below_rows [expr {$row_bottom - $halo}]]
set cam_boxes  [list [list $cam_x0 $yn $cam_x1 $top]]
set cam_file [open $build_dir/cam_region.txt w]
set cam_total 0.0
foreach box $cam_boxes {
  lassign $box bx0 by0 bx1 by1
  puts $cam_file [format "box %.3f %.3f %.3f %.3f" $bx0 $by0 $bx1 $by1]
  set cam_total [expr {$cam_total + ($bx1 - $bx0) * ($by1 - $by0)}]
}
close $cam_file
puts [format "macros: CAM region %.1f um2 in %d boxes, x %.3f to %.3f, y %.3f to %.3f, %.1f x %.1f um from (%.3f %.3f)" \
  $cam_total [llength $cam_boxes] $cam_x0 $cam_x1 $yn $top [expr {$cam_x1 - $cam_x0}] [expr {$top - $yn}] $cam_x1 $yn]
puts [format "macros: port band %.2f um, west strip %.2f um, pipeline strip %.2f um from x %.3f" \
  $port_band $west_strip $pipeline_strip $strip_x]

# ------------------------------------------------------------------------------
#  CAM region members
# ------------------------------------------------------------------------------

# The netlist names registers by hierarchy but logic cells only by number, so
# the table is found by connectivity: its registers, and the logic cells of
# their data cones whose loads are all table registers or such cells. Logic
# that also feeds another unit (the L0 select, and terms shared with the
# copier and the queues) stays free to sit beside that unit.
proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_)} [$master getName]]
}

set table_registers [dict create]
foreach inst [$block getInsts] {
  if {[string match u_engine.u_inflight.* [$inst getName]] && [is_register [$inst getMaster]]} {
    dict set table_registers $inst 1
  }
}

# Data cones, back to a register, a macro or a port
set cone [dict create]
set visited [dict create]
set pending {}
foreach inst [dict keys $table_registers] {
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    lappend pending [$data getNet]
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  if {$net eq "NULL" || [dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $cone $driver]} {
      continue
    }
    if {[[$driver getMaster] isBlock] || [is_register [$driver getMaster]]} {
      continue
    }
    dict set cone $driver 1
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
}

# Cone cells with a load outside the table are dropped until none is left.
set table_logic $cone
set dropped 1
while {$dropped} {
  set dropped 0
  dict for {inst unused} $table_logic {
    set own 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        set own 0
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && ![dict exists $table_registers $load_inst] &&
            ![dict exists $table_logic $load_inst]} {
          set own 0
        }
      }
    }
    if {!$own} {
      dict unset table_logic $inst
      set dropped 1
    }
  }
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

set cam_members [concat [dict keys $table_registers] [dict keys $table_logic]]
puts [format "macros: CAM members %d registers (%.1f um2) and %d logic cells (%.1f um2) of %d in their cones, %.1f um2" \
  [dict size $table_registers] [cell_area [dict keys $table_registers]] [dict size $table_logic] \
  [cell_area [dict keys $table_logic]] [dict size $cone] [cell_area $cam_members]]

# The region holds the members through the first placement, which seeds them
# in it. It is inclusive, but placement keeps other cells out all the same,
# so the stitch stage releases it before the timed placement.
set cam_region_type INCLUSIVE
set cam_region [odb::dbRegion_create $block cam_region]
$cam_region setRegionType $cam_region_type
foreach box $cam_boxes {
  lassign $box bx0 by0 bx1 by1
  odb::dbBox_create $cam_region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
    [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
}
foreach inst $cam_members {
  $cam_region addInst $inst
}
puts [format "macros: CAM region %s, %.1f%% filled by its members" $cam_region_type \
  [expr {100.0 * [cell_area $cam_members] / $cam_total}]]
if {[cell_area $cam_members] / $cam_total > 0.52 + 1e-6} {
  error [format "macros: the CAM region's %.1f um2 hold its members at more than 52%%" $cam_total]
}

# The request FIFO's registers (storage, pointers, synchronizers and the read
# side's head) are seeded in the pipeline strip beside the host pins and the
# hclk pin, as in the base part, and released with the CAM region. Left free,
# the first placement put them below the notch line 60 to 115 um east of the
# inner corner, where the region's spill and the open south band drew them.
set fifo_members {}
foreach inst [$block getInsts] {
  if {[string match u_fifo.* [$inst getName]] && [is_register [$inst getMaster]]} {
    lappend fifo_members $inst
  }
}
set strip_box [list [on_sites [expr {$strip_x + $halo}]] $yn $xn $y1]
set pipeline_region [odb::dbRegion_create $block pipeline_region]
$pipeline_region setRegionType INCLUSIVE
lassign $strip_box bx0 by0 bx1 by1
odb::dbBox_create $pipeline_region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
  [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
foreach inst $fifo_members {
  $pipeline_region addInst $inst
}
set strip_file [open $build_dir/pipeline_strip.txt w]
puts $strip_file [format "box %.3f %.3f %.3f %.3f" {*}$strip_box]
close $strip_file
puts [format "macros: pipeline region x %.3f to %.3f, %d FIFO registers (%.1f um2) seeded in it" \
  $bx0 $bx1 [llength $fifo_members] [cell_area $fifo_members]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts [format "macros: %-55s %-18s %-4s (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
  }
}

# ------------------------------------------------------------------------------
#  Channels, rows and taps
# ------------------------------------------------------------------------------

# Soft blockages keep global placement out of the channels, so their mouths stay
# open for routing; legalization and repair may still use them.
set channel_pairs [list $west_pair $east_pair]
foreach {left right} $cache_ways {
  lappend channel_pairs [list $left $right]
}
foreach group $channel_pairs {
  set first  [[$block findInst [lindex $group 0]] getBBox]
  set second [[$block findInst [lindex $group 1]] getBBox]
  set inner_x0 [um [expr {min([$first xMax], [$second xMax])}]]
  set inner_x1 [um [expr {max([$first xMin], [$second xMin])}]]
  create_blockage -region [list $inner_x0 [um [$first yMin]] $inner_x1 [um [$first yMax]]] -soft
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $halo \
  -halo_width_y   $halo

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

save_stage macros
