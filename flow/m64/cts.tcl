# ==============================================================================
#  cts.tcl  derivative's clock tree with near macro taps
# ==============================================================================

# The base part's clock tree stage. Its macro groups may tap any tree net
# within 300 um, and in the third pass's first layout (R41) the upper
# descriptor bank at the north edge tapped a trunk net whose driver stood
# 121 um south: the added wire slowed that net's stage to 81 ps at SS, and
# every register below it with it, so scan_clk reached the latest mclk
# register at 371.8 ps at SS against the 350 ps limit. The derivative's
# groups tap nets whose driver lies within 60 um of their pins.
set search_radius 60.0

# In R43's layout the near port's response registers stood on both sides of
# the copied bitmap, which blocks M2 to M4, and the builder gave one leaf
# sinks on both sides: its wire across was routed around the macro's ends,
# 16 clock pins reached a slew of 99.6 ps at TT against 60 ps, and scan_clk
# reached one of them 356.5 ps after its pin at SS against 350 ps. R44's
# first trials with the sparser grid over the bitmap showed the same on
# leaves of the near port's request and response registers (5 and 16 pins
# over 60 ps).
# The bitmap and its halos leave a gap of 12.7 um between registers, so a
# leaf whose sinks leave a gap over 8 um is split.
set leaf_split_gap 8.0

source [file dirname [info script]]/../cts.tcl
