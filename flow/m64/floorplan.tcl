# ==============================================================================
#  floorplan.tcl  derivative's L outline, rows and tracks
# ==============================================================================

source [file dirname [info script]]/../kit.tcl
source [file dirname [info script]]/../scan_rules.tcl

set top_name norwood_pme_m64

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $top_name
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Area to place
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, because the swap follows the
# floorplan and the starting utilization is defined for the scan netlist.
set db          [ord::get_db]
set cell_area   0.0
set macro_area  0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

# The outline was frozen with release 3.0's RTL by the base part's rule: the L
# held that netlist at 52%, the core is a 3:2 box of four thirds of the L, and
# half the box lies on whole rows and sites, so the notch corner does too.
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set row_height  [expr {[$site getHeight] / double($dbu)}]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set half_rows   354
set half_sites  2659
set half_height [expr {$half_rows * $row_height}]
set half_width  [expr {$half_sites * $site_width}]
set core_width  [expr {2.0 * $half_width}]
set core_height [expr {2.0 * $half_height}]

# The margin is a whole number of rows and sites, and of the M2 track period.
set margin      2.16

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
set xn [expr {$margin + $half_width}]
set yn [expr {$margin + $half_height}]
set die_x1 [expr {$x1 + $margin}]
set die_y1 [expr {$y1 + $margin}]
set die_xn [expr {$xn + $margin}]
set die_yn [expr {$yn + $margin}]

set core_outline [list $x0 $y0  $x1 $y0  $x1 $yn  $xn $yn  $xn $y1  $x0 $y1]
set die_outline  [list 0 0  $die_x1 0  $die_x1 $die_yn  $die_xn $die_yn  $die_xn $die_y1  0 $die_y1]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t

set l_area [expr {0.75 * $core_width * $core_height}]
puts [format "floorplan: cells %.1f um2 (scan), macros %.1f um2 (%d)" $cell_area $macro_area $macro_count]
puts [format "floorplan: half box %d rows x %d sites, core box %.3f x %.3f um, notch from (%.3f, %.3f)" \
  $half_rows $half_sites $core_width $core_height $xn $yn]
puts [format "floorplan: die box %.3f x %.3f um, %.1f um2, L %.1f um2, utilization %.2f%%" \
  $die_x1 $die_y1 [expr {$die_x1 * $die_y1}] $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# ------------------------------------------------------------------------------
#  Tracks
# ------------------------------------------------------------------------------

source $platform_dir/openRoad/make_tracks.tcl

save_stage floorplan
