# ==============================================================================
#  hold_replay.tcl  replay of the ECO stage's hold repair, for analysis
# ==============================================================================
#
# Repeats the repair section of flow/eco.tcl on the routed database, with the
# same commands in the same order, and prints the hold slack at each pin of
# REPLAY_PINS after each step, in every scene that times it. It saves nothing:
# the layout is built by flow/eco.tcl alone. Each line reads
#   replay <step> <scene> <pin> <slack ps | untimed>
# and the last lines give the paths of the first pin after the functional pass,
# in the shift scene before its pass, and after both.

source [file dirname [info script]]/kit.tcl

if {![info exists ::env(REPLAY_PINS)] || [llength $::env(REPLAY_PINS)] == 0} {
  puts "hold_replay: FAIL REPLAY_PINS names no pin"
  exit 1
}
set replay_pins $::env(REPLAY_PINS)

load_stage_corners routed
set_mode func
read_stage_constraints routed
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set spef_file $build_dir/routed.spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}

foreach pin $replay_pins {
  if {[get_pins -quiet $pin] eq ""} {
    puts "hold_replay: FAIL no pin $pin"
    exit 1
  }
}

proc replay_report {step scenes} {
  foreach pin $::replay_pins {
    foreach scene $scenes {
      set paths [find_timing_paths -path_delay min -to [get_pins $pin] -scenes $scene -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "untimed"}]
      puts "replay $step $scene $pin $slack"
    }
  }
}

replay_report routed $timing_corners

# The repair of flow/eco.tcl
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
replay_report setup_repair $timing_corners
repair_hold 8
replay_report func_hold $timing_corners
report_checks -path_delay min -to [get_pins [lindex $replay_pins 0]] -scenes FF -digits 1

set_mode shift
define_scene shift_FF -mode shift -liberty [corner_libraries FF]
read_spef -corner shift_FF $spef_file
read_sdc $::env(SHIFT_SDC_FILE)
replay_report shift_before shift_FF
report_checks -path_delay min -to [get_pins [lindex $replay_pins 0]] -scenes shift_FF -digits 1
repair_hold 8
replay_report shift_hold shift_FF
set_mode func
replay_report shift_hold $timing_corners
report_checks -path_delay min -to [get_pins [lindex $replay_pins 0]] -scenes FF -digits 1
puts "hold_replay: done"
