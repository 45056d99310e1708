==================
Norwood-PME runs
==================

.. sectnum::

Runs
====

Every run of the flow or of the sign-off that decided something is listed in
the following table. Timing figures are worst slack at SS in picoseconds
(setup) and the worst hold slack over SS and FF, as the stage's own timer gave
them unless the row names the sign-off. Area is standard-cell area without
fill and taps. A record of each run follows the table.

====  ===============================  ==========  ===========  ========  ===========  ==========  ==========  ==========  ===========
Run   What                             Commit      Stage        WNS       TNS          Hold        Overflow    DRC         Area (um2)
====  ===============================  ==========  ===========  ========  ===========  ==========  ==========  ==========  ===========
R1    First full synthesis, 32 slots   2e783db     synthesis    met       0            n/a         n/a         n/a         n/a
R2    First placement                  05eff05     placement    -13.5     -189.8       -9.0        n/a         n/a         9,180
R3    Second placement to GDS          ca3d9d7     final        +0.3      0            +12.8       0           0           19,213
R4    Early sign-off on R3's placement 8709127     placement    n/a       n/a          n/a         n/a         n/a         n/a
R5    First whole sign-off of R3       d973707     sign-off     +8.5      0            -10.7       n/a         689         10,163
R6    Grid rebuilt for IR drop         00a560f     sign-off     n/a       n/a          n/a         0           n/a         n/a
R7    Grid with M7 straps              0b044aa     final        -17.7     -235.2       +21.2       0           0           n/a
R8    Repair on the global routes      2efeff9     sign-off     +3.4      0            -88.8       0           0           10,507
====  ===============================  ==========  ===========  ========  ===========  ==========  ==========  ==========  ===========

Records
=======

R1 First full synthesis
-----------------------

Synthesis at the slow corner with the three Vt flavours, registers kept by name,
gave 58,230 cells with ``MIGRATIONS`` at 32 and 53,824 with 16. Both exceed the
planned 47,000, and 16 is the nearer, so 16 was chosen. About 13,000 cells are
inverters behind flops whose only output is inverted, and the 512-bit port
stages weigh more than the plan assumed, so the planned size was corrected to
about 54,000 in the specification. The timer's estimate of the layout met the
833 ps clock with 1 ps to spare.

R2 First placement
------------------

Placement of the R1 netlist with 16 slots reached 51.98% utilization over the L.
The floorplan check failed on all 65 host pins.

::

   FAIL pin host_req_valid at (137.736 113.952) is not on the notch edges
   floorplan check: 65 failures

The pins had been moved two tracks inside the notch edges to clear the router's
shorts there, and the check still asked for pins flush with the edge. The check
now accepts pins within 0.2 um inside those edges. The placed timing (ideal
clocks) showed hclk at -10.0 ps and cclk paths starting at lockup latches and
ending on the SI pin of the next domain's first flop, timed as crossings
between unrelated clocks although scan_en holds SI unselected in the
functional mode. A second constraints file, read once the chains exist, was
added for them. The stage's own timing summary also read slack larger than the
period and was replaced by a per-corner report.

R3 Second placement to GDS
--------------------------

With the lockup paths constrained, placement gave mclk -4.4 ps at SS (2
endpoints) and every other clock positive. The flow then ran through the clock
trees, global and detailed routing, the ECO and the GDS merge in about ten
minutes at four threads.

==============  ===========  ===========  ===========  ===========
Stage           mclk setup   cclk setup   hclk setup   hold (SS/FF)
==============  ===========  ===========  ===========  ===========
placement       -4.4         +133.7       +238.6       -6.5
clock tree      +0.6         +159.2       +277.7       +5.0
global route    -120.4       +144.7       +162.9       -4.5
detailed route  -108.0       +170.2       +170.1       n/a
ECO             +0.3         +170.0       +170.1       +12.8
==============  ===========  ===========  ===========  ===========

Global route left no overflow (8,040 gcell edges over the adjusted capacity,
all with free tracks), and the router found no violation after fill. The tree
stage and the ECO inserted 3,645 hold buffers between them.

R4 Early sign-off on the placed design
--------------------------------------

``signoff run --early`` on R3's placement passed lock, placement, exceptions
and sdc, and failed constrained::

   fail crossings/func: mclk to cclk: no bound on the paths to
   u_regs.table_base_lo[21]$_SDFFE_PP0P_/SI ... mclk to hclk: no bound on the
   paths to u_fifo.storage[14][50]$_DFFE_PP_/SI

The false path on the lockup latches removed the bound that crossings need.
They now keep a 1 ns maximum delay with the hold check cut.

R5 First whole sign-off
-----------------------

The whole sign-off of R3 (``signoff run``, four cores, 56 minutes) passed 21
checks and failed eight. Setup met in both modes at every corner (worst
+8.5 ps, func at SS), hold met in the functional mode, and lvs, crossings,
equiv, gatesim, coverage, mutants, clocks, power, routing, grid and placement
passed. The failures and what followed:

==========  ===================================================  ==========================================
Check       Report line (shortened)                              Fix
==========  ===================================================  ==========================================
structure   16 unread inputs not listed                          listed with their reason
electrical  38 pins over slew, worst u_mclk_mux.u_mux/A2 0.54    select inverter placed beside its mux,
            ns; 119 ports meet logic with no buffer              muxes untouchable, every port buffered
slack       hold/shift/FF -0.0107 ns, u_fifo.storage to          ECO repairs shift hold too, at 20 ps
            u_fifo.head, 38 endpoints
ir          drop/VDD 14.27 %, 99.9 mV at the in-flight column    grid rebuilt, R6
drc         M4.S.2 50, M7.W.2 53, V6.S.1-2-3 586                 SRAM cells left as outlines; M7 straps
                                                                 under M9 with derived cut pitches
rtl         394 of 14396 registers' next states differ           listed under [[retimed]], proved by the
                                                                 project's equivalence check
exceptions  2 of 18 exceptions have no reason                    a reason beside each
record      runs/signoff.csv has no row                          the final run records it
==========  ===================================================  ==========================================

The M4.S.2 markers lay between the cache macros' M4 pins and their own supply
stripes, 24 nm apart in the kit's LEF. The merge had drawn that LEF metal into
the macro cells, so the deck judged the LEF's gaps as the block's. The M7 and
V6 markers came from the grid's stacked M6 to M9 vias, whose M7 pads were as
wide as the M9 strap and whose V6 bars stood 34 nm apart. Before the fixes
were run, a layout with the port, mux and shift-hold fixes (build of e13a49d)
passed electrical and left one shift hold endpoint 0.6 ps short, which the
20 ps margin covers.

R6 Grid rebuilt for IR drop
---------------------------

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

R7 Grid with M7 straps
----------------------

The grid with M7 straps under the M9 straps cleared V6.S.1-2-3 and M7.W.2 in
seven windows of the deck, and the SRAM cells now leave the merge as outlines.
The layout built from it closed the tree with +1.5 ps on mclk, but the first
global routes read -260.9 ps (302 endpoints), and the ECO's sizing on the
routed wires stopped at -16.6 ps::

   final |  0 |  141 |  0 |  0 |  0 | -0.0% | -16.649 | -255.4 | 28 | u_fifo.head[0]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Its whole sign-off was stopped after ten checks had passed, because the
setup miss was known. The straps take M7 tracks over the whole L and the
clock tree's estimate did not see the detours, so the repair moved to the
global routes (R8).

R8 Repair on the global routes
------------------------------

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
