# ==============================================================================
# synth.tcl : gatesyn synthesis of the top level
# ==============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------

# The first library sets the units (ps, fF). The macros come last, since their
# typical-only views are in ns and pF.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

set macros {fakeram_256x64 fakeram_32x46 fakeregfile_64x64 fakeram7_64x256}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Scan flops are swapped in by the flow. DFFHQx4 has no scan twin, and the
# small xp cells are barred by the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# A black box takes no parameters in the netlist, which timers and the
# equivalence check refuse.
set rtl_options [list -top $top -boxes_by_parameters]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Registers pair by name with the RTL for the equivalence checks, and none is
# joined with an equal or constant one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {mclk_rst_n cclk_rst_n hclk_rst_n}

if {$::env(SYNTH_HIERARCHY) ne ""} {
  set_keep_hierarchy -all -across
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# A clock gate that is always enabled would be removed, so every kit cell that
# the RTL places stays as placed.
set_dont_touch [get_cells -filter {defined(liberty_cell)} *]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set stages_dir $::env(SYNTH_STAGES)
if {$stages_dir ne ""} {
  file delete -force $stages_dir
  synthesize -stages $stages_dir
} else {
  synthesize
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results    > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate   > $out_dir/synth_estimate.txt
report_self_check > $out_dir/synth_self_check.txt

file delete $out_dir/synth_checks.txt
foreach clock {mclk cclk hclk} {
  report_checks -to [get_clocks $clock] -path_count 1 >> $out_dir/synth_checks.txt
}

# Cell classes and threshold flavours
set counts [dict create total 0 registers 0 buffers 0 inverters 0 macros 0 ties 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
  }
  if {[string match TIE* $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
}

# all_registers holds the clocked macros too
set registers [llength [all_registers -cells]]
dict set counts registers [expr {$registers - [dict get $counts macros]}]
dict set counts logic [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts registers] - [dict get $counts buffers] - [dict get $counts ties]}]

set standard_cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set summary [open $out_dir/synth_counts.txt w]
dict for {name value} $counts {
  puts $summary [format "%-10s %8d" $name $value]
}
puts $summary [format "%-10s %8.1f %%" slvt_share [expr {100.0 * [dict get $counts SLVT] / $standard_cells}]]
close $summary

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist $out_dir/$top.v

# The flow reads the constraints with the netlist's spelling of names.
set source [open $::env(SYNTH_SDC)]
set text   [read $source]
close $source
set copy [open $out_dir/$top.sdc w]
puts -nonewline $copy [netlist_names $text]
close $copy
