========================
R7 Grid with M7 straps
========================

The grid with M7 straps under the M9 straps cleared V6.S.1-2-3 and M7.W.2 in
seven windows of the deck, and the SRAM cells now leave the merge as outlines.
The layout built from it closed the tree with +1.5 ps on mclk, but the first
global routes read -260.9 ps (302 endpoints), and the ECO's sizing on the
routed wires stopped at -16.6 ps::

   final |  0 |  141 |  0 |  0 |  0 | -0.0% | -16.649 | -255.4 | 28 | u_fifo.head[0]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Its whole sign-off was stopped after ten checks had passed, because the
setup miss was known. The straps take M7 tracks over the whole L and the
clock tree's estimate did not see the detours, so the repair moved to the
global routes (R8).
