# ==============================================================================
#  eco_hooks.tcl  laypnr options for the ECO stages
# ==============================================================================

# laypnr's setup repair may move cells along late paths. -skip_cell_moves
# keeps every cell where the ECO placed it, since the release's cells must
# not move.
set setup_repair_options {-skip_cell_moves}
