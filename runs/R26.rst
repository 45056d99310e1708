=======================================
R26 Release run of release 1.2
=======================================

R26 is ``signoff run signoff/norwood_pme_eco1.toml --release`` on the build
of R25, at commit 33c12df, which holds R25's record in
``runs/signoff.csv``. It compares the run's figures with that record, and
took 55 minutes, and its report gives ``release`` true with nothing left
unrun. The report names the ECO layout's DEF and GDS by the checksums of R23::

   PASS  frozen       7 of 7 items passed, 381 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 529 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS norwood_pme_eco1: 32 passed; not applicable: antenna, levels

The frozen keeps, the ECO's goals and the deliberate fault of the new logic
passed as in R25, and the mutation check kept survivors 19, 25, 28 and 101.
