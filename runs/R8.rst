================================
R8 Repair on the global routes
================================

Route now repairs design, setup and hold on the global routes, legalizes and
routes the changed nets again, before detailed routing.

==============  ===========  ===========
Stage           R7 mclk      R8 mclk
==============  ===========  ===========
clock tree      +1.5         +1.5
global route    -260.9       -40.5
ECO             -17.7        -0.7
==============  ===========  ===========

The whole sign-off of R8 (``signoff run --record``, eight cores, 46 minutes)
passed 26 checks and failed two, ir and slack. Setup met at every corner in
both modes (worst +3.4 ps, func at SS), functional hold met at SS, TT and FF
(+49.0, +32.5, +20.4 ps), and drc, lvs, routing, electrical, clocks, crossings,
equiv, rtl, gatesim, coverage (99.0% lines, 99.0% branches), mutants (29 of 30
and 20 of 20), power (100.3 mW at TT on the workload) and goals
(bench_lookup_gbps 76.8) passed. The misses::

   fail drop/VDD: 3.7664 % (at most 3), 26.4 mV at u_engine.u_cache.u_way1.u_macro (44.648, 116.208)
   fail drop/VSS: 3.7061 % (at most 3), 25.9 mV at u_engine.u_cache.u_way3.u_macro (88.856, 115.824)
   fail hold/shift/SS: -0.088845 ns (at least 0), u_fifo.storage[15][54]$_DFFE_PP_/QN
        to u_fifo.head[54]$_DFFE_PP_/D; 57 of 30414 endpoints miss

The drop rose from R6's 2.11% because the M7 straps that cleared the deck's V6
and M7 rules carry the M6 current sideways to the M8 pairs instead of straight
up; two M7 straps under each M9 strap would halve that path and were not run.
The shift-mode hold miss is the FIFO head register, which the scan rules keep
out of the chains as the capture side of a crossing. In shift mode the hclk
tree that launches its data is about 200 ps shorter than the mclk tree that
captures it, and the hold repair could not pad those inputs without taking the
functional setup of the same inputs (u_fifo.head[0] was the worst setup
endpoint of R7). Putting the head register into the chains, or balancing the
three trees in shift mode, is the next step. Both stand in signoff/pending.
The rows were written while the run was in progress, and sign-off reads them
at its start, so R8 itself printed SIGNOFF FAIL. A second run of those two
checks alone (``--only ir,slack``) with the rows in place reproduced the same
figures and ended ``SIGNOFF PARTIAL ... open: ir, slack``.

A clean clone of the landing commit ran ``.ci/run`` with an empty HOME in
8 minutes 23 seconds and passed: design, bench, coverage and mutants, the flow
through placement, the equivalence of the placed netlist (EQUIVALENT, exit 0),
the early sign-off (placement, exceptions, constrained, sdc) and the floorplan
check.

The project's own checks on R8 gave these results.

==============  =============================================  ======
Check           Result                                         State
==============  =============================================  ======
vt_share        SLVT 5.13% of 72,234 cells                     pass
scan_flush      8 chains of 1,796 or 1,797 flops, 3,626        pass
                shift cycles without a wrong bit
clock_report    register skew at most 34 ps; insertion at SS   fail
                357 ps (mclk, func), 381 ps (mclk, shift),
                365 ps (cclk, shift) against 350 ps
hold_cells      did not finish on R8, see below                not run
==============  =============================================  ======

The hold-cell share of R3 was 3.55% of the standard-cell area (5,359 cells:
388 on crossings, 264 at macro pins, 1,295 for scan, 3,412 other, the same at
SS, TT and FF). On R8 the report did not finish before landing: its three
shift-mode sessions completed and list 10,622 hold cells of 648.2 um2, 6.17%
of the 10,506.6 um2 of standard cells, but the functional sessions, which
decide each cell's cause, were still running after an hour at two threads
each and were stopped. So R8's share is a reading of the completed sessions,
not a pass of the check, and its split by cause is not known.
