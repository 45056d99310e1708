# ==============================================================================
# func.sdc : functional mode constraints of norwood_pme
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The speed grade gives the mclk period in ps (MCLK_PERIOD_PS): 833.33 at
# 1.2 GHz, 769.23 at 1.3 GHz. Every other figure below is in ps as the
# specification gives it, for both grades.
set mclk_period $::env(MCLK_PERIOD_PS)

# cclk is mclk / 2 from the same PLL on a pin of its own. Its period is written
# as exactly two mclk periods and its rising edge at 0, so every cclk rising edge
# meets every second mclk rising edge and mclk-cclk paths are timed as
# synchronous, one mclk period long in each direction.
create_clock -name mclk -period $mclk_period                                  [get_ports mclk]
create_clock -name cclk -period [expr {2 * $mclk_period}] -waveform [list 0 $mclk_period] [get_ports cclk]
create_clock -name hclk -period 1000.00                                       [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks mclk]
set_clock_uncertainty -setup 50 [get_clocks cclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks {mclk cclk hclk}]

# The chip must deliver cclk within 15 ps of mclk at the pins, at every corner.
# The two trees share no path inside the block, so that offset is added to the
# uncertainty of every path between them, in both directions.
set_clock_uncertainty -from [get_clocks mclk] -to [get_clocks cclk] -setup 65
set_clock_uncertainty -from [get_clocks cclk] -to [get_clocks mclk] -setup 40
set_clock_uncertainty -from [get_clocks mclk] -to [get_clocks cclk] -hold  23
set_clock_uncertainty -from [get_clocks cclk] -to [get_clocks mclk] -hold  23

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

# Functional mode: the clock muxes pass the functional clocks and the scan flops
# and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Interfaces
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

# Host requests, hclk
set host_clock   [at_mean_arrival hclk]
set host_inputs  [get_ports -filter "direction == input"  host_*]
set host_outputs [get_ports -filter "direction == output" host_*]

set_input_delay  {*}$host_clock -max 450 $host_inputs
set_input_delay  {*}$host_clock -min   0 $host_inputs
set_output_delay {*}$host_clock -max 450 $host_outputs
set_output_delay {*}$host_clock -min   0 $host_outputs

# Near and far tiers, mclk
set tier_clock   [at_mean_arrival mclk]
set tier_inputs  [get_ports -filter "direction == input"  {near_* far_*}]
set tier_outputs [get_ports -filter "direction == output" {near_* far_*}]

set_input_delay  {*}$tier_clock -max 375 $tier_inputs
set_input_delay  {*}$tier_clock -min   0 $tier_inputs
set_output_delay {*}$tier_clock -max 330 $tier_outputs
set_output_delay {*}$tier_clock -min   0 $tier_outputs

# Control and scan data, cclk
set control_clock   [at_mean_arrival cclk]
set control_inputs  [get_ports -filter "direction == input"  {axi_* scan_en scan_mode scan_in*}]
set control_outputs [get_ports -filter "direction == output" {axi_* scan_out*}]

set_input_delay  {*}$control_clock -max 900 $control_inputs
set_input_delay  {*}$control_clock -min   0 $control_inputs
set_output_delay {*}$control_clock -max 900 $control_outputs
set_output_delay {*}$control_clock -min   0 $control_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {mclk_rst_n cclk_rst_n hclk_rst_n}]

# Each reset input is asserted asynchronously and released through a reset
# synchronizer of its domain. mclk_rst_n and cclk_rst_n also enter one
# two-stage cclk synchronizer, which clears TABLE_BASE only when both are low
# at the same edge. Only the wire from the pin to the synchronizers is bounded
# and its hold check is cut.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold                     -from $reset_inputs

# ------------------------------------------------------------------------------
# Request FIFO, hclk and mclk
# ------------------------------------------------------------------------------

set write_pointer [get_cells u_fifo.wr_gray*]
set write_seen    [get_cells u_fifo.u_wr_gray_sync.first_stage*]
set read_pointer  [get_cells u_fifo.rd_gray*]
set read_seen     [get_cells u_fifo.u_rd_gray_sync.first_stage*]

# Gray pointers into two-stage synchronizers. The bound stays below the mclk
# period less skew, so a later pointer change can never overtake an earlier one
# at the synchronizer. Hold is cut because the other clock is asynchronous.
set_max_delay 600 -ignore_clock_latency -from $write_pointer -to $write_seen
set_false_path -hold                    -from $write_pointer -to $write_seen
set_max_delay 600 -ignore_clock_latency -from $read_pointer  -to $read_seen
set_false_path -hold                    -from $read_pointer  -to $read_seen

set header_words [get_cells u_fifo.storage*]
set header_head  [get_cells u_fifo.head*]

# Header words, written on hclk and loaded into the mclk head register. A word
# is loaded at least two mclk cycles after its write, once its pointer has
# passed the synchronizer, so one hclk period bounds the path and hold is cut.
set_max_delay 1000 -ignore_clock_latency -from $header_words -to $header_head
set_false_path -hold                     -from $header_words -to $header_head

set status_seen [get_cells {u_fifo.u_write_status_sync.first_stage* u_fifo.u_read_status_sync.first_stage*}]

# Reset and block status of each side into the other side's synchronizer.
# Every bit is a level that is sampled alone, so the bound of the words serves
# and hold is cut.
set_max_delay 1000 -ignore_clock_latency -to $status_seen
set_false_path -hold                     -to $status_seen
