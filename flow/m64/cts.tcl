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

source [file dirname [info script]]/../cts.tcl
