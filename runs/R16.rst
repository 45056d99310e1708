==========================================
R16 Clean-checkout ``make signoff``
==========================================

A fresh clone of commit 6847d45, with an empty ``build/``, ran ``make
signoff``. It rebuilt synthesis, the layout flow to GDS and the hand-off
views, ran every project check on that layout, and then the whole
``signoff run`` (without ``--record``). The run took 55 minutes: about five
to build the layout and views, twenty for the project's checks, and 35 for
the sign-off command.

The rebuild equalled R14. The rebuilt LEF and the six Liberty views are
byte-identical to the committed ones in ``views/``, and the sign-off figures
equal R15's, so the ``record`` check passed against ``runs/signoff.csv``.

::

   hold_cells: PASS hold cells are 4.54% of standard-cell area (limit under 10%)
   vt_share: PASS SLVT is 3.59% of 68913 standard cells (limit at most 32%)
   clock_report: PASS func SS: every domain within 80.0 ps of skew and 350.0 ps of insertion, no clock slew over its limit
   (and the same for shift SS, func and shift TT, func and shift FF)
   scan_chains: PASS 8 chains hold all 14448 scan flops
   scan_flush: PASS 8 chains shifted 3644 cycles without a wrong bit
   RESET-X PASS: control outputs known for 600 mclk cycles after reset
   bench-probes: PASS, 12 of 12 runs;  bench-4state: PASS, 12 of 12 runs
   PASS  rebuilt      7 of 7 items passed
   PASS  faults       11 of 11 items passed
   SIGNOFF PASS norwood_pme: 31 passed; not applicable: frozen, antenna, levels
   make signoff: PASS

R15 counted 30 passes with ``record`` not applicable, since it wrote the
figures that R16 was compared with. ``lock`` passed because the clone stood
beside the locked files; ``frozen`` has nothing to judge, ASAP7 has no
antenna rules, and the block holds no hardened partition, so ``levels`` does
not apply.

Figures of this run (``build/signoff/full/report.json``):

======================================  ========================
Figure                                  R16
======================================  ========================
Setup, func, SS / TT / FF (ps)          +17.2 / +147.4 / +205.0
Hold, func, SS / TT / FF (ps)           +38.1 / +23.8 / +13.3
Hold, shift, SS / TT / FF (ps)          +33.9 / +23.8 / +13.3
IR drop, worst rail                     2.35%
Power at the workload, TT               100.4 mW
Coverage, lines / branches              98.5% / 98.3%
Mutants caught, all / control           29 of 30 / 19 of 20
Cells placed / standard-cell area       68,913 / 10,325 um2
DRC violations, router violations       0 / 0
======================================  ========================

The mutation check ran the bench of this commit, whose tests for AXI writes
with leading data and for reads behind a copied-bit write (commit e07ecb4)
kill two of R15's survivors. Two survive: mutant 25 of the full set (the
parity flag of a slot at its release, killed by the probe bench's parity run,
which the sign-off bench cannot run) and control mutant 101, which cannot
change an output (R15).
