=============================
R6 Grid rebuilt for IR drop
=============================

The voltage maps of R5 put the drop in the east part of the upper arm, at 40
to 100 mV, against 10 to 30 mV in the south band. M6 straps beside a wide M8
strap had no via stack up to M9, and the in-flight column's small macros hung
on such straps. The last VDD strap stopped 16 um short of the notch edge, and
rails that end at a macro keep-out are fed from one side only. M8 was moved to
two M6 pitches with each pair centred between M6 pairs, one M9 pair was centred
on the in-flight column, the small macros got their own M6 straps, M5 went to
half its derived pitch, and the feed points were spread so that no strap end
overhangs its last bump.

======  ==========================  ===========================
Rail    R5                          R6
======  ==========================  ===========================
VDD     14.27 %, 99.9 mV            2.11 %, 14.7 mV
VSS     14.14 %, 99.0 mV            2.31 %, 16.2 mV
======  ==========================  ===========================

These figures are sign-off's power, ir and grid checks alone on a layout of
this grid. The grid then changed again for the DRC fix of R5 (M7 straps under
the M9 straps), which moves the M6 current along M7 to the nearest M8 pair,
so the drop was measured again in R7.
