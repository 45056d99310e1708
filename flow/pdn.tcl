# ==============================================================================
#  pdn.tcl  power grid over the L
# ==============================================================================

source [file dirname [info script]]/kit.tcl

load_stage pins

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
#  Strap pitch from the cache block
# ------------------------------------------------------------------------------

# The cache ways draw 3 mW each over their own area, the densest load in the
# block, and the typical corner's 0.70 V sets the 3% budget of each rail.
set supply      0.70
set drop_share  0.03
set way_power   3.0e-3
set way_area    0.0
set way_count   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    set way_area [expr {$way_area + [um [$box getDX]] * [um [$box getDY]]}]
    incr way_count
  }
}
set current_density [expr {$way_count * $way_power / $way_area / $supply}]

# Each level carries the current of its own share of the area to the level
# above, fed from both ends of a span, so its drop is J x share x R x span^2 / 8.
# The four levels (rails, M5, M6, M9) take a quarter of the budget each.
set level_drop  [expr {$supply * $drop_share / 4.0}]
set rail_pitch  0.54
set rail_ohm    [expr {1.0 / (1.0 / 70.4 + 1.0 / 46.2)}]
set m5_width    0.12
set m6_width    0.288
set m9_width    1.6
set m5_sheet    [expr {19.3 * 0.024}]
set m6_sheet    [expr {11.9 * 0.032}]
set m9_sheet    0.4

proc span_for {share ohm_per_um} {
  return [expr {sqrt(8.0 * $::level_drop / ($::current_density * $share * $ohm_per_um))}]
}

proc snap_pitch {pitch layer_name} {
  set track [um [[$::tech findLayer $layer_name] getPitch]]
  return [expr {floor($pitch / $track) * $track}]
}

set core       [$block getCoreArea]
set core_x0    [um [$core xMin]]
set m5_span    [span_for $rail_pitch $rail_ohm]
set m5_pitch   [snap_pitch [expr {$m5_span / 2.0}] M5]
set m6_pitch   [snap_pitch [span_for [snap_pitch $m5_span M5] [expr {$m5_sheet / $m5_width}]] M6]
set m9_pitch   [snap_pitch [span_for $m6_pitch [expr {$m6_sheet / $m6_width}]] M9]
set feed_pitch [span_for $m9_pitch [expr {$m9_sheet / $m9_width}]]

# M6 reaches M9 only through an M7 strap and an M8 strap where they cross, so
# each M6 strap's current runs along M7 from the M6 to the nearest M8. At two
# M6 pitches that run was 4.5 um, and it held half of the drop at the cache
# ways. M8 carries no signals, so it runs at the M6 pitch with each pair
# centred on an M6 pair, which leaves 1.1 um of M7 between them.
set m8_pitch   $m6_pitch
puts [format "pdn: %.2f W/mm2 at the cache ways, %.2f mV a level" \
  [expr {$current_density * $supply * 1e6}] [expr {$level_drop * 1e3}]]
puts [format "pdn: pitch M5 %.3f, M6 %.3f, M8 %.3f, M9 %.3f um, feed points every %.1f um on M9" \
  $m5_pitch $m6_pitch $m8_pitch $m9_pitch $feed_pitch]

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# A rail that ends at a macro keep-out is fed from one side only, and drops
# four times as much over a span as one fed from both ends, so M5 runs at half
# the span (its straps then take 4% of the M5 tracks). The pattern starts at
# the rows east of the in-flight column, where the macro clock buffers sit: a
# BUFx8 at the end of a 16 um rail was 39 mV down.
set column_x1  0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_32x46 fakeregfile_64x64}} {
    set column_x1 [expr {max($column_x1, [um [[$inst getBBox] xMax]])}]
  }
}
set rows_x0    $column_x1
foreach row [$block getRows] {
  set row_x0 [um [[$row getBBox] xMin]]
  if {$row_x0 > $column_x1 && ($rows_x0 == $column_x1 || $row_x0 < $rows_x0)} {
    set rows_x0 $row_x0
  }
}
set m5_offset  [expr {fmod($rows_x0 + 0.5 - $core_x0, $m5_pitch)}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset [expr {$m6_pitch / 2.0}]
set m8_offset  [expr {$m6_pitch / 2.0 + ($m6_width + 0.096) / 2.0 - ($m9_width + 1.0) / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $m9_width -spacing 1.0 -pitch $m8_pitch -offset $m8_offset

# One M9 pair is centred on the in-flight column, whose three small macros
# draw the most current for their area, so their M6 reaches M9 without a
# sideways run. The first strap of a pair is VSS, the second VDD.
set column     [[$block findInst u_engine.u_inflight.u_source.u_macro] getBBox]
set column_x   [expr {([um [$column xMin]] + [um [$column xMax]]) / 2.0}]
set pair_shift [expr {($m9_width + 1.0) / 2.0}]
set m9_offset  [expr {fmod($column_x - $pair_shift - $core_x0, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $m9_offset

# A stack from M6 straight to M9 draws its M7 pad as wide as the M9 strap, and
# M7 may be at most 0.64 um wide. Each M9 strap therefore has an M7 strap of
# the widest M7 width centred under it, and M6 climbs through M7 and M8.
set m7_width   0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m9_width + 1.0 - $m7_width}] \
  -pitch $m9_pitch -offset $m9_offset

# The core M6 straps stop at the in-flight column's macro grids, so the M7
# pair over the column can't take current from the cache block. One more M7
# pair in the channel between the cache block and the column feeds the
# east way from both sides.
set cache_x1   0.0
set column_x0  [um [$column xMin]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set cache_x1 [expr {max($cache_x1, [um [[$inst getBBox] xMax]])}]
  } elseif {$master in {fakeram_32x46 fakeregfile_64x64}} {
    set column_x0 [expr {min($column_x0, [um [[$inst getBBox] xMin]])}]
  }
}
set channel_x  [expr {($cache_x1 + $column_x0) / 2.0}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $m9_pitch \
  -offset [expr {$channel_x - ($m7_width + 0.096) / 2.0 - $core_x0}] -number_of_straps 1
puts [format "pdn: M7 pairs under the M9 pairs and at %.3f um" $channel_x]

# The small macros' own M6 reaches M9 only through an M7 pair over them. A
# small macro that no M7 pair under an M9 pair crosses with both its straps,
# as in a row of them, gets an M7 pair centred on it: the derivative's upper
# descriptor target, under none, read 6.7% of drop on VDD at sign-off. In the
# base part's column every one lies under the pair centred on the column, so
# none is added there.
set pair_gap   [expr {$m9_width + 1.0 - $m7_width}]
set added_pairs {}
set small_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_32x46 fakeregfile_64x64}} {
    lappend small_macros [list [um [[$inst getBBox] xMin]] $inst]
  }
}
foreach item [lsort -real -index 0 $small_macros] {
  set inst [lindex $item 1]
  set macro_x0 [um [[$inst getBBox] xMin]]
  set macro_x1 [um [[$inst getBBox] xMax]]
  set covered 0
  for {set start [expr {$core_x0 + $m9_offset}]} {$start < $macro_x1} {set start [expr {$start + $m9_pitch}]} {
    if {$start >= $macro_x0 && $start + 2.0 * $m7_width + $pair_gap <= $macro_x1} {
      set covered 1
    }
  }
  foreach start $added_pairs {
    if {$start >= $macro_x0 && $start + 2.0 * $m7_width + 0.096 <= $macro_x1} {
      set covered 1
    }
  }
  if {!$covered} {
    set centre [expr {($macro_x0 + $macro_x1) / 2.0}]
    lappend added_pairs [expr {$centre - $m7_width - 0.096 / 2.0}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $m9_pitch \
      -offset [expr {$centre - ($m7_width + 0.096 / 2.0) - $core_x0}] -number_of_straps 1
    puts [format "pdn: M7 pair at %.3f um over %s" $centre [$inst getName]]
  }
}

# pdngen spaces V6 and V7 cuts by the technology LEF's 34 nm, and the DRC deck
# wants 45 nm between them. The pitch is the cut size plus 45 nm, rounded up to
# whole 2 nm so that a centred array stays on the manufacturing grid. V8 keeps
# 0.114 um, which also clears the deck's 57 nm between V8 cuts.
proc cut_pitch {rule_name} {
  set rule [$::tech findViaGenerateRule $rule_name]
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    if {[$layer_rule hasRect]} {
      set cut [$layer_rule getRect]
      set size [expr {max([$cut dx], [$cut dy])}]
    }
  }
  set nm [expr {1000 / $::dbu}]
  set pitch_nm [expr {int(ceil(($size * $nm + 45) / 2.0)) * 2}]
  return [expr {$pitch_nm / 1000.0}]
}
set v6_pitch   [cut_pitch M7_M6]
set v7_pitch   [cut_pitch M8_M7]
puts [format "pdn: cut pitch V6 %.3f, V7 %.3f, V8 0.114 um" $v6_pitch $v7_pitch]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $v6_pitch $v6_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $v7_pitch $v7_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
#  Macro grids
# ------------------------------------------------------------------------------

# Each macro gets four M5 straps of each net across its M4 supply pins,
# whatever its width, and joins the core grid on M6. The grid's halo stays
# inside the rows' keep-out, so the rails beside a macro still meet core straps.
foreach master {fakeram_256x64 fakeram_32x46 fakeregfile_64x64 fakeram7_64x256} {
  set width [um [[[ord::get_db] findMaster $master] getWidth]]
  set pitch [snap_pitch [expr {$width / 4.0}] M5]
  define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid macro_$master -layer M5 -width $m5_width -spacing 0.072 -pitch $pitch -offset [expr {$pitch / 4.0}]
  add_pdn_connect -grid macro_$master -layers {M4 M5}
  add_pdn_connect -grid macro_$master -layers {M5 M6}
}

# A macro that fewer than four core M6 straps cross (the 32x46 and the 64x64,
# 11 and 28 um tall) takes its whole current through one or two of them. The
# 32x46 met a single strap of each net, with no stack up to M9, and sat 100 mV
# down. These macros get their own M6 at a quarter of the core pitch and at
# the widest M6 width, joined to the M7 straps under the M9 pair over them.
# A part's stage script may give a master fewer of these straps, as a count of
# straps of each net to one core pitch in macro_m6_counts.
set macro_m6_width 0.544
if {![info exists macro_m6_counts]} {
  set macro_m6_counts {}
}
foreach master {fakeram_256x64 fakeram_32x46 fakeregfile_64x64 fakeram7_64x256} {
  set height [um [[[ord::get_db] findMaster $master] getHeight]]
  if {$height >= 4.0 * $m6_pitch} {
    continue
  }
  set count 4.0
  if {[dict exists $macro_m6_counts $master]} {
    set count [dict get $macro_m6_counts $master]
  }
  set macro_m6_pitch [snap_pitch [expr {$m6_pitch / $count}] M6]
  puts [format "pdn: M6 over %s every %.3f um" $master $macro_m6_pitch]
  add_pdn_stripe -grid macro_$master -layer M6 -width $macro_m6_width -spacing 0.096 -pitch $macro_m6_pitch \
    -offset [expr {$macro_m6_pitch / 4.0}]
  add_pdn_connect -grid macro_$master -layers {M6 M7} -cut_pitch [list $v6_pitch $v6_pitch]
}

pdngen

# ------------------------------------------------------------------------------
#  Feed points for sign-off
# ------------------------------------------------------------------------------

# The assumed bumps sit on the M9 straps. Along a strap they split its length
# into whole spans no longer than the feed pitch, so no strap end hangs out
# further than half a span.
set sources [open $build_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set length [expr {[um [$box yMax]] - [um [$box yMin]]}]
      set spans  [expr {int(ceil($length / $feed_pitch))}]
      for {set bump 0} {$bump < $spans} {incr bump} {
        set y [expr {[um [$box yMin]] + ($bump + 0.5) * $length / $spans}]
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

save_stage pdn
