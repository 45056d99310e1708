=====================================
R23 Layout of ECO 1 (release 1.2)
=====================================

R23 builds release 1.2 as a functional ECO on the final database of release
1.1: the patched RTL is synthesized by the release's script in the patched
copy, the patched netlist is compared with the release's register by
register, and the cones of the new and changed registers are copied into the
release's final layout (``make eco1-layout``, commits 54d9f67 to ce88abb).
It ran three times before the layout was kept.

Baseline
========

A clean build of release 1.1 at commit e3296e2 gave the same final DEF as the
build of R21. Its GDS differed from R21's only in the dates of the library and
structure records, so the GDS merge now writes no dates (commit ebc81cf), and
two merges of the same DEF gave equal files. The following checksums (SHA-256)
are the release 1.1 layout before the ECO, which the ECO reads, and the ECO
layout that R23 kept.

================================  ================================================================
File                              SHA-256
================================  ================================================================
``build/pnr/final.def``           ``e33124770f77b7a832dbfd66bd6ced94ae4c18a00992d7b497b8387845f5390e``
``build/pnr/final.gds``           ``2f243cf6e97a3221e5621f2233a340939dd96fb5a521135a8b043e4344773730``
``build/eco1/pnr/final.def``      ``ca3361ba60b730dc62138fc4f0f041b0084a6c76865afc4948921357debe3223``
``build/eco1/pnr/final.gds``      ``5fcd17996e55391b5038690ce341423714bdb166fdcec43b13dad0db9cbf260b``
================================  ================================================================

A fresh clone of commit 2e6fa36, built with ``make`` after the ECO, gave the
same four files: the release 1.1 layout did not move, and the ECO layout
repeats exactly at 4 threads. Pulled to commit 5e591fe, where the setup
repair's option moved to the hooks file, the clone ran the ECO stages again
and gave the same files once more.

Changed cones
=============

The comparison (``scripts/eco_cones.py``) marks compare points whose random
simulation differs and proves every other point equal with a SAT sweep. It
took 28.9 s and found 41 new and 37 changed registers, with no register
removed or renamed and no other changed point::

   eco_cones:   new      register u_engine.u_cache.l4_double_error[*]             4
   eco_cones:   new      register u_engine.u_cache.l4_single_error[*]             4
   eco_cones:   new      register u_regs.cache_check                              1
   eco_cones:   new      register u_regs.u_counters.double_count[*]              16
   eco_cones:   new      register u_regs.u_counters.single_count[*]              16
   eco_cones:   changed  register u_regs.clear_seen                               1  next by simulation
   eco_cones:   changed  register u_regs.u_axi.axi_bresp[*]                       2  next by simulation
   eco_cones:   changed  register u_regs.u_axi.axi_rdata[*]                      32  next by simulation
   eco_cones:   changed  register u_regs.u_axi.axi_rresp[*]                       2  next by simulation
   eco_cones: cones 1011 cells, 743 boundary nets

Synthesis of the patched RTL changed 141 unchanged registers' cells and the
Vt mix of the whole netlist (SLVT 1,682 to 3,417), so only the cones were
taken, and every other cell of the release stays.

First layout
============

The netlist stage added 1,011 gates and 41 scan flops and swept 482 cells of
the release's cones. The new cells were placed 1.5 um from their targets on
average (11.2 um at most) with every release cell locked, the new flops went
onto leaves of the mclk tree (at most 2.4 um away) and into the chains, which
went from 8 x 1806 to 7 x 1811 and 1 x 1812 flops. After the incremental
route, setup repair on the extracted wires missed at SS::

   setup SS cclk     worst     -26.7 ps  tns      -100.5 ps  failing      6
   setup SS mclk     worst     -24.2 ps  tns     -1043.6 ps  failing     92

The mclk paths ran from each new count's register through its saturating
adder to the same count (814 ps of cells), and the cclk paths from the
completion queue's write pointer through the new read multiplexer to
``axi_rdata``. The repair on extracted wires changes a few cells at a time
and stopped after five rounds of sizing (65 cells). A second trial with more
passes and a margin of 10 ps gave -35.0 ps.

Fix
===

A first setup repair now runs on placement estimates for the new nets, over
the release's extraction for the other nets, and the repair on the extracted
wires follows (commit ce88abb). A trial that estimated every net instead
added 1,269 buffers over release paths that the estimate made late, and was
not kept.

The first whole layout with this repair moved nine cells of the release by
one site (``signoff run --only frozen``: ``cells_moved=9``). Hold repair
makes room for its cells by moving neighbours, which ``dont_touch`` does not
prevent, so the release's cells are now locked during repair as well.

Result
======

The following table gives the flow's own figures of the kept layout, and the
sign-off's frozen comparison with the release's final DEF.

=====================================  ===============  ==================
Figure                                 First layout     Kept layout
=====================================  ===============  ==================
Setup SS, mclk / cclk                  -24.2 / -26.7    +8.0 / +84.2 ps
Hold FF, mclk / cclk                   +8.2 / +9.4      +8.2 / +9.3 ps
Cells added / removed / moved          n/a              1,310 / 482 / 0
Nets rerouted (sign-off's count)       n/a              3,536
Router violations after fill           0                0
=====================================  ===============  ==================

The project's checks on the kept layout passed: scan flush (8 chains, 3656
cycles without a wrong bit), Vt share (SLVT 4.62% of 67,104 cells), hold
cells (2,147 cells, 1.54% of 10,321.6 um2; 359 needed at no corner or mode)
and the clock report at every corner and mode.
