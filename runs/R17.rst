==================================
R17 Release run of release 1.0
==================================

``signoff run signoff/norwood_pme.toml --release`` ran once, on the build of
R16 (a fresh clone of commit 6847d45, whose layout equals R14's), with
``signoff/pending`` empty. The release bars admit nothing open, and the
configuration names no fault that runs only at release. The run passed.

::

   PASS  faults       11 of 11 items passed, 238 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_mem_gbps=125.18 bench_host_gbps=62.23 bench_lookup_gbps=76.8 synth_cells=53930
     die_area_um2=49596 core_area_um2=47652 cell_area_um2=10325 wire_length_um=9.1249e+05 power_mw=100.41
     period_ns=0.83333 setup_slack_ns=0.017244 hold_slack_ns=0.013291 timed_endpoints=63670 exceptions=18
     excepted_endpoints=210 max_delays_ns=1.6
   SIGNOFF PASS norwood_pme: 31 passed; not applicable: frozen, antenna, levels

Its report marks the run as a release run and lists no check as not run.
No bar was named. The figures equal R16's and R15's; the 18 recorded figures
lie within the record check's 2% of ``runs/signoff.csv``. The run took 34
minutes.
