================================================================
R39 Derivative first full pass and its first whole sign-off
================================================================

R39 took the derivative ``norwood_pme_m64`` from R38's P5 placement (commit
0124fb6, no CAM region yet) through the clock trees, global and detailed
routing and the ECO stage to GDS, and ran a whole ``signoff run
signoff/norwood_pme_m64.toml``. It was the first full pass, run before the
bench scaled to 64 slots, so every check that runs the bench failed.

Layout
======

The layout stages took 4 minutes 57 seconds from the placed database to the
GDS on 8 threads. The flow's own timer gave, mclk at SS, worst / total in
picoseconds:

==============  ========  =========  ==================
Stage           Setup     TNS        Hold (SS / FF)
==============  ========  =========  ==================
Placement       -19.2     -152.3     +21.1 / +5.4
Clock trees     +15.9     0          -25.9 / -51.2
Global route    -61.9     -151.8     -35.7 / -43.3
Final (ECO)     +24.8     0          +15.7 / +8.2
==============  ========  =========  ==================

Detailed routing ended with no router or antenna violation. The ECO stage's
functional pass changed 4 nets, which were routed and extracted before its
shift pass, and the shift pass changed none.

Sign-off
========

The run ended ``SIGNOFF FAIL``: 21 checks passed, and bench, coverage,
mutants, gatesim, power, ir, goals and record failed. Antenna, frozen,
levels, rebuilt and faults had nothing to judge. The following table gives
the figures that the run measured.

==================================  ========================================
Figure                              Value
==================================  ========================================
Synthesized cells, registers        71,161, 17,388
Placed cells (fill and taps in)     86,898
Standard-cell area                  13,282.9 um2
Die                                 291.492 x 195.480 um, 56,980.9 um2
Setup, func, SS / TT / FF           +35.4 / +139.1 / +188.4 ps
Hold, func, SS / TT / FF            +10.0 / +13.4 / +3.1 ps
Hold, shift, SS / TT / FF           +3.1 / +6.7 / +2.6 ps
Clock skew, latency (shift, SS)     44.7 ps, 313.0 ps
Wire length, vias                   1,133,416 um, 1,108,162
Router and deck violations          0, 0 (120 of 600 windows)
==================================  ========================================

Failures
========

- bench: every run stopped at its first ``CONFIG`` read with "CONFIG gives
  64 migrations, outside 16 to 32" (mclk 303), and the ``slots`` run ended on
  a null pointer at its 41st migrate. The bench then accepted 16 to 32 slots
  and sized its page pools for 16 (review row DV-6).
- gatesim, coverage, mutants: the same bench failure, on the netlists and
  on the RTL.
- power and ir: the workload run failed on the final netlist, so no activity
  was read and no drop was computed.
- goals: ``bench_lookup_gbps`` was not measured, since the capacity run
  failed. The die-area goal passed at 56,980.9 um2 against at most 56,981.
- record: ``runs/signoff.csv`` had no row for ``norwood_pme_m64``, because
  the run was not made with ``--record``.

Every failure but the record is the bench's, which the bench's scaling to
64 slots fixes. The layout checks (placement, grid, routing, drc, lvs,
parasitics, electrical, slack, corners, clocks, macros, equiv, rtl) passed
on this first pass. Not judged in R39: the CAM region, which R38's P9 adds,
the hand-off views, which the configuration did not yet list, and the
project's own checks on the derivative's layout (hold cells, clock report,
scan flush).
