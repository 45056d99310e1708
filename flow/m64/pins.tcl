# ==============================================================================
#  pins.tcl  derivative's pins by interface and edge
# ==============================================================================

source [file dirname [info script]]/../kit.tcl

load_stage macros

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ------------------------------------------------------------------------------
#  Die outline
# ------------------------------------------------------------------------------

# The die is the L itself, so the notch edges are the die's inner edges.
set die_x1 0
set die_y1 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  set die_x1 [expr {max($die_x1, [um $x])}]
  set die_y1 [expr {max($die_y1, [um $y])}]
}
set die_xn $die_x1
set die_yn $die_y1
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  set x [um $x]
  set y [um $y]
  if {$x > 0 && $x < $die_x1 && $y > 0 && $y < $die_y1} {
    set die_xn $x
    set die_yn $y
  }
}
puts [format "pins: die %.3f x %.3f um, notch corner (%.3f %.3f)" $die_x1 $die_y1 $die_xn $die_yn]

# ------------------------------------------------------------------------------
#  Host requests, notch edges
# ------------------------------------------------------------------------------

# The host pins face the link layer in the notch, from the inner corner
# outward: controls and tag up the notch's west edge on M4, the address along
# its south edge on M5.
set host_pitch  1.08
set host_start  2.16
set host_length 0.192

# The router takes the notch as a wide obstruction, so a pin that reaches the
# notch edge shorts it, and one a track back still breaks the 72 nm spacing to
# wide metal. Each pin stands two track pitches back from the edge, inside the die.
set host_inset  0.096

proc place_host_pins {names layer edge {start ""}} {
  if {$start eq ""} {
    set start $::host_start
  }
  set step 0
  foreach name $names {
    set along [expr {$start + $step * $::host_pitch}]
    if {$edge eq "west"} {
      set grid   [$::block findTrackGrid [$::tech findLayer $layer]]
      set origin [um [lindex [$grid getGridPatternY 0] 0]]
      set pitch  [um [lindex [$grid getGridPatternY 0] 2]]
      set y [expr {$origin + round(($::die_yn + $along - $origin) / $pitch) * $pitch}]
      set location [list [expr {$::die_xn - $::host_inset - $::host_length / 2.0}] $y]
      set size [list $::host_length 0.024]
    } else {
      set grid   [$::block findTrackGrid [$::tech findLayer $layer]]
      set origin [um [lindex [$grid getGridPatternX 0] 0]]
      set pitch  [um [lindex [$grid getGridPatternX 0] 2]]
      set x [expr {$origin + round(($::die_xn + $along - $origin) / $pitch) * $pitch}]
      set location [list $x [expr {$::die_yn - $::host_inset - $::host_length / 2.0}]]
      set size [list 0.024 $::host_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr step
  }
}

set host_address  [ports_matching host_req_addr*]
set host_controls {}
foreach name [ports_matching host_*] {
  if {[lsearch -exact $host_address $name] < 0} {
    lappend host_controls $name
  }
}
place_host_pins $host_controls M4 west
place_host_pins $host_address  M5 south

# ------------------------------------------------------------------------------
#  Clock pins
# ------------------------------------------------------------------------------

# Each clock pin goes on the edge of its interface and its clock mux beside it.
# hclk continues the host controls up the notch edge after one free gap.
set clock_gap 2.16
set hclk_start [expr {$host_start + [llength $host_controls] * $host_pitch + $clock_gap}]
place_host_pins hclk M4 west $hclk_start

proc track_position {layer_name axis position} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {$axis eq "x"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  set origin [um [lindex $pattern 0]]
  set pitch  [um [lindex $pattern 2]]
  return [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
}

# mclk sits at the middle of the south edge, between the two tiers' pins and
# nearest the centre of the mclk registers.
set edge_pin_length 0.084
set middle_x [track_position M5 x [expr {$die_x1 / 2.0}]]
place_pin -pin_name mclk -layer M5 -location [list $middle_x [expr {$edge_pin_length / 2.0}]] \
  -pin_size [list 0.024 $edge_pin_length]

# scan_clk sits at the south end of the west edge, so its branch to the mclk
# mux is the shortest that the west edge allows. cclk takes the middle of the
# west edge, since its root is delayed to the mclk insertion anyway.
set scan_clock_y [track_position M4 y [expr {2.0 * $clock_gap}]]
place_pin -pin_name scan_clk -layer M4 -location [list [expr {$edge_pin_length / 2.0}] $scan_clock_y] \
  -pin_size [list $edge_pin_length 0.024]
set cclk_y [track_position M4 y [expr {$die_y1 / 2.0}]]
place_pin -pin_name cclk -layer M4 -location [list [expr {$edge_pin_length / 2.0}] $cclk_y] \
  -pin_size [list $edge_pin_length 0.024]
set clock_pins {hclk mclk scan_clk cclk}

# ------------------------------------------------------------------------------
#  Tier ports, south edge
# ------------------------------------------------------------------------------

# Both tiers together bring about 2,330 pins to the south edge on M3 and M5, at
# least two tracks apart on each layer; each half must hold its tier.
set corner_gap 2.16
set slots_per_um 0.0
foreach layer_name {M3 M5} {
  set pitch [um [[$tech findLayer $layer_name] getPitch]]
  set slots_per_um [expr {$slots_per_um + 1.0 / (2.0 * $pitch)}]
}
set half_edge  [expr {$die_x1 / 2.0 - $corner_gap - $clock_gap}]
set near_ports [ports_matching near_*]
set far_ports  [ports_matching far_*]
foreach {tier ports} [list near $near_ports far $far_ports] {
  set slots [expr {int($half_edge * $slots_per_um)}]
  puts [format "pins: %s tier %d pins in %d slots of the half edge, %.3f um a pin" \
    $tier [llength $ports] $slots [expr {$half_edge / [llength $ports]}]]
  if {[llength $ports] > $slots} {
    error "pins: the $tier tier needs [llength $ports] pins on a half edge of $slots slots"
  }
}

# ------------------------------------------------------------------------------
#  Control, test and resets, west edge
# ------------------------------------------------------------------------------

set west_ports {}
foreach name [lsort -unique [concat [ports_matching axi_*] [ports_matching scan_*] [ports_matching *_rst_n]]] {
  if {[lsearch -exact $clock_pins $name] < 0} {
    lappend west_ports $name
  }
}

set placed [llength [concat $host_controls $host_address $clock_pins $near_ports $far_ports $west_ports]]
set ports  [llength [ports_matching *]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports belong to an interface"
}

# ------------------------------------------------------------------------------
#  Tier and west pins at release 3.0's places
# ------------------------------------------------------------------------------

# The tier and west pins keep the places that the pin placer gave release 3.0
# within the edge regions above, so that later releases of the derivative are
# drop-in replacements. A placer run on another netlist moves them. Each pin is
# drawn as the exact rectangle of the release's abstract, since place_pin
# rounds an odd width in database units.
set frozen_ports [concat $near_ports $far_ports $west_ports]
set frozen_count 0
set source [open [file dirname [info script]]/pin_positions.txt]
foreach line [split [read $source] "\n"] {
  if {[string match #* $line] || [llength $line] != 6} {
    continue
  }
  lassign $line name layer x1 y1 x2 y2
  if {[lsearch -exact $frozen_ports $name] < 0} {
    continue
  }
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus FIRM
  incr frozen_count
}
close $source
if {$frozen_count != [llength $frozen_ports]} {
  error "pins: $frozen_count of [llength $frozen_ports] tier and west pins have a frozen place"
}
puts "pins: $frozen_count tier and west pins at release 3.0's places"

save_stage pins
