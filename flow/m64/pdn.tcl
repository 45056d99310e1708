# ==============================================================================
#  pdn.tcl  derivative's power grid with a sparser M6 over the bitmap
# ==============================================================================

# The base part's grid. Over the copied bitmap (fakeregfile_64x64, 8.36 by
# 28 um) its M6 pairs stood every 2.24 um and took over half of the M6
# tracks, while the macro itself blocks M2 to M4. In R43's layout 742 nets
# crossed the bitmap from west to east, 338 of them were routed over three
# times their bounding box around its ends, and those detours carried the
# clock leaf and the data nets that broke the clock slew and max slew
# limits. The bitmap's supply pins dropped 4.1 mV (VDD) and 4.4 mV (VSS) in
# that sign-off, against 21 mV, so its M6 pairs stand at the core grid's
# pitch, three of each net across the macro. In R44's trials to the final
# stage, half the density left 201 of 703 crossing nets detoured and, with
# the tree stage's leaf split, 4 pins over the slew limit; the core pitch
# left 150 of 740 and, with the split, none.
set macro_m6_counts {fakeregfile_64x64 1.0}

source [file dirname [info script]]/../pdn.tcl
