========================================
R4 Early sign-off on the placed design
========================================

``signoff run --early`` on R3's placement passed lock, placement, exceptions
and sdc, and failed constrained::

   fail crossings/func: mclk to cclk: no bound on the paths to
   u_regs.table_base_lo[21]$_SDFFE_PP0P_/SI ... mclk to hclk: no bound on the
   paths to u_fifo.storage[14][50]$_DFFE_PP_/SI

The false path on the lockup latches removed the bound that crossings need.
They now keep a 1 ns maximum delay with the hold check cut.
