==============================
R15 Whole sign-off of R14
==============================

The whole ``signoff run`` on the R14 layout, with ``--record`` and an empty
pending list, passed every check that applies.

::

   SIGNOFF PASS norwood_pme: 30 passed; not applicable: frozen, antenna, levels, record

The main figures are given in the following table, against R8's whole run.

======================================  ========================  ========================
Figure                                  R8                        R15
======================================  ========================  ========================
Setup, func, SS / TT (ps)               +3.4 / +157.7             +17.2 / +147.4
Hold, func, SS / TT / FF (ps)           +49.0 / +32.5 / +20.4     +38.1 / +23.8 / +13.3
Hold, shift, SS / TT / FF (ps)          -88.8 at SS               +33.9 / +23.8 / +13.3
IR drop, VDD / VSS                      3.77% / 3.71%             2.00% / 2.35%
Power at the workload, TT               100.3 mW                  100.4 mW
Coverage, lines / branches              99% / 99%                 98.5% / 98.3%
Mutants caught, all / control           29 of 30 / 20 of 20       29 of 30 / 17 of 20
Deliberate faults caught                none listed               11 of 11
Committed views equal to a rebuild      none listed               7 of 7
Checks passed                           26                        30
======================================  ========================  ========================

The worst setup path runs from ``far_req_ready`` to the far tier's pipeline
free flags, and the worst hold paths at TT and FF end on a scan input of the
counters (``u_regs.u_counters.dropped_rsp[3]``), reached from the
neighbouring counter bit in the chain. The drc check ran its deck on 107 of
the die's 532 windows, and LVS traced metal and vias to the cells' pins,
since ASAP7 has no LVS deck. The equivalence and RTL checks are not full
proofs on 938 of 47,695 compare points (the far tier's request storage),
which rest on 20,000 random cycles.

The mutation check left four survivors. One (the parity flag of a slot at
commit) is killed by the probe bench's parity run, and the bench now kills two
more (an AXI write whose data leads its address by two cycles or more, and a
read two L3 cycles behind a write that sets a copied bit). The fourth cannot
change an output: ``l3_busy`` is always 0 when the L3 operation is a commit.
The bench used by R15 is that of commit 4c3ddec; the tests for the mutants
came after it (commit e07ecb4).

The whole run took 48 minutes, 36 of them in the timing audits of the
constraints, and the faults check 8.5 minutes.
