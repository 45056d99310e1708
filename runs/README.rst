==================
Norwood-PME runs
==================

.. sectnum::

Runs
====

Every run of the flow or of the sign-off that decided something is listed in
the following table. Timing figures are worst slack at SS in picoseconds
(setup) and the worst hold slack over SS and FF, as the stage's own timer gave
them unless the row names the sign-off. Area is standard-cell area without
fill and taps. A record of each run follows the table.

====  ===============================  ==========  ===========  ========  ===========  ==========  ==========  ==========  ===========
Run   What                             Commit      Stage        WNS       TNS          Hold        Overflow    DRC         Area (um2)
====  ===============================  ==========  ===========  ========  ===========  ==========  ==========  ==========  ===========
R1    First full synthesis, 32 slots   2e783db     synthesis    met       0            n/a         n/a         n/a         n/a
R2    First placement                  05eff05     placement    -13.5     -189.8       -9.0        n/a         n/a         9,180
R3    Second placement to GDS          ca3d9d7     final        +0.3      0            +12.8       0           0           19,213
R4    Early sign-off on R3's placement 8709127     placement    n/a       n/a          n/a         n/a         n/a         n/a
R5    First whole sign-off of R3       d973707     sign-off     see R5    see R5       -10.7       n/a         see R5      see R5
====  ===============================  ==========  ===========  ========  ===========  ==========  ==========  ==========  ===========

Records
=======

R1 First full synthesis
-----------------------

Synthesis at the slow corner with the three Vt flavours, registers kept by name,
gave 58,230 cells with ``MIGRATIONS`` at 32 and 53,824 with 16. Both exceed the
planned 47,000, and 16 is the nearer, so 16 was chosen. About 13,000 cells are
inverters behind flops whose only output is inverted, and the 512-bit port
stages weigh more than the plan assumed, so the planned size was corrected to
about 54,000 in the specification. The timer's estimate of the layout met the
833 ps clock with 1 ps to spare.

R2 First placement
------------------

Placement of the R1 netlist with 16 slots reached 51.98% utilization over the L.
The floorplan check failed on all 65 host pins.

::

   FAIL pin host_req_valid at (137.736 113.952) is not on the notch edges
   floorplan check: 65 failures

The pins had been moved two tracks inside the notch edges to clear the router's
shorts there, and the check still asked for pins flush with the edge. The check
now accepts pins within 0.2 um inside those edges. The placed timing (ideal
clocks) showed hclk at -10.0 ps and cclk paths starting at lockup latches and
ending on the SI pin of the next domain's first flop, timed as crossings
between unrelated clocks although scan_en holds SI unselected in the
functional mode. A second constraints file, read once the chains exist, was
added for them. The stage's own timing summary also read slack larger than the
period and was replaced by a per-corner report.

R3 Second placement to GDS
--------------------------

With the lockup paths constrained, placement gave mclk -4.4 ps at SS (2
endpoints) and every other clock positive. The flow then ran through the clock
trees, global and detailed routing, the ECO and the GDS merge in about ten
minutes at four threads.

==============  ===========  ===========  ===========  ===========
Stage           mclk setup   cclk setup   hclk setup   hold (SS/FF)
==============  ===========  ===========  ===========  ===========
placement       -4.4         +133.7       +238.6       -6.5
clock tree      +0.6         +159.2       +277.7       +5.0
global route    -120.4       +144.7       +162.9       -4.5
detailed route  -108.0       +170.2       +170.1       n/a
ECO             +0.3         +170.0       +170.1       +12.8
==============  ===========  ===========  ===========  ===========

Global route left no overflow (8,040 gcell edges over the adjusted capacity,
all with free tracks), and the router found no violation after fill. The tree
stage and the ECO inserted 3,645 hold buffers between them.

R4 Early sign-off on the placed design
--------------------------------------

``signoff run --early`` on R3's placement passed lock, placement, exceptions
and sdc, and failed constrained::

   fail crossings/func: mclk to cclk: no bound on the paths to
   u_regs.table_base_lo[21]$_SDFFE_PP0P_/SI ... mclk to hclk: no bound on the
   paths to u_fifo.storage[14][50]$_DFFE_PP_/SI

The false path on the lockup latches removed the bound that crossings need.
They now keep a 1 ns maximum delay with the hold check cut.

R5 First whole sign-off
-----------------------

The whole sign-off of R3 is recorded in its own section below once it ends.
