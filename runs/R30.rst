=================================================
R30 Placement attempt: macro clock lead at 769 ps
=================================================

R30 changed how placement sees the clock plan, then fixed the path that this
exposed (commits b0aef5c and 7f52b71).

Cause
=====

Placement is timed with ideal clocks, but the tree stage hangs every macro
clock pin at least 27 ps ahead of the mean flop arrival, the window's lower
end at FF (specification, Macro clocks). After R29 the worst placed paths
started at macro outputs (bitmap read -48.4 ps, descriptor read -36.9 ps),
which the tree gives 27 to 50 ps more, while the write paths into the macros
looked 27 ps better than the tree makes them.

Fix
===

The placement session gives the twelve macro clock pins a latency of
-27 ps, so timing-driven placement and its repair weigh both sides as the
tree will build them. The placed timing then exposed the page buffers' write
data: the source's tier bit in the copier selected near or far response data
for all 512 data pins of a buffer pair (-92.9 ps, 20 ends, design -92.9 ps
at 50 ends). Each 64-bit lane now picks its tier by its own copy of the bit,
loaded with the source at the start of a copy.

Results
=======

The placed groups are compared in the following table (SS, ps, ends).

======================================  ==============  ==============  ==============
Group                                   R29             lead alone      lead and lanes
======================================  ==============  ==============  ==============
copier to page buffer data pins         met             -92.9, 20       -2.0, 3
hold queue to copier                    -18.1, 1        -65.5, 2        met
arbiter to arbiter                      -18.6, 5        -49.3, 8        -17.4, 7
lookup to cache way data                met             met             -15.7, 3
bitmap macro to copier                  -48.4, 2        met             met
Design                                  -48.4, 161      -92.9, 50       -17.4, 14
======================================  ==============  ==============  ==============

The placement gate (at least -38 ps) holds with 20.6 ps to spare, at a TNS of
-91 ps. The full flow (``make pnr-gds``) read the following stages at SS
for mclk (flow's timer, ps).

==========  ==========  ============  ========  ========
Stage       Setup       Ends failing  Hold SS   Hold FF
==========  ==========  ============  ========  ========
placed      -17.4       14            +21.1     +5.4
cts         +12.4       0             -31.2     -22.4
groute      -65.9       6             -59.1     -43.0
routed      +17.5       0             -46.7     -34.8
final       +17.5       0             +17.7     +8.1
==========  ==========  ============  ========  ========

Global route left no gcell edge short of free tracks (overflow none); the
router reports 6% of the die asking for more than 100% of the adjusted
capacity, up to 131% at (158.5, 30.8) um in the south band. SLVT is 7.17% of
70,654 standard cells, so no threshold-voltage attempt was needed for the
gate. The probe bench passed 12 of 12 runs on the lane change.
