# ==============================================================================
#  views.tcl  abstract and timing views for integration
# ==============================================================================

source [file dirname [info script]]/kit.tcl

# ------------------------------------------------------------------------------
#  Final database at one corner
# ------------------------------------------------------------------------------

# One corner a session, from CORNER. With several corners loaded the fast
# model would take the slow corner's clock to output.
read_libraries
read_db $build_dir/final.odb

# The port budgets follow the built tree.
set ::clock_tree_built 1
foreach sdc_file $::env(VIEW_SDC) {
  read_sdc $sdc_file
}
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------

# The cell takes the design's name, so both parts' views can share a library.
set cell_name [[ord::get_db_block] getName]
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name ${cell_name}_$::env(VIEW_MODE)_$corner -cell_name $cell_name $::env(VIEW_LIB)
}

# Every layer in use is closed over the die box here. The notch is opened
# again afterwards, since the writer knows only a rectangular outline.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Constraints with the port budgets resolved to register pins, so that the
# chip reads them without the sign-off command's procedures.
if {[info exists ::env(VIEW_CONSTRAINTS)]} {
  write_sdc -map_hpins -digits 3 $::env(VIEW_CONSTRAINTS)
}
