# ==============================================================================
#  checks_tiny_func.sdc  functional mode of the small check netlist
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

create_clock -name mclk -period  833.33                      [get_ports mclk]
create_clock -name cclk -period 1666.66 -waveform {0 833.33} [get_ports cclk]

set_clock_uncertainty -setup 25 [get_clocks mclk]
set_clock_uncertainty -setup 50 [get_clocks cclk]
set_clock_uncertainty -hold   8 [get_clocks {mclk cclk}]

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

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_delay  -clock mclk -max 300 [get_ports {din* scan_in*}]
set_input_delay  -clock mclk -min 200 [get_ports {din* scan_in*}]
set_output_delay -clock mclk -max 300 [all_outputs]
set_output_delay -clock mclk -min   0 [all_outputs]

# The synchronizer's first stage samples cclk data as if it were asynchronous.
set_false_path -hold -to [get_cells u_cross_sync.first_stage]
