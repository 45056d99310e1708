=================================================
R27 Clean-checkout make signoff of release 1.2
=================================================

R27 ran ``make signoff`` as one command on a fresh clone of commit 457e3af,
release 1.2's last commit, in an empty build folder, with both
configurations: release 1.1's (``signoff/norwood_pme.toml``) and its ECO's
(``signoff/norwood_pme_eco1.toml``). It is the one item of release 1.2 that
had not been run as one command. The clone stood in a folder with no lock
beside it, because the lock now describes release 2.0, so sign-off's lock
check did not apply (N/A) in both runs. It ran from 01:17 to 04:02 UTC,
2 hours 45 minutes, beside other work on the machine.

Steps
=====

The command rebuilt release 1.1 to GDS and its views, then the ECO on its
final database, and ran every step in turn. Every step passed, and the run
ended with ``make signoff: PASS``.

==========================================  ==================================================
Step                                        Result
==========================================  ==================================================
hold cells (release 1.1, ECO)               PASS, 1.54% on the ECO layout
Vt share                                    PASS, SLVT 4.19% of 66,276 cells (release 1.1)
clock report, 6 corner-mode sessions        PASS on both layouts
scan flush, reset check, clock gates        PASS on both
probe bench, four-state bench, host count   PASS (12 of 12 runs, equal counts)
whole sign-off, release 1.1                 ``SIGNOFF PASS norwood_pme: 30 passed; not
                                            applicable: lock, frozen, antenna, levels``
whole sign-off, ECO                         ``SIGNOFF PASS norwood_pme_eco1: 31 passed; not
                                            applicable: lock, antenna, levels``
==========================================  ==================================================

The lock check said ``there is no ../shared/lock, so nothing was compared``.
Every other check ran and passed. The main figures equal those recorded in
R24 and R25: setup slack 9.97 ps and 15.05 ps, power 80.7 mW and 80.4 mW,
standard-cell area 10,240 and 10,322 um2.

Repeatability
=============

The clone's layouts equal those of R23 (SHA-256, first 12 digits): release
1.1 ``final.def`` e33124770f77 and ``final.gds`` 2f243cf6e97a, the ECO's
``final.def`` ca3361ba60b7 and ``final.gds`` 5fcd17996e55.
