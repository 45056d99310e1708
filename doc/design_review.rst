=========================
Norwood-PME design review
=========================

.. sectnum::

The plan was reviewed before design work by working concrete cases through
it, and further cases were found later by reading the plan against the
statement of work. The protocol models then found three rules of the plan
that fail. All cases were accepted, and their fixes are part of the
specification.

Findings
========

Rows DR-01 to DR-12 are the faults found in the review, rows RC-1 to RC-5
the later cases, and rows MC-1 and MC-2 the models' findings. The models also
found RC-1. The following table gives each failing case, its severity, the
fix and what covers it. The last column names testbench runs, the protocol
models with their runs, the test case files of the model counterexamples,
sign-off checks and project scripts.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With a cold cache, reads to pages in nine table lines fill the miss
       queue and stall L3, so the first replay can never enter L0. Seventeen
       requests to a line under copy do the same to the hold queue.
     - high
     - L3 never stalls on a queue. L0 admits new work only while each queue has
       more free entries than the requests in L1 to L3 that could take one,
       and fills and replays enter first.
     - ``queues``, pipeline model
   * - DR-02
     - A commit frees a slot and a ``migrate`` takes it in the next cycle, so a
       write that matched the old page at L1 sets a bit of the new page.
     - high
     - Slot writes in L2 and L3 are forwarded, and a freed slot stays
       unallocatable until every operation that matched it has passed L3.
     - ``slots``, pipeline model
   * - DR-03
     - A write and a read to a line under copy arrive back to back. The read
       is compared against the hold queue before the write enters it, and
       overtakes it.
     - high
     - The hold and miss queue compares at L3 include the previous cycle's
       entries, and release is decided from the pointer in every cycle.
     - ``directed``, pipeline model
   * - DR-04
     - A miss fetches the table line of a page that commits meanwhile, and the
       fill installs the page's old frame.
     - high
     - Fetches keep their line address, commit and ``table_write`` mark them
       stale, and a stale fill installs nothing and fetches again.
     - ``stale``, message model
   * - DR-05
     - The memory figure counted copy and table transfers, so a pipeline that
       stalled every second cycle still reached 76.8 GB/s.
     - medium
     - A capacity run with hclk at 1.25 GHz measures lookups, and the limits
       bound that figure.
     - ``capacity``, ``workload``
   * - DR-06
     - An mclk reset alone clears the read pointer while the write pointer
       stays at 20, and the read side serves 20 old headers.
     - high
     - The FIFO resets as a unit from both resets, each carried into the other
       clock, and drops its headers.
     - ``reset_mclk``, ``reset_hclk``, ``reset_all``
   * - DR-07
     - Responses to reads accepted before an mclk reset arrive after it and
       are taken by the new owners of their tags.
     - high
     - The controllers reset with mclk, and a response that matches no
       outstanding read is dropped and counted.
     - ``reset_mclk``
   * - DR-08
     - With 1.0 ns allowed on a Gray pointer, a slow bit and a later fast bit
       arrive together, and the write side overwrites an unread header.
     - medium
     - Pointer buses are bounded at 0.6 ns in both directions and data words
       at 1.0 ns.
     - ``set_max_delay`` lines in ``constraints/func.sdc``, sign-off timing
   * - DR-09
     - Fills and commits write the single-port cache macros in cycles in which
       L1 reads all four ways.
     - high
     - A fill owns the L1 macro cycle, commit and ``table_write`` leave a
       bubble, and one lookup a cycle holds for hits only.
     - ``queues``, ``random``, pipeline model
   * - DR-10
     - The cache block draws 4.3 W/mm² outside the dense part of the grid,
       which gives 3.5 to 7% drop against the 3% limit.
     - high (estimate)
     - Strap pitches and the 33.9 µm feed pitch are derived from the cache
       block and applied over the whole L.
     - sign-off ``ir`` with the stated feed points
   * - DR-11
     - A macro clock offset of 35 ps at SS is 19 ps at FF, which leaves a
       register driving a macro pin 8 ps short of hold.
     - medium
     - The offset is set at FF (about 27 ps), flop spread is held to 30 ps and
       one delay cell is budgeted per directly driven macro input.
     - hold slack at FF, ``scripts/hold_cells.tcl`` and
       ``scripts/hold_cells.py``, ``scripts/clock_report.tcl``
   * - DR-12
     - In a 2 x 2 cache block without rotation, the west column's 278 pins
       face the east column's blocked back.
     - medium
     - Two mirrored pairs (MY and R0) whose pin edges face one channel between
       them, opening towards the pipeline.
     - ``scripts/check_floorplan.py``, global route overflow
   * - RC-1
     - Requests to line 63 are held when the pointer reaches 64 and the
       destination tier stops accepting. Commit frees the slot, a new
       ``migrate`` takes it, and the held requests follow the new pointer.
     - high
     - Commit starts only once no hold-queue entry, including one written
       in the previous cycle, names the slot.
     - ``slots``, message model (fault run ``messages_commit``), pipeline
       model (fault run ``pipeline_commit``),
       ``tests/cases/model_commit_with_held.txt``
   * - RC-2
     - A controller with a full response buffer stops taking requests. A
       second table response waits for the only fill buffer, which empties
       only through the stalled pipeline.
     - high
     - The fill buffer is reserved before a fetch is sent, so every response
       is taken and ``rsp_ready`` stays high.
     - ``stale``
   * - RC-3
     - hclk reset falls just before an mclk edge with equal nonzero pointers.
       Pointer bits clear on different edges, the FIFO looks non-empty, and L0
       takes an old header.
     - high
     - Reset assertion is synchronized into each receiving clock, both sides
       block first, and pointers clear only after both are blocked.
       ``host_req_ready`` closes as either reset asserts.
     - ``reset_hclk``, ``reset_all``, sign-off crossing check
   * - RC-4
     - A partial host write to an uncopied line goes to the destination and
       sets its bit, so the copier skips the line and the rest of it is lost.
     - high
     - The host port takes full 64-byte writes only, and partial writes become
       an ordered read and write upstream.
     - ``directed``, integration check
   * - RC-5
     - Random power-up contents leave cache words that decode as valid, and
       host pages that hit them go to random frames.
     - high
     - After each mclk reset the cache writes invalid entries into all 256
       sets while L0 is closed and ``host_req_ready`` is low.
     - ``reset_mclk``, ``random``
   * - MC-1
     - A cold page's misses fill the miss queue while its table answer is
       delayed. The fill is an internal operation that the L0 admission rule
       refuses, so no entry can replay and the block hangs.
     - high
     - Fill probes and writes enter L0 ahead of all other work, whatever the
       queue occupancy, because they need no queue entry.
     - ``queues``, pipeline model (``pipeline_drain``, fault run
       ``pipeline_fill_admit``), ``tests/cases/model_fill_admission.txt``
   * - MC-2
     - Misses of a page from before its ``migrate`` replay while its lines
       are being copied. Replays were not counted against the hold queue, so
       the last one reaches L3 with no free hold entry, and L3 cannot stall.
     - high
     - L0 admits a replay only while the hold queue has more free entries
       than the host requests and replays in L1 to L3.
     - pipeline model (``pipeline_safety``, fault run
       ``pipeline_replay_admit``),
       ``tests/cases/model_replay_hold_overflow.txt``
