# ==============================================================================
#  checks_tiny_layout.tcl  routed layout of the small check netlist
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set case_dir     [file dirname [info script]]
set out_dir      $::env(CASE_OUT)

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_32x46.lef

set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_32x46.lib

read_verilog $case_dir/checks_tiny.v
link_design checks_tiny
read_sdc $case_dir/checks_tiny_func.sdc
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------

initialize_floorplan -die_area {0 0 40 40} -core_area {2 2 38 38} -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_ram -location {28 14} -orientation R0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_routing_layers -signal M2-M7 -clock M2-M7
place_pins -hor_layers M4 -ver_layers M5

# ------------------------------------------------------------------------------
#  Placement and clock tree
# ------------------------------------------------------------------------------

global_placement -density 0.5 -skip_io
detailed_placement

set_dont_use {*xp*_ASAP7* SDF* ICG* DFF* DLL*}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -root_buf BUFx8_ASAP7_75t_R
# A detour of delay cells in front of one clock pin gives the faulty case its
# skew.
set detour [expr {[info exists ::env(CASE_CLOCK_DETOUR)] ? $::env(CASE_CLOCK_DETOUR) : 0}]
for {set index 0} {$index < $detour} {incr index} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins m0/CLK] \
    -buffer_name clock_detour_$index -net_name clock_detour_${index}_net
}

set ::clock_tree_built 1
read_sdc $case_dir/checks_tiny_func.sdc
estimate_parasitics -placement

# A large margin puts hold cells on the scan, macro and crossing paths of this
# small case, more than its hold budget allows.
set hold_margin [expr {[info exists ::env(CASE_HOLD_MARGIN)] ? $::env(CASE_HOLD_MARGIN) : 5}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# ------------------------------------------------------------------------------
#  Routing and parasitics
# ------------------------------------------------------------------------------

global_route
detailed_route -output_drc $out_dir/route_drc.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

write_def     $out_dir/checks_tiny.def
write_verilog $out_dir/checks_tiny.v
write_spef    $out_dir/checks_tiny.spef
