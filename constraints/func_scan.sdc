# ==============================================================================
# func_scan.sdc : functional-mode constraints on the stitched scan chains
# ==============================================================================

# Read after func.sdc once the chains are stitched, since the lockup latches
# do not exist before then.

# ------------------------------------------------------------------------------
# Lockup latches
# ------------------------------------------------------------------------------

# Each lockup latch drives only the SI pin of the first flop of the next
# domain in its chain (the chain trace in scripts/scan_chains.py fails on any
# other load). scan_en holds every SE pin low in this mode, so SI is never
# selected and the path carries no functional data. Without this it would be
# timed as a path between unrelated clocks.
set_false_path -from [get_cells scan_lockup_*]
