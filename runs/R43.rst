===========================================================================================================
R43 Releases 2.2 and 3.1: TABLE_BASE clear at the pins, base part signed off at both grades, derivative not
===========================================================================================================

R43 fixed the fault that review row M-1 found in R42's mends, laid out both
parts again, and ran the whole sign-off of every configuration on the new
layouts, one at a time.

Fix and tests
=============

R42's mend of ``TABLE_BASE`` cleared the base while the cclk reset and the
mclk queue reset were both high. The queue reset stays high about 5 mclk
edges after ``mclk_rst_n`` rises, so a cclk reset that fell 0 to 4 ns after
an mclk reset, with no overlap at the pins, returned the base to 0 under an
engine that then fetched at base 0. Commit 5c12fda passes both reset input
levels through one two-stage cclk synchronizer, and the base clears only
when both are low at one rising cclk edge. The constraints' reset bound
covers the new synchronizer's inputs, as it covers the reset synchronizers'.

The bench's model cleared the base for any overlap of the two resets (review
row M-2). It now samples both reset inputs at each rising cclk edge, as the
interface specification now states, and the bench's reset tasks move a
change that would fall on a clock edge 3 ps later, so the RTL and the model
never sample one ambiguously.

``reset_cclk`` ends with 35 trials (commit 4834065): each reset followed by
the other 0 to 5 ns after its release in 0.5 ns steps, in both orders (22
trials, the base read against the programmed value), overlaps of 0.3, 0.8
and 1.3 ns once between two cclk edges and once across one (the model
decides), and seven overlaps of 1.8 to 4.8 ns, which must clear the base.
After each trial the host sends requests that miss the emptied cache, and
the model checks each table fetch against the base it holds. The trials
first stood in a bench run of their own, ``reset_base``, which the sign-off's
design check refused, since it takes at most 12 bench runs. In the
four-state simulator ``reset_cclk`` passes at both grades (19,667 mclk
cycles at 1.2 GHz, 19,811 at 1.3 GHz), with the base kept in 25 trials and
cleared in 10. ``make mend-faults`` gains ``pm6_base_gap``, R42's clear put
back, which the run catches at the first trial::

   mend-faults: caught pm6_base_gap in +test=reset_cclk: ERROR [mclk 3849] TABLE_BASE_LO
   after mclk reset, then cclk reset 0.0 ns after its release reads 0 (00000000),
   expected 1295653952

The other five mended defects' patches are still caught (pm3's patch was
redrawn against the new clear).

Faults in the four-state simulator
==================================

R42's 1.3 GHz sign-off spent 89 of its 170 minutes building the sign-off
bench once for each of the 12 faults. Each fault of the three configurations
now runs the bench run that covers it in the four-state simulator, built
afresh for the fault, and requires the first error line that the run prints
with the fault in place (commit 350e8ec). Before the change every patch was
run on the present sources at both grades, and each failed its run with the
error that the configuration now names; the derivative's two faults were run
on its copy of the sources. A crash or another failure no longer counts as a
catch. The sign-off's faults check took 51 s at 1.2 GHz.

Layouts
=======

Both parts were laid out from synthesis on the sources of commit 5c12fda.
The flow's own timer read the stages as follows (setup at SS with its TNS,
hold at SS and FF, in ps; the base part at 769.23 ps, the derivative at
833.33 ps).

===============  ==================================  ==================================
Stage            Base part (4 threads, 7.6 min)      Derivative (8 threads, 7.6 min)
===============  ==================================  ==================================
Placement        -66.0, -929.8, +21.1, +5.4          -2.1, -2.1, +21.0, +5.4
Clock tree       +1.4, 0, -28.2, -23.3               +23.8, 0, -38.8, -31.5
Global route     -27.6, -96.7, -61.8, -47.0          -90.4, -5,952.6, -69.6, -74.1
Routed           +25.2, 0, -51.9, -38.8              -5.5, -10.7, -34.8, -42.6
Final (ECO)      +16.4, 0, +16.5, +8.1               +9.1, 0, +30.7, +10.1
===============  ==================================  ==================================

Synthesis gave 58,441 cells with 14,638 registers for the base part and
71,136 cells with 17,419 registers for the derivative. The floorplans fill
the frozen L shapes to 53.93% and 52.01%. Global route left 14,520 and 3,842
gcell edges over their adjusted capacity, all with free tracks, and both
routes and ECO stages ended with no router violation. The scan stitch made
8 chains of 1,826 or 1,827 flops in the base part and of 2,173 or 2,174 in
the derivative. Both LEFs are equal to the committed ones (pins and outlines
frozen: ``make lef-compare`` and ``make m64-lef-compare`` pass, 2,530 pins
each), and the timing views and pictures were committed once (c5cee0e).

Sign-off of the base part at 1.2 GHz
====================================

``signoff run signoff/norwood_pme.toml --record -j 12`` on the layout above
at commit 4834065 took 73 minutes::

   PASS  slack        42 of 42 items passed, 287 s
   PASS  bench        18 of 18 items passed, 1880 s
   PASS  rtl          7 of 7 items passed, 4299 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 51 s
   SIGNOFF PASS norwood_pme: 30 passed; not applicable: frozen, antenna, levels, record

Its figures are in ``runs/signoff.csv`` (commit 1ac2b9c) and in the table
below.

Sign-off of the base part at 1.3 GHz
====================================

``signoff run signoff/norwood_pme_5200.toml --record -j 12`` on the same
layout at commit 1ac2b9c took 80 minutes::

   PASS  slack        42 of 42 items passed, 282 s
   PASS  rtl          7 of 7 items passed, 4724 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 46 s
   SIGNOFF PASS norwood_pme_5200: 30 passed; not applicable: frozen, antenna, levels, record

Its figures are in ``runs/signoff.csv`` (commit db46044). The two runs of the
base part against R42's figures are given in the following table (ps unless
given).

===============================  =============================  =============================  =============================
Figure                           R42 at 1.3 GHz                 R43 at 1.2 GHz                 R43 at 1.3 GHz
===============================  =============================  =============================  =============================
Setup, func, SS / TT / FF        +22.5 / +103.4 / +144.5        +73.3 / +162.4 / +210.6        +9.2 / +98.3 / +146.5
Hold, func, SS / TT / FF         +17.8 / +15.1 / +5.5           +18.6 / +15.8 / +5.8           +18.6 / +15.8 / +5.8
Hold, shift, SS / TT / FF        +10.0 / +9.6 / +5.5            +15.6 / +13.1 / +4.0           +15.6 / +13.1 / +4.0
Power at the workload, TT        84.29 mW                       81.16 mW (49.76 in macros)     84.48 mW (50.74 in macros)
Static IR drop, VDD / VSS        2.18% / 2.46%                  2.13% / 2.16%                  2.26% / 2.31%
Lookup capacity                  83.2 GB/s                      76.8 GB/s                      83.2 GB/s
Coverage, lines / branches       98.57% / 98.28%                98.57% / 98.28%                98.57% / 98.28%
Mutants, all / control           27 of 30 / 19 of 20            27 of 30 / 19 of 20            27 of 30 / 19 of 20
Cells after synthesis, sign-off  58,369                         58,430                         58,430
Wire length                      1,040,629 um                   985,515 um                     985,515 um
DRC                              0                              0 (57,561 stock markers)       0 (57,561 stock markers)
Faults check                     11 of 12, 5,316 s              12 of 12, 51 s                 12 of 12, 46 s
Whole run                        170 min, SIGNOFF FAIL          73 min, SIGNOFF PASS           80 min, SIGNOFF PASS
===============================  =============================  =============================  =============================

At 1.3 GHz the worst setup path keeps 9.2 ps at SS, against R42's 22.5 ps
on its layout. The worst IR drop at 1.3 GHz is 15.8 mV on VDD at
``macro_clock_buffer_2`` (110.16, 145.53) and 16.2 mV on VSS at
``u_arbiter.u_far.storage[7][67]`` (267.219, 33.48).

Project checks
==============

The project's checks were run one by one on both final layouts (the make
targets of ``make signoff`` before its sign-off runs):

=====================================  ===================================  ===================================
Check                                  Base part                            Derivative
=====================================  ===================================  ===================================
Boundary against the frozen abstract   passed, 2,530 pins                   passed, 2,530 pins
Floorplan check (and faulty copies)    passed                               passed; every faulty copy fails
Hold cells, share of cell area         1.33% (1,944 cells), passed          1.53% (2,747 cells), passed
Hold cells needed nowhere              431 (22.2%), open                    631 (23.0%), open
SLVT share                             7.23%, passed                        4.22%, passed
Clock report, 6 corner and mode pairs  passed (also at the 4800 period)     failed: shift at SS, 356.5 ps
Scan flush, 8 chains                   passed (1,826 or 1,827 flops)        passed (2,173 or 2,174 flops)
Four-state reset                       passed                               passed
Clock gates                            passed                               passed
Four-state bench, 13 runs              passed at both grades                passed (64 slots)
Verilator probe bench, 13 runs         passed at both grades                passed (64 slots)
Host counts of the two simulators      failed: reset_mclk and reset_all     failed: reset_mclk and reset_all
Mended defects' faults                 6 of 6 caught                        (base sources)
=====================================  ===================================  ===================================

The host counts differ because the bench's reset tasks test for an mclk
edge with ``$realtime * 1000.0``, which the Verilator build evaluates from
whole nanoseconds (1063000 at 1063.750 ns in a standalone test), so only the
four-state build moves a reset that falls on an edge 3 ps later, and the two
runs that start a reset at an mclk edge take different paths. Both
simulators pass every run. The fault was found after the whole sign-offs
had run on this bench. Commit 972f831 reads ``$realtime`` into a real before
scaling it, which gives 1063750 at 1063.750 ns in both simulators in a
standalone test, and leaves the four-state runs unchanged. The Verilator
probe benches built from it had not finished compiling when this record was
written, so the host counts with the fix were not measured, and the row
``bench_host_count`` stays in ``signoff/pending``. The first Verilator probe build of this run was made
from the bench before the trials moved into ``reset_cclk`` and was found
newer than the changed bench by make, so it was deleted and built again.

The derivative's clock report fails in shift mode at SS: its latest mclk
register, ``u_arbiter.u_near.rsp_data[93]``, is 356.5 ps from ``scan_clk``
against 350 ps. The clock path to it runs through the near port's response
clock gate to a leaf buffer with 37 sinks and 46.8 fF, which takes 70 ps and
delivers a 105.6 ps slew after 31 ps of wire, the domain's worst clock slew.
R42's layout had 327.0 ps there. No attempt was run.

Rebuilt from a clean clone
==========================

A clean clone of commit 1ac2b9c rebuilt the base part (``make pnr-gds``, 4
threads, 7 min 45 s) and the derivative (``make m64-gds``, 8 threads, 9 min
28 s). Each part's synthesized netlist, final DEF and GDS have the same
SHA-256 as the builds that were signed off (base part DEF ``daaccad4...``,
derivative DEF ``159b3170...``).

Sign-off of the derivative
==========================

``signoff run signoff/norwood_pme_m64.toml --record -j 12`` on the
derivative's layout at commit db46044 took 93 minutes::

   FAIL  electrical   9 of 13 items passed, 310 s
           fail slew/func/SS: 6 pins over; worst rebuffer4391/A 0.4099 ns (at most 0.32),
           _109340_/A 0.4047 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst _084638_/A2 0.3374 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 318 s
   PASS  bench        18 of 18 items passed, 3399 s
   PASS  rtl          7 of 7 items passed, 4762 s
   FAIL  clocks       14 of 16 items passed, 5559 s
           fail slew/func/TT: 99.582 ps (at most 60), u_arbiter.u_near.rsp_data[93]$_DFF_P_/CLK;
           16 of 17436 pins over
   FAIL  faults       1 of 2 items passed, 11 s
           fail dv2_clear_ignored: the command exited with 2 and did not print 'CACHE_ERRORS reads'
   SIGNOFF FAIL norwood_pme_m64 (not signed off): 27 passed; failed: clocks, electrical, faults;
           not applicable: frozen, antenna, levels, record

The clocks check failed on the clock slew at the near port's response
registers, 99.6 ps at TT against 60 ps on 16 pins, in both modes. They lie
behind the leaf buffer that also sets the clock report's 356.5 ps insertion
(see Project checks); R42's layout passed this check.

The electrical check failed on the maximum slew at 6 pins at SS and 1 at
TT, in both modes. The flow's own final report lists the same pins over its
320 ps limit (8 pins, ``final_limits.rpt`` of the ECO stage), and the stage
does not fail on them. The worst net runs about 30 µm along y = 66 µm in the
south band, from a slew buffer at (126.6, 66.2) to its sink at (96.1,
67.8). The ECO stage repairs slew once, on global route's estimates, before
its hold passes and their routing, and nothing repairs or checks the final
wires. A slew repair on the routed wires after the hold passes was tried in
a scratch copy of the project: a first pass fixed those pins and left two of
its own buffers' inputs over the limit once their nets were routed (410.9
and 342.4 ps), and a loop of up to three passes with a 10% margin changed
13, 2 and 4 nets and still left 4 pins over (worst 390.6 ps at
``rebuffer7035/A``). It did not converge, so it was not kept, and the
derivative's layout stays as signed off here. The failure stands in
``signoff/pending`` (``norwood_pme_m64:electrical``).

The faults check failed on the fault ``dv2_clear_ignored`` although its
parity run failed with the fault in place: the four-state bench printed as
its first error an information line that holds ``CACHE_ERRORS``, and so not
the fault's message. The bench now takes only lines that start with
``ERROR`` (commit 6fec263), and ``--only faults`` then passed 2 of 2 for the
derivative and 12 of 12 in each base configuration.

The derivative's figures from this run are given in the following table
(ps unless given).

===============================  =============================
Figure                           R43 (release 3.1)
===============================  =============================
Setup, func, SS / TT / FF        +13.2 / +146.3 / +202.4
Hold, func, SS / TT / FF         +29.8 / +20.2 / +7.6
Hold, shift, SS / TT / FF        +24.4 / +16.9 / +6.9
Power at the workload, TT        95.34 mW (58.52 in macros)
Static IR drop, VDD / VSS        2.35% / 2.58%
Coverage, lines / branches       98.58% / 98.29%
Mutants, all / control           27 of 30 / 19 of 20
Cells after synthesis, sign-off  71,123
Wire length                      1,196,912 um
DRC                              0 (81,074 stock markers)
===============================  =============================

The worst IR drop is 16.5 mV on VDD at the upper descriptor target (93.328,
184.704) and 18.0 mV on VSS at an mclk leaf buffer (108.054, 78.3).

Not judged
==========

- The derivative is not signed off: its electrical check failed, and no
  layout that passes it was built.
- Sign-off's power and IR drop take the macros' power from the locked
  table, so both are estimates, as before.
- The protocol models were not run (``make model`` needs the ``rumur``
  package, which this machine lacks). Neither model names ``TABLE_BASE``
  or a reset.
- The whole sign-offs ran on the bench before commit 972f831, which fixed
  its edge test, and were not repeated on the fixed bench; the Verilator
  probe benches of the fixed bench were not run.
- ``make test`` and ``make signoff`` were not run as single commands from a
  clean clone; their parts were run one by one on the build, as listed
  above. The release runs (``--release``) were not made.
