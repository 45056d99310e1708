# ==============================================================================
#  checks_tiny_shift.sdc  scan shift mode of the small check netlist
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clock
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_max_transition 100 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
#  Variation, drivers and loads
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         4.0                                 [all_outputs]

# ------------------------------------------------------------------------------
#  Mode and ports
# ------------------------------------------------------------------------------

set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

set_input_delay  -clock scan_clk -max 900 [get_ports {din* scan_in*}]
set_input_delay  -clock scan_clk -min   0 [get_ports {din* scan_in*}]
set_output_delay -clock scan_clk -max 900 [all_outputs]
set_output_delay -clock scan_clk -min   0 [all_outputs]
