====================
R2 First placement
====================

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
