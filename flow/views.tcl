# ==============================================================================
#  views.tcl  abstract and timing views for integration
# ==============================================================================

source [file dirname [info script]]/kit.tcl

# One corner a session, from the environment's CORNER
load_stage final
read_spef $build_dir/final.spef

if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name ${top_name}_$corner -cell_name $top_name $::env(VIEW_LIB)
}

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
