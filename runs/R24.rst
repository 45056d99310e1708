=======================================================
R24 Whole sign-off of the rebuilt release 1.1 layout
=======================================================

R24 is ``signoff run signoff/norwood_pme.toml`` on the clean build of
release 1.1 that R23 took as the ECO's start, at commit 2e6fa36. The
release's RTL, constraints, scripts and final DEF are those of R20 to R22;
the GDS differs from R22's only in the dates that the merge no longer
writes. It ran beside the ECO's own checks and took 48 minutes::

   PASS  faults       11 of 11 items passed, 506 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS norwood_pme: 31 passed; not applicable: frozen, antenna, levels

Its figures equal R21's record within the record check's bounds: setup slack
+9.971 ps and hold slack +0.079 ps (both sign-off's worst over the corners
and modes), 80.708 mW at the workload, 10,240 um2 of cells and 76.8 GB/s of
lookup capacity. The mutation check kept the survivors of R21 (19, 25 and
101).
