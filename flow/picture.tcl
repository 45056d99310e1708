# ==============================================================================
#  picture.tcl  labelled floorplan picture from a DEF
# ==============================================================================

source [file dirname [info script]]/kit.tcl

read_physical
read_def $::env(PICTURE_DEF)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

# ------------------------------------------------------------------------------
#  Macros by unit
# ------------------------------------------------------------------------------

# Short unit names, tried in order against each macro instance name
set unit_names {
  {u_way(\d)\.}                       {cache|way \1}
  {u_inflight\.u_source\.}            {desc.|source}
  {u_inflight\.u_target\.}            {desc.|target}
  {gen_upper_bank\.u_source\.}        {desc. upper|source}
  {gen_upper_bank\.u_target\.}        {desc. upper|target}
  {u_inflight\.u_bitmap\.}            {copied|bitmap}
  {gen_buffer\D*(\d)\D*u_(low|high)}  {page \1|\2 half}
}

set macro_labels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set label [lindex [split [$inst getName] .] end-1]
  foreach {pattern name} $unit_names {
    if {[regexp -- $pattern [$inst getName] match index half]} {
      set label [string map [list \\1 $index \\2 $half] $name]
      break
    }
  }
  set box [$inst getBBox]
  lappend macro_labels [list $label [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}

# ------------------------------------------------------------------------------
#  Pin groups by edge
# ------------------------------------------------------------------------------

set pin_groups {
  {^host_}                         host
  {^near_}                         {near tier}
  {^far_}                          {far tier}
  {^axi_}                          AXI
  {^scan_(in|out|en|mode)}         scan
  {clk$}                           clocks
  {rst_n$}                         resets
}

# Each pin faces outward from the outline edge it sits on. The outline can
# wind either way, so the signed area sets which normal points out.
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
set area 0
set edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lassign $start x0 y0
  lassign $end x1 y1
  set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
  lappend edges [list $x0 $y0 $x1 $y1]
}
set winding [expr {$area > 0 ? 1 : -1}]

foreach bterm [$block getBTerms] {
  set group ""
  foreach {pattern name} $pin_groups {
    if {[regexp -- $pattern [$bterm getName]]} {
      set group $name
      break
    }
  }
  if {$group eq ""} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    if {$x >= min($x0, $x1) - $micron && $x <= max($x0, $x1) + $micron &&
        $y >= min($y0, $y1) - $micron && $y <= max($y0, $y1) + $micron} {
      set normal_x [expr {$winding * ($y1 > $y0 ? 1 : ($y1 < $y0 ? -1 : 0))}]
      set normal_y [expr {$winding * ($x1 > $x0 ? -1 : ($x1 < $x0 ? 1 : 0))}]
      lappend side_pins([list $group $normal_x $normal_y]) [list $x $y]
      break
    }
  }
}

# Runs of pins more than 15 um apart get labels of their own
set pin_labels {}
foreach key [array names side_pins] {
  lassign $key group normal_x normal_y
  set axis [expr {$normal_x != 0 ? 1 : 0}]
  set run {}
  foreach pin [lsort -integer -index $axis $side_pins($key)] {
    if {[llength $run] > 0 && [lindex $pin $axis] - [lindex $run end $axis] > 15 * $micron} {
      lappend pin_labels [list $group $normal_x $normal_y $run]
      set run {}
    }
    lappend run $pin
  }
  lappend pin_labels [list $group $normal_x $normal_y $run]
}

# ------------------------------------------------------------------------------
#  Drawing
# ------------------------------------------------------------------------------

# The notch runs from the inner corner of the outline to the box corner it leaves out
set notch_center {}
foreach x [list [$die xMin] [$die xMax]] {
  foreach y [list [$die yMin] [$die yMax]] {
    if {[list $x $y] in $corners} {
      continue
    }
    foreach corner $corners {
      lassign $corner inner_x inner_y
      if {$inner_x ni [list [$die xMin] [$die xMax]] && $inner_y ni [list [$die yMin] [$die yMax]]} {
        set notch_center [list [expr {($x + $inner_x) / 2.0 / $micron}] [expr {($y + $inner_y) / 2.0 / $micron}]]
      }
    }
  }
}

# Sized to be read at 800 pixels wide; the labels keep their size in points.
# The top margin holds the two lines of a label at the west edge's top pins.
set area [list [expr {[$die xMin] / double($micron) - 25}] [expr {[$die yMin] / double($micron) - 10}] \
               [expr {[$die xMax] / double($micron) + 3}]  [expr {[$die yMax] / double($micron) + 12}]]
set width 800

# A picture of a metal-only change shows the used spare cells and the new
# nets, 30 um around them
set marked_cells {}
if {[info exists ::env(PICTURE_MARK)]} {
  set marked_cells [split [string trim [read [open $::env(PICTURE_MARK)]]] "\n"]
  set boxes [lmap name $marked_cells {[$block findInst $name] getBBox}]
  set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($micron) - 30}] \
                 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($micron) - 30}] \
                 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($micron) + 30}] \
                 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($micron) + 30}]]
}
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set width [expr {round(([lindex $area 2] - [lindex $area 0]) / $::env(PICTURE_RESOLUTION))}]
}
set pixels_per_micron [expr {$width / ([lindex $area 2] - [lindex $area 0])}]
set font 13
set char_width [expr {0.62 * $font / $pixels_per_micron}]
set line_height [expr {1.4 * $font / $pixels_per_micron}]

# Lines of a label, centred on a point
proc add_lines {x y text anchor color {font ""}} {
  if {$font eq ""} {
    set font $::font
  }
  set height [expr {$::line_height * $font / $::font}]
  set lines [split $text |]
  set y [expr {$y + ([llength $lines] - 1) * $height / 2}]
  foreach line $lines {
    gui::add_label $x $y $line $anchor $color $font
    set y [expr {$y - $height}]
  }
}

# Macro labels are a size smaller, so that labels of neighbouring macros
# keep a gap across their channel
set macro_font 11
set macro_char_width [expr {$char_width * $macro_font / $font}]

gui::show {
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Rows/*" visible false
  gui::set_display_controls "Blockages/*" visible false

  # The spare cells that a metal-only change uses, with their group numbers,
  # and the nets that it routed
  if {[llength $marked_cells] > 0} {
    set marked_groups [dict create]
    foreach name $marked_cells {
      gui::highlight_inst $name 1
      if {[regexp {^spare_(\d+)_} $name -> group]} {
        set box [[$block findInst $name] getBBox]
        dict set marked_groups $group [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
      }
    }
    if {[info exists ::env(PICTURE_MARK_NETS)]} {
      foreach name [split [string trim [read [open $::env(PICTURE_MARK_NETS)]]] "\n"] {
        gui::highlight_net $name 0
      }
    }
    # Neighbouring groups are labelled above and below in turn
    set side 1
    dict for {group place} $marked_groups {
      add_lines [lindex $place 0] [expr {[lindex $place 1] + 2.5 * $side}] "spare group $group" {left center} yellow
      set side [expr {-$side}]
    }
  }

  if {$notch_center ne ""} {
    add_lines {*}$notch_center "notch|link layer retry buffer" center gray
  }

  # A label that fits inside its macro stands there. A narrower macro gets a
  # number, counted from the north-west, and the number's label stands in a
  # legend in the notch, or right of the die without one.
  set legend {}
  foreach macro [lsort -index 1 -integer [lsort -index 2 -integer -decreasing $macro_labels]] {
    lassign $macro label x0 y0 x1 y1 name
    gui::highlight_inst $name 0
    set text_width [expr {$macro_char_width * [tcl::mathfunc::max {*}[lmap line [split $label |] {string length $line}]]}]
    set x [expr {($x0 + $x1) / 2.0 / $micron}]
    set y [expr {($y0 + $y1) / 2.0 / $micron}]
    if {$text_width < ($x1 - $x0) / double($micron)} {
      add_lines $x $y $label center white $macro_font
    } else {
      lappend legend [string map {| " "} $label]
      add_lines $x $y [llength $legend] center white $macro_font
    }
  }
  if {[llength $legend] > 0} {
    if {$notch_center ne ""} {
      lassign $notch_center legend_x legend_y
      set legend_x [expr {$legend_x - 7.0 * $char_width}]
      set legend_y [expr {$legend_y - 1.8 * $line_height}]
    } else {
      set legend_x [expr {[$die xMax] / double($micron) + 2.0}]
      set legend_y [expr {[$die yMax] / double($micron) - $line_height}]
    }
    set number 0
    foreach line $legend {
      incr number
      gui::add_label $legend_x $legend_y "$number  $line" {left center} white $macro_font
      set legend_y [expr {$legend_y - $line_height * $macro_font / $font}]
    }
  }

  # Pin labels on a side are pushed apart by a line
  set anchors {{-1 0} {right center} {1 0} {left center} {0 -1} {top center} {0 1} {bottom center}}
  set placed {}
  foreach pin_label [lsort -real -index 4 [lmap pin_label $pin_labels {
    lassign $pin_label group normal_x normal_y run
    list $group $normal_x $normal_y \
      [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2.0 / $micron + 2 * $normal_x}] \
      [expr {([lindex $run 0 1] + [lindex $run end 1]) / 2.0 / $micron + 2 * $normal_y}]
  }]] {
    lassign $pin_label group normal_x normal_y x y
    if {$normal_x != 0} {
      foreach other $placed {
        lassign $other other_x other_y
        if {abs($other_x - $x) < 1 && $y < $other_y + $line_height} {
          set y [expr {$other_y + $line_height}]
        }
      }
      lappend placed [list $x $y]
    }
    gui::add_label $x $y $group [dict get $anchors [list $normal_x $normal_y]] yellow $font
  }

  save_image -area $area -width $width [file normalize $::env(PICTURE_PNG)]
} false
