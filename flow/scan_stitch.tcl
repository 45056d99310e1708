# ==============================================================================
#  scan_stitch.tcl  scan chains by placement
# ==============================================================================

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan_rules.tcl

load_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
#  First placement
# ------------------------------------------------------------------------------

global_placement -density 0.6 -skip_io

# ------------------------------------------------------------------------------
#  Chain members
# ------------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The kept first stages mark the second stages behind them, which may sit in a
# chain but never at its end.
set first_stages {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[scan_twin $master_name] ne "" && [is_sync_first $inst]} {
    lappend first_stages [$inst getName]
  }
}

set domain_order {mclk cclk hclk}
foreach domain $domain_order {
  set members($domain) {}
}
set sync_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [flop_clock $inst]
  if {[lsearch -exact $domain_order $domain] < 0} {
    error "scan_stitch: [$inst getName] has no functional clock"
  }
  lassign [centre $inst] x y
  lappend members($domain) [list $inst $x $y]
  foreach source [data_sources [[$inst findITerm D] getNet] 2] {
    if {[lsearch -exact $first_stages [$source getName]] >= 0} {
      dict set sync_stage [$inst getName] 1
    }
  }
}

# ------------------------------------------------------------------------------
#  Order by location
# ------------------------------------------------------------------------------

# Each domain is walked in horizontal bands, west to east and back.
set band_height 10.0
proc walk {domain} {
  set bands [dict create]
  foreach member $::members($domain) {
    dict lappend bands [expr {int([lindex $member 2] / $::band_height)}] $member
  }
  set sequence {}
  foreach band [lsort -integer [dict keys $bands]] {
    set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -real $order -index 1 [dict get $bands $band]] {
      lappend sequence [list [lindex $member 0] $domain]
    }
  }
  return $sequence
}

proc is_sync_stage {member} {
  return [dict exists $::sync_stage [[lindex $member 0] getName]]
}

# ------------------------------------------------------------------------------
#  Chains
# ------------------------------------------------------------------------------

# scan_in and scan_out are timed against cclk in the functional mode, so every
# chain starts and ends on cclk flops: a share of the cclk flops at the head, the
# mclk and then the hclk flops in walk order, and the rest of the share at the
# tail. The chains differ in length by one flop at most.
set chain_count 8
set control   [walk cclk]
set middle    [concat [walk mclk] [walk hclk]]
set total     [expr {[llength $control] + [llength $middle]}]
set base      [expr {$total / $chain_count}]
set extra     [expr {$total % $chain_count}]
set share     [expr {[llength $control] / $chain_count}]
set share_add [expr {[llength $control] % $chain_count}]
if {$share < 2} {
  error "scan_stitch: [llength $control] cclk flops cannot start and end $chain_count chains"
}

set control_start 0
set middle_start  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set own    [expr {$share + ($chain < $share_add ? 1 : 0)}]
  set inner  [expr {$length - $own}]
  set ends   [lrange $control $control_start [expr {$control_start + $own - 1}]]
  set body   [lrange $middle $middle_start [expr {$middle_start + $inner - 1}]]
  incr control_start $own
  incr middle_start  $inner

  # Neither end of a chain is a synchronizer stage
  set first -1
  set last  -1
  for {set index 0} {$index < [llength $ends]} {incr index} {
    if {![is_sync_stage [lindex $ends $index]]} {
      if {$first < 0} {
        set first $index
      } else {
        set last $index
      }
    }
  }
  if {$last < 0} {
    error "scan_stitch: chain $chain has fewer than two cclk flops outside the synchronizers"
  }
  set head_member [lindex $ends $first]
  set tail_member [lindex $ends $last]
  set ends [lreplace $ends $last $last]
  set ends [lreplace $ends $first $first]
  set head_count [expr {[llength $ends] / 2}]
  set chains($chain) [concat [list $head_member] [lrange $ends 0 [expr {$head_count - 1}]] \
    $body [lrange $ends $head_count end] [list $tail_member]]
}
if {$control_start != [llength $control] || $middle_start != [llength $middle]} {
  error "scan_stitch: $control_start of [llength $control] cclk and $middle_start of [llength $middle] other flops chained"
}

# ------------------------------------------------------------------------------
#  Stitch
# ------------------------------------------------------------------------------

set latch_master  [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc pin_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block [$inst getName]_$pin_name]
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return [$bterm getNet]
}

proc place_beside {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# The RTL ties each scan output low through a buffer; the buffer and its tie cell
# go, and a new buffer drives the port from the chain's last flop.
proc free_port {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1} {
        set tie [[lindex [$input getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

set report [open $build_dir/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net    [port_net scan_in\[$chain\]]
  set previous_domain ""
  set previous_flop   ""
  set changes 0
  foreach member $chains($chain) {
    lassign $member flop domain
    set si_net $previous_net
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # A lockup latch on the launching clock holds the bit over its high phase
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$changes]
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set si_net [odb::dbNet_create $block scan_lockup_${chain}_${changes}_q]
      [$latch findITerm Q] connect $si_net
      place_beside $latch {*}[centre $previous_flop]
      incr changes
      incr lockups
    }
    [$flop findITerm SI] connect $si_net
    set previous_net    [pin_net $flop QN]
    set previous_domain $domain
    set previous_flop   $flop
  }
  set out_net [port_net scan_out\[$chain\]]
  free_port $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  place_beside $buffer {*}[centre $previous_flop]

  set first [lindex $chains($chain) 0 0]
  puts $report [format "chain %d length %d lockups %d first %s last %s" $chain \
    [llength $chains($chain)] $changes [$first getName] [$previous_flop getName]]
}
close $report
puts "scan_stitch: $total flops in $chain_count chains of $base or [expr {$base + 1}], $lockups lockup latches"

# ------------------------------------------------------------------------------
#  Scan enable tree
# ------------------------------------------------------------------------------

# Leaf buffers each drive the enables of one 15 um bin, and trunk buffers each
# drive the leaves of one 60 um bin from the port.
proc buffer_bins {loads bin_size master prefix} {
  set bins [dict create]
  foreach load $loads {
    lassign [centre [$load getInst]] x y
    dict lappend bins "[expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]" $load
  }
  set drivers {}
  set count 0
  foreach key [dict keys $bins] {
    set members [dict get $bins $key]
    set buffer [odb::dbInst_create $::block $master ${prefix}_$count]
    set net    [odb::dbNet_create $::block ${prefix}_${count}_net]
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach load $members {
      $load disconnect
      $load connect $net
      lassign [centre [$load getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    place_beside $buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    lappend drivers [$buffer findITerm A]
    incr count
  }
  return $drivers
}

set enable_net [port_net scan_en]
set enable_pins {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_pins $iterm
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend enable_pins [$inst findITerm SE]
  }
}
set leaves [buffer_bins $enable_pins 15.0 [$db findMaster BUFx4_ASAP7_75t_R] scan_enable_leaf]
set trunks [buffer_bins $leaves 60.0 [$db findMaster BUFx8_ASAP7_75t_R] scan_enable_trunk]
foreach trunk $trunks {
  $trunk connect $enable_net
}
puts "scan_stitch: scan_en drives [llength $trunks] trunk and [llength $leaves] leaf buffers, [llength $enable_pins] enables"

save_stage scan_stitch
