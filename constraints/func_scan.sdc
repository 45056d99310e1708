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
# selected and the path carries no functional data. It still crosses between
# clocks, so it keeps the crossings' bound instead of a plain false path, and
# its hold check is cut.
set lockups [get_cells scan_lockup_*]

# Bound on the unselected SI paths, as for every crossing
set_max_delay 1000 -ignore_clock_latency -from $lockups
# Hold cut, since SI carries no functional data here
set_false_path -hold                     -from $lockups
