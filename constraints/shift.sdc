# ==============================================================================
# shift.sdc : scan shift mode constraints of norwood_pme
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# Every register is clocked by scan_clk through the clock mux at its domain root.
# mclk, cclk and hclk are not created, since the muxes block them in this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         4.0                                 [all_outputs]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: the clock muxes select scan_clk, every scan flop takes its scan
# input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is built.
# The port budget procedures ship beside the sign-off command. Synthesis has
# no auto_execok and is given their file in the environment instead.
if {[info commands auto_execok] ne ""} {
  set signoff_command [file normalize [auto_execok signoff]]
  while {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
  }
  source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
} else {
  source $::env(SIGNOFF_SDC_HELPER)
}

set scan_clock   [at_mean_arrival scan_clk]
set scan_inputs  [get_ports -filter "direction == input" {host_* near_* far_* axi_* scan_en scan_mode scan_in*}]
set scan_outputs [all_outputs]

set_input_delay  {*}$scan_clock -max 900 $scan_inputs
set_input_delay  {*}$scan_clock -min   0 $scan_inputs
set_output_delay {*}$scan_clock -max 900 $scan_outputs
set_output_delay {*}$scan_clock -min   0 $scan_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {mclk_rst_n cclk_rst_n hclk_rst_n}]

# The reset inputs stay asynchronous in this mode too. Only the wire from each
# pin to its synchronizers is bounded, and its hold check is cut.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold                     -from $reset_inputs
