# ==============================================================================
#  eco.tcl  derivative's ECO stage with its macro clock step
# ==============================================================================

# The base part's ECO stage, with the macro clock buffers retuned on the
# routed wires ahead of its repairs
set eco_before_repairs [file dirname [info script]]/macro_window.tcl

# The bitmap's read paths to the tier pipes met by 1.0 ps in the router's
# extraction and 1.5 ps in sign-off's on the third pass's first layout, so
# setup is repaired with a margin of 10 ps.
set eco_setup_margin 10

source [file dirname [info script]]/../eco.tcl
