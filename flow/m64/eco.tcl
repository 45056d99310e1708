# ==============================================================================
#  eco.tcl  derivative's ECO stage with a setup margin
# ==============================================================================

# The bitmap's read paths to the tier pipes met by 1.0 ps in the router's
# extraction and by 1.5 ps in sign-off's on the third pass's first layout
# (R41), so the base part's ECO stage repairs setup here with a 10 ps margin.
set eco_setup_margin 10

# Sign-off's extraction read a tier input 0.7 ps short of hold in shift mode
# at FF after the 8 ps repair (R42), and R41 measured the router's wires up to
# 9.53 ps more optimistic in shift mode, so the shift pass takes 10 ps here.
set eco_shift_hold_margin 10

source [file dirname [info script]]/../eco.tcl
