==========================================
R28 First layout at 1.3 GHz, RTL unchanged
==========================================

R28 built release 1.2's function, folded into the sources, at the 5200
grade: mclk 769.23 ps and cclk 1538.46 ps, with the scripts and floorplan of
release 1.1 and no change but the period (commit 6081536, ``make pnr-gds``,
4 threads, 8 minutes 22 seconds). It sets the paths that the RTL, placement
and threshold-voltage attempts work from.

Placement
=========

Synthesis estimated the clock missed by 36 ps. Placement, timed with ideal
clocks at SS, missed by 121.2 ps at 481 endpoints (TNS -21,306 ps), far
outside the gate of -38 ps (5% of the period). The failing endpoints are
grouped by the units of their start and end in the following table
(worst slack in ps, endpoints).

======================================  =========  =====  ================================================
Group                                   Worst      Ends   Cause
======================================  =========  =====  ================================================
copier to command queue head            -121.2     111    copier state to start and commit requests, L0
                                                          select, command pop into every head bit
cache to lookup L4 tier registers       -117.3     109    L3 syndrome zero detect, route select, 38-load
                                                          tree into 181 tier register bits
copier to lookup ``l1_op``              -78.2      53     the same requests through the L0 select
lookup to lookup                        -75.5      80     L3 bypass tag compare of the cache write entry
arbiter to arbiter                      -65.5      16     tier queue read index into the output stage
copier to FIFO head                     -57.9      14     requests, L0 select, FIFO pop into the head
miss queue to lookup                    -52.4      1      L0 select
lookup to cache macro data              -52.2      3      cache write entry to the way macros
tier ready ports to arbiter, copier     -49.4      46     375 ps input budget, queue counts and pointers
bitmap macro to lookup                  -47.5      2      macro read (typical view, 10% derate)
======================================  =========  =====  ================================================

Later stages
============

Setup repair at the tree stage closed most of it, and the flow's own timer
read the stages as follows (SS mclk, ps).

==========  ==========  ============  ========
Stage       Setup       Ends failing  Hold FF
==========  ==========  ============  ========
placed      -121.2      481           -2.1
cts         -6.3        1             n/a
groute      -25.5       41            n/a
routed      +15.9       0             n/a
final       +2.3        0             +7.9
==========  ==========  ============  ========

The timing groups of sign-off at 1.3 GHz (``signoff run
signoff/norwood_pme_5200.toml --only corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions``) all passed on this layout::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.76923 setup_slack_ns=0.005689 hold_slack_ns=0.004117

So the grade closed by repair alone, but with 5.7 ps of setup margin and a
placement 121 ps short, and four of the six macro clock groups short of
their window at FF (2.7, 24.0, 24.1 and 2.7 ps ahead of the flops against
at least 27 ps). The next runs fix the paths at their cause.

Not run: power, IR drop, the layout checks and the project's checks on this
layout.
