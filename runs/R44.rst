========================================================================================
R44 Release 3.1 laid out again and signed off: the bitmap's M6 freed, clock leaves split
========================================================================================

R44 read the causes of the derivative's two layout failures in R43 (clock
slew and maximum slew), changed the derivative's grid and tree stage, laid
the derivative out again, measured the host counts of the fixed bench, and
ran the derivative's whole sign-off on the new layout and the base part's
at 1.2 GHz on the fixed bench. The base part's
layout is R43's: its scripts changed, and it was rebuilt byte for byte.

Causes read on R43's layout
===========================

``scripts/route_detours.py`` (committed with this run) reads a routed DEF
and counts the nets whose routed wire is longer than 40 µm and more than
three times the half perimeter of their cells. On R43's final DEF it found
734 such nets of 86,014, 144 of them centred in x 100 to 120 µm and y 60 to
70 µm. 742 nets had cells west and east of the copied bitmap
(``fakeregfile_64x64``, x 110.944 to 119.304 µm, y 66.96 to 94.96 µm), and
338 of them were detoured, with 75,200 µm of wire against 26,679 µm of
boxes. The bitmap blocks M2 to M4, and its macro grid stood M6 pairs of
0.544 µm every 2.24 µm over it, which took over half of the M6 tracks
there; the routes went around the macro's north end on M2 to M4, up to
y = 129 µm for a net with a 13.4 µm box.

Both failures lay on such detours:

- The clock leaf of R43's clock slew failure (``clkbuf_leaf_6`` of the near
  port's response gate) drove 37 sinks, 24 east of the bitmap beside it and
  13 west of it at x 102 to 107 µm. Its wire to the west group ran up M7 to
  y = 108 µm and back, 30.2 fF of wire against 9.2 fF on the tree stage's
  estimate, and the 13 western sinks saw 96 to 98 ps at TT on the flow's
  extraction, against 34 to 41 ps east of the bitmap.
- The worst max-slew net of R43, from the slew buffer ``load_slew18099``
  (a ``BUFx2`` that the ECO stage added on the routed extraction) to
  ``_084638_/A2``, joined cells 30 µm apart across the bitmap's south end
  with 33.9 fF of wire.

The bitmap's supply pins dropped 4.1 mV on VDD and 4.4 mV on VSS in R43's
sign-off, against 21 mV, while the worst points of the block were 16.5 and
18.0 mV.

Changes
=======

- Commit 0e1141a lets a part name the files that its grid script reads, so
  the derivative's grid stage reruns when the base grid script changes.
- Commit 8507766: the derivative's grid script (``flow/m64/pdn.tcl``) sets
  the bitmap's own M6 pairs to the core grid's pitch of 9.088 µm, three
  pairs across the macro in place of twelve or thirteen; the other small macros keep a
  quarter of it. The tree stage (``flow/cts.tcl``) can split a leaf whose
  sinks, sorted along x or y, leave a gap wider than ``leaf_split_gap``: the
  sinks on the far side of the widest gap from the leaf buffer move to a
  second buffer of the same cell, fed from the same net and placed at their
  centre. The derivative sets the gap to 8 µm, below the 12.7 µm that the
  bitmap and its halos leave; the base part sets none.

Trials
======

Each trial ran in a scratch copy of the derivative's sources from the grid
stage to the final stage at 8 threads. The detours are those of
``route_detours.py`` on the final DEF; the clock slews were read at TT on
the flow's extraction (register and macro clock pins) by a scratch script,
not by sign-off.

=====================================  ==========================  ==========================  ==========================
Figure                                 R43                         M6 at half the density      M6 at the core pitch
=====================================  ==========================  ==========================  ==========================
Global route, edges over the adjusted  4,117, then 3,842           8,722, then 8,018           9,304, then 8,244
capacity (first, after repair)
Nets detoured                          734                         456                         367
Nets across the bitmap, detoured       742, 338                    703, 201                    740, 150
Pins over the 320 ps slew limit        8                           0                           0
Clock pins over 60 ps at TT            16 (sign-off)               5, worst 65.7 ps            16, worst 70.7 ps
Setup at SS, final                     +9.1 ps                     +11.3 ps                    +14.3 ps
=====================================  ==========================  ==========================  ==========================

The sparser grid freed the M6 over the bitmap and removed the max-slew
misses, but in both trials the tree again gave leaves sinks on both sides
of the bitmap (the near port's request and response registers), and those
pins broke 60 ps. With the leaf split added, the half-density trial split 28
leaves and ended with 4 pins over the slew limit (383.7 ps at SS) and a page
buffer clock pin at 70.4 ps, and the core-pitch trial split 28 leaves and
ended with no pin over either limit (worst clock pin 50.8 ps at TT). The
core pitch was kept. The global route reports more gcell edges over the
adjusted capacity than R43, all with free tracks, while the detailed routes
have half R43's detours.

Layout
======

The derivative was laid out by ``make m64`` at commit 8507766 (8 threads,
8 min 22 s with views and picture); its final DEF is the same file as the
core-pitch trial with the split. The flow's own timer read the stages as
follows (setup at SS with its TNS, hold at SS and FF, in ps, at 833.33 ps).

===============  ==================================  ==================================
Stage            R43                                 R44
===============  ==================================  ==================================
Placement        -2.1, -2.1, +21.0, +5.4             -9.1, -9.1, +21.1, +5.5
Clock tree       +23.8, 0, -38.8, -31.5              +16.4, 0, -39.8, -33.3
Global route     -90.4, -5,952.6, -69.6, -74.1       -40.1, -94.2, -64.2, -52.3
Routed           -5.5, -10.7, -34.8, -42.6           +10.4, 0, -47.1, -38.6
Final (ECO)      +9.1, 0, +30.7, +10.1               +10.4, 0, +27.9, +10.2
===============  ==================================  ==================================

The netlist is R43's (71,136 cells with 17,419 registers), the floorplan
fills the frozen L to 52.01%, the tree stage split 28 leaves, global route
left 11,505 gcell edges over the adjusted capacity and 9,460 after its
repair, all with free tracks, and the ECO stage ended with no router
violation and no pin over the flow's slew limit. The scan stitch made 8
chains of 2,173 or 2,174 flops with 17 lockup latches. The LEF is equal to
the committed one (``make m64-lef-compare``, 2,530 pins), and the timing
views and picture were committed once (a4f4f3b). ``route_detours.py`` finds
384 detoured nets, 720 nets across the bitmap and 151 of them detoured.

The base part's scripts changed (the grid script's per-master M6 count, the
tree stage's split procedure, the flow include): ``make pnr-gds`` rebuilt
the base part twice, before and after the last comment change in
``flow/cts.tcl``, and both times its synthesized netlist, final DEF, GDS and
final netlist had the same MD5 sums as R43's build.

Host counts
===========

The Verilator probe benches were built from the fixed bench of commit
972f831 and run with the four-state benches. ``make host-count``,
``make host-count-5200`` and ``make m64-benches`` passed all 13 runs each,
with equal host request counts in both simulators, among them:

============  ===========================  ===========================  ===========================
Run           1.2 GHz, 16 slots            1.3 GHz, 16 slots            1.2 GHz, 64 slots
============  ===========================  ===========================  ===========================
reset_mclk    1,573 in both                1,479 in both                1,573 in both
reset_all     1,788 in both                1,473 in both                1,763 in both
============  ===========================  ===========================  ===========================

Project checks of the derivative
================================

=====================================  =========================================================
Check                                  Result
=====================================  =========================================================
Boundary against the frozen abstract   passed, 2,530 pins
Floorplan check (and faulty copies)    passed; every faulty copy fails
Hold cells, share of cell area         1.35% (2,413 cells, 177.41 µm²), passed
Hold cells needed nowhere              579 (24.0%), 519 removable together; 146 (6.1%) at the
                                       repair's 8 ps margin
SLVT share                             5.31%, passed
Clock report, 6 corner and mode pairs  passed; latest register 290.3 ps (func) and 327.6 ps
                                       (shift) at SS, mclk skew 47.5 ps (R43: 356.5 ps in shift)
Scan flush, 8 chains                   passed (2,173 or 2,174 flops)
Four-state reset                       passed
Clock gates                            passed
Probe bench, both simulators           13 runs passed, equal host counts
=====================================  =========================================================

Sign-off of the derivative
==========================

A first whole run at commit a4f4f3b was stopped after 51 minutes: its
electrical check passed all 13 of its items but failed on the pending row
``norwood_pme_m64:electrical``, under which nothing failed any more
(sign-off fails such a row). Commit 3510247 took the derivative's clocks and
electrical rows and the host-count row off ``signoff/pending``, and
``signoff run signoff/norwood_pme_m64.toml --record -j 12`` on the same
layout took 80 minutes::

   PASS  electrical   13 of 13 items passed, 361 s
   PASS  slack        42 of 42 items passed, 366 s
   PASS  bench        18 of 18 items passed, 3265 s
   PASS  clocks       16 of 16 items passed, 3871 s
   PASS  ir           2 of 2 items passed, 4204 s
   PASS  rtl          7 of 7 items passed, 4801 s
   PASS  faults       2 of 2 items passed, 10 s
   SIGNOFF PASS norwood_pme_m64: 30 passed; not applicable: frozen, antenna, levels, record

Release 3.1 is signed off. Its figures are in ``runs/signoff.csv`` (commit
0d10d2f) and in the following table (ps unless given).

===============================  =============================  =============================
Figure                           R43                            R44
===============================  =============================  =============================
Setup, func, SS / TT / FF        +13.2 / +146.3 / +202.4        +13.7 / +155.5 / +197.8
Hold, func, SS / TT / FF         +29.8 / +20.2 / +7.6           +27.7 / +18.4 / +7.6
Hold, shift, SS / TT / FF        +24.4 / +16.9 / +6.9           +22.7 / +16.4 / +8.0
Clock slew at TT, worst sink     99.6 (16 of 17,436 over 60)    34.0, none over
Port skew, mclk at SS            37.2 (at most 41.7)            22.4
Power at the workload, TT        95.34 mW (58.52 in macros)     96.02 mW (58.49 in macros)
Static IR drop, VDD / VSS        2.35% / 2.58%                  2.35% / 2.47%
Coverage, lines / branches       98.58% / 98.29%                98.58% / 98.29%
Mutants, all / control           27 of 30 / 19 of 20            27 of 30 / 19 of 20
Cells after synthesis, sign-off  71,123                         71,123
Cell area, sign-off              13,340.2 µm²                   13,354.3 µm²
Wire length                      1,196,912 um                   1,189,187 um
DRC                              0 (81,074 stock markers)       0 (77,045 stock markers)
Faults check                     1 of 2                         2 of 2, 10 s
Whole run                        93 min, SIGNOFF FAIL           80 min, SIGNOFF PASS
===============================  =============================  =============================

The worst IR drop is 16.5 mV on VDD at the upper descriptor target (93.328,
184.704), as in R43, and 17.3 mV on VSS at ``_124836_`` (108.324, 85.32),
beside the bitmap's west edge, against R43's 18.0 mV at (108.054, 78.3).

Sign-off of the base part at 1.2 GHz on the fixed bench
=======================================================

R43's whole sign-offs of the base part ran on the bench before commits
6fec263 and 972f831. ``signoff run signoff/norwood_pme.toml --record -j 12``
on R43's base layout at commit 0d10d2f took 78 minutes::

   PASS  slack        42 of 42 items passed, 308 s
   PASS  bench        18 of 18 items passed, 3717 s
   PASS  mutants      2 of 2 items passed, 3998 s
   PASS  rtl          7 of 7 items passed, 4637 s
   PASS  faults       12 of 12 items passed, 53 s
   SIGNOFF PASS norwood_pme: 30 passed; not applicable: frozen, antenna, levels, record

Every figure that it records equals R43's (``runs/signoff.csv`` unchanged):
setup +73.3 / +162.4 / +210.6 ps, hold +4.0 ps (shift, FF), 81.16 mW, IR
drop 2.13% / 2.16%, coverage 98.57% / 98.28%, mutants 27 of 30 and 19 of 20.

Rebuilt from a clean clone
==========================

A clean clone of commit c1fafa0 rebuilt the derivative (``make m64-gds``, 8
threads, 7 min 29 s) and the base part (``make pnr-gds``, 4 threads, 8 min
25 s). Each part's synthesized netlist, final DEF, GDS and final netlist are
the same files as the builds that were signed off (derivative DEF
``f3a63b49...`` by SHA-256, base part DEF ``daaccad4...``, R43's). After a
comment change in the derivative's tree stage script (commit df8b143) the
clone's derivative build reran the tree stage and all after it (6 min 49 s)
and again gave the same final DEF, GDS and netlist.

Not judged
==========

- The base part's 1.3 GHz whole sign-off is R43's, on the bench before
  commits 6fec263 and 972f831; it was not repeated on the fixed bench,
  whose 1.3 GHz sign-off bench CI runs.
- Sign-off's power and IR drop take the macros' power from the locked
  table, so both are estimates, as before.
- The protocol models were not run (``rumur`` is not installed).
- ``make test`` and ``make signoff`` were not run as single commands from a
  clean clone; their parts were run one by one on the build. The release
  runs (``--release``) were not made.
