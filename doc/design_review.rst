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
found RC-1. Rows CK-1 to CK-6 come from the review of the rewritten clock
structure, with figures from the Liberty tables and from the timer on the
final layout of run R8. Their fixes are in the specification's clock
structure and floorplan sections. Rows CG-1 to CG-6 come from the review of
the macro clock gates of release 1.1, on the RTL before any layout of it.
The probe bench, the four-state reset check and ``make clock-gates`` were
run on that RTL. In every run of the bench, each access, the first one
after each reset included, met exactly one macro clock edge in its own
cycle, and no idle cycle met one. No macro enable is decoded from a port or from a reset, and every read
data consumer takes the word only in the cycle after its access. In shift
mode the gates are held open by ``scan_en``, so the macros are clocked on
every ``scan_clk`` edge as they were before the change. The following table gives each failing case, its severity, the
fix and what covers it. The last column names testbench runs, the protocol
models with their runs, the test case files of the model counterexamples,
sign-off checks and project scripts. A patch in ``tests/cases`` named with a
testbench run removes the row's fix from the RTL, and the sign-off faults
check requires that run to fail with it.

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
     - ``queues`` (``tests/cases/fault_dr01_admission.patch``), pipeline
       model
   * - DR-02
     - A commit frees a slot and a ``migrate`` takes it in the next cycle, so a
       write that matched the old page at L1 sets a bit of the new page.
     - high
     - Slot writes in L2 and L3 are forwarded, and a freed slot stays
       unallocatable until every operation that matched it has passed L3.
     - ``slots``, pipeline model. No deliberate fault: the registered
       free-slot index lets a freed slot be taken first at L2 four cycles
       after the commit's L3, so removing the hold-off changes nothing that
       the ports show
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
     - ``stale`` (``tests/cases/fault_dr04_stale_fill.patch``), message
       model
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
     - ``reset_mclk`` (``tests/cases/fault_dr06_fifo_unit_reset.patch``),
       ``reset_hclk``, ``reset_all``
   * - DR-07
     - Responses to reads accepted before an mclk reset arrive after it and
       are taken by the new owners of their tags.
     - high
     - The controllers reset with mclk, and a response that matches no
       outstanding read is dropped and counted.
     - ``reset_mclk`` (``tests/cases/fault_dr07_unknown_response.patch``)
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
     - ``queues``, ``random`` (``tests/cases/fault_dr09_update_bubble.patch``),
       pipeline model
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
     - ``slots`` (``tests/cases/fault_rc1_commit_with_held.patch``), message
       model (fault run ``messages_commit``), pipeline model (fault run
       ``pipeline_commit``),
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
     - ``reset_all`` (``tests/cases/fault_rc3_fifo_clear_order.patch``),
       ``reset_hclk``, sign-off crossing check; with the sources of releases
       2.2 and 3.1 only ``reset_all`` fails with the fault (R42)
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
     - ``reset_mclk`` (``tests/cases/fault_rc5_cache_init.patch``),
       ``random``
   * - MC-1
     - A cold page's misses fill the miss queue while its table answer is
       delayed. The fill is an internal operation that the L0 admission rule
       refuses, so no entry can replay and the block hangs.
     - high
     - Fill probes and writes enter L0 ahead of all other work, whatever the
       queue occupancy, because they need no queue entry.
     - ``queues`` (``tests/cases/fault_mc1_fill_admission.patch``), pipeline
       model (``pipeline_drain``, fault run ``pipeline_fill_admit``),
       ``tests/cases/model_fill_admission.txt``
   * - MC-2
     - Misses of a page from before its ``migrate`` replay while its lines
       are being copied. Replays were not counted against the hold queue, so
       the last one reaches L3 with no free hold entry, and L3 cannot stall.
     - high
     - L0 admits a replay only while the hold queue has more free entries
       than the host requests and replays in L1 to L3. A replay that reaches
       L3 without a free hold entry goes back to wait in the miss queue.
     - ``queues`` (``tests/cases/fault_mc2_replay_admission.patch``, which
       removes both rules), pipeline model (``pipeline_safety``, fault run
       ``pipeline_replay_admit``),
       ``tests/cases/model_replay_hold_overflow.txt``
   * - CK-1
     - mclk and cclk pins now sit on different edges, about 227 µm apart, and
       share no clock path (reconvergence pessimism 0.0). The constraints
       assume no offset at the pins. At FF the worst mclk to cclk hold is
       +34.3 ps and cclk to mclk +45.4 ps, so cclk 35 ps late at its pin
       fails hold, and no limit on the offset is stated.
     - high
     - The rule at the pins (cclk rising edge within ±15 ps of mclk at every
       corner) is stated in the specification and the integration notes. The
       functional constraints add 15 ps to the setup and hold uncertainty of
       every mclk-cclk path, in both directions, so repair covers it.
     - sign-off slack/func at SS, TT and FF
   * - CK-2
     - The budget takes the clock pin straight to its mux (3 ps, no buffer),
       but sign-off requires a buffer on every digital port. The port buffer
       of the last layout (``BUFx12``) takes 19 to 21 ps at SS.
     - medium
     - Each clock port keeps its buffer beside the pin, budgeted at 24 ps at
       SS from the measured path.
     - sign-off electrical, ``scripts/clock_report.tcl``
   * - CK-3
     - A tier-port gate with 530 to 629 registers drives at least four
       subtree buffers and about 100 µm of wire (about 22 fF). ``ICGx1``
       takes about 106 ps (SLVT) or 160 ps (RVT, the netlist's cell) at SS
       there, against 40 ps budgeted. With one buffer beside the gate, the
       gated branch is one level deeper than the table. With CK-2, the SS
       insertion is about 311 ps functional and 338 ps in shift, not 250 and
       295.
     - medium
     - The budget table is the measured deepest path of a build to the plan,
       the gate and its subtree levels included (271 ps at SS), which leaves
       79 ps of the 350 ps functional limit and 46 ps in shift.
     - ``scripts/clock_report.tcl`` insertion at SS in both modes on the
       first layout built to the plan
   * - CK-4
     - The ``scan_clk`` branch has a repeater every 120 µm, yet its 135 µm
       run to the mclk mux is given none. With the repeater and CK-3 the
       shift insertion is about 366 ps, over 350 ps.
     - low
     - Each branch is split into equal runs, one per 120 µm rounded, so no
       run exceeds 180 µm. The 135 µm branch to the mclk mux is one run,
       measured at 55 ps at SS.
     - ``scripts/clock_report.tcl`` shift insertion and clock slew at SS
   * - CK-5
     - Macro clock pins of the last layout lead the flops by 22 to 68 ps at
       SS and 16 to 48 ps at FF, not one offset. At SS the mclk domain spans
       88.2 ps against the 79 ps claimed. ``u_way0`` at 15.7 ps at FF leaves
       a directly driven input 11 ps short of hold, or 26 ps from an early
       flop, which needs two delay cells. Macro pins are only reported,
       never checked.
     - medium
     - The tree stage places each macro group's buffer by tap and drive to a
       window (at least 27 ps ahead at FF, at most 50 ps at SS). The tree's
       levels are too far apart at FF for every group to land in it, so hold
       repair pads the shortfall, and the hold-cell report counts those cells
       under macro pins. The clock report lists the offsets and does not
       fail on them.
     - sign-off slack/func hold at FF, ``scripts/hold_cells.tcl`` (macro
       pins)
   * - CK-6
     - The pin table still puts 137 pins on the west edge and 19 on the
       notch's vertical edge, with south halves of 133.70 µm. With mclk at the
       south middle and hclk on the notch, the counts are 135 and 20 and the
       halves are 131.54 µm.
     - low
     - Table and text updated.
     - ``scripts/check_floorplan.py``
   * - CG-1
     - The tree stage disconnects every macro clock pin (``clk``, ``rclk``,
       ``wclk``) from its net before the trees are built and connects it to
       a buffer tapped from the mclk tree. In the synthesized netlist these
       nets are the gates' outputs (for example the page 0 low half macro's
       ``clk`` is on the ``GCLK`` net of its gate), so in the layout all 12
       gates would drive nothing and every macro would be clocked on every
       edge as in release 1.0. No saving would reach the power check. The
       bench cannot see this, and the equivalence check compares the placed
       netlist, which is taken before the tree stage.
     - high
     - Fixed. The tree stage takes the gate's ``CLK`` pin off the tree in
       place of the macro pin, hangs it on the window buffer, and times the
       window at the macro pin through the gate.
     - Routed netlist of R20 (each gated macro clock pin on its gate's
       ``GCLK`` net), sign-off power of R21
   * - CG-2
     - The probe bench's ``parity`` run fails on this RTL with six errors,
       the first ``parity: bit 35 of ...u_target.u_macro.u_word_probe was
       not flipped``, and then ``ERR_STATUS.desc_parity not set after 40
       reads``. The probe flips the bit at a falling edge of the macro's
       own clock pin and waits four mclk cycles. The descriptor gate is
       open in 2.5% of cycles, so no falling edge arrives. The same run
       passes on release 1.0 (commit 9ff67ba). The four-state simulator's
       ``parity`` run fails with the same six errors. ``make bench-probes``
       and ``make bench-4state`` are steps of ``make signoff``, so both
       steps fail.
     - high
     - Fixed. The bench is locked for this release, so the descriptor
       macros keep a free-running clock (3.15 mW each), as in release 1.0.
     - ``make bench-probes`` (12 of 12 runs pass, ``parity`` included),
       ``make bench-4state`` in R21
   * - CG-3
     - The gate adds a stage of about 20 to 40 ps (36.5 ps for ``ICGx1`` RVT
       at SS in the insertion budget) between the tap and each macro pin.
       It is a cell stage, so it grows more from FF to SS than the wire does,
       which widens the gap between the FF and SS offsets that the window
       must hold, while three of six groups already miss 27 ps at FF. If the
       tap is not moved earlier by the gate's delay, each picosecond short at
       FF becomes hold padding on up to about 1,600 macro inputs, and each
       picosecond later at SS comes off the macro read paths (setup slack
       +17.2 ps at SS). The gate's ``CLK`` pin leads its macro pin by the
       gate's delay, so an enable must settle up to about 87 ps ahead of the
       flop mean at SS, plus the gate's setup. The longest enable cone runs
       from the tier response registers through the copy tag compare to the
       page buffer gates.
     - medium
     - Measured. With the netlist's ``ICGx1`` in RVT the macro pins were 37
       to 151 ps behind the flops at SS (R19, E5). The tree stage gives the
       gates the SLVT ``ICGx3``, and on the release layout (R20) the pins are
       17.6 to 53.3 ps ahead of the flops at SS and 16.2 to 39.9 ps at FF.
       Sign-off's slack check, which includes clock gating setup, passes at
       every corner (R21).
     - Sign-off slack/func at SS, TT and FF in R21,
       ``scripts/clock_report.tcl``, ``scripts/hold_cells.tcl`` (macro pins)
   * - CG-4
     - A fault in a gate that leaves the function unchanged cannot be caught
       by a test at the ports. Mutant #21 (the copier gate's enable stuck at
       1) is one of them, and so are a stuck test enable and an enable that
       also opens on another signal. With the page buffer wrapper's enable
       tied to 1, all 11 bench runs still pass. An enable tied to ``we``
       stops reads, so with it on the cache ways the bench fails by itself
       (a host read sent to the wrong frame at mclk 393 of ``workload``).
     - medium
     - A checker bound into each gated memory wrapper requires exactly one
       edge on each of the 10 gated macro clock pins in every cycle in which
       its enable or ``scan_en`` was high, and none in any other cycle. It fails the
       enable tied to 1 in each of the 11 runs, on the four page buffer pins
       only (10,418 idle cycles with an edge in ``workload``). Sign-off's
       mutant count is unchanged, because sign-off runs only its own bench.
     - ``make clock-gates`` (PASS on the design, FAIL on both faulty copies)
   * - CG-5
     - The specification still says that only the tier ports' data registers
       sit behind clock gates, so that no reset depends on a gated clock.
       After ``mclk_rst_n`` the cache initialisation now writes through the
       four way gates (open while the initialisation runs). The macro clock
       section still hangs each macro pin on a tree buffer.
     - low
     - Fixed. The Resets, Scan and Macro clocks sections of the
       specification state the gates.
     - Reading. ``reset_mclk`` and ``reset_all`` with ``make clock-gates``
       show the initialisation writes clocked
   * - CG-6
     - The macro models set the read data unknown after a clocked cycle
       without an access. With the gates that cycle is no longer clocked, so
       the old word is held, and a consumer that used read data later than
       the cycle after its access would now pass both simulators. The
       consumers were read and none does.
     - low
     - None needed for the function. The four-state simulator no longer
       checks this rule.
     - Reading, ``make reset-sim`` (PASS)

Release 1.2 check-bit logging
=============================

The RTL patch of release 1.2 (``eco/eco1_rtl.patch``) adds ``ERR_STATUS``
bit 1, ``CACHE_ERRORS`` and the new ``ID``. It was reviewed on the patched
copy before any layout of it. Cases were worked through the RTL and run in
benches of the register unit and of the remap cache alone, and in the probe
bench with bits flipped in the cache way macros, each in both simulators with
the same results. The synthesized netlists of release 1.1 and of the patched copy were compared
register by register, and the two RTL versions were compared by next-state
function.

The function compare finds 37 registers of release 1.1 whose next state
changes: ``axi_rdata[31:0]`` (the 0x094 decode reaches every bit), ``axi_rresp``
and ``axi_bresp`` (0x094 now answers OKAY) and ``clear_seen``. The
``desc_parity`` register is unchanged, and so is every register of the
lookup pipeline, miss queue and cache. The patch adds 41 registers, all on
mclk: 8 per-way event flags in the cache, the two 16-bit counts and
``cache_check``.
The syndrome registers keep their next state, so nothing is added to the L2
paths. Their outputs now drive two loads instead of one, on the L3 side.

The following table gives each failing case, its severity, the fix and what
covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - On the patched copy ``ID`` reads 0x504D_0002 and a read of 0x094
       answers OKAY. The interface specification still gives 0x504D_0001
       and DECERR for that offset, and neither document has ``ERR_STATUS``
       bit 1, ``CACHE_ERRORS``, their reset rows, which reads count or a
       revision table. The probe bench's ``directed`` and ``reset_cclk``
       runs fail on exactly these reads, and the other 10 runs pass.
     - medium
     - Both registers go into the register and reset tables with the new
       ``ID``, with the counting rules of ECO-2 to ECO-4 and the revision
       table. The bench patch brings the reference model to them.
     - ``directed`` and ``reset_cclk`` of the sign-off bench and the probe
       bench with the bench patch: 12 of 12 runs pass in both simulators
   * - ECO-2
     - Events are counted for every read of a set, once for each failing
       way. With one bit flipped in way 0 of set 0x05 (page 0x205), one host
       hit of page 0x305 in way 1 adds 1 to the single-bit count, and 64 hits
       add 64. One host read of page 0x205 adds 2 and one miss (its lookup
       and the fill probe). The fill rewrites way 0, so the replay adds
       nothing. A ``table_write`` and a ``commit`` in the set add one each.
       A read of a third page of the set with failing words in two ways adds
       3 single-bit and 2 multi-bit events (lookup, probe and replay). One
       failing word in a set that hits in every mclk cycle saturates its
       field after 65,535 reads, or 54.6 µs. The count therefore measures
       reads of failing words, not failing words, and commits count too.
     - medium
     - None in the RTL of this ECO, because a count per word needs a record
       of the words already counted. The specification states that host
       lookups, replays, fill probes, ``table_write`` and ``commit`` each
       count every failing way they read, and that ``cache_check`` shows
       presence while the count is a rate of failing reads.
     - the probe bench's ``parity`` run, which flips single, double,
       check-bit and three-bit errors into a way's word, reads two bad ways in
       one read and checks both counts against the model in both simulators
   * - ECO-3
     - A write that replaces a failing way in the read's L2 cycle hides the
       event, because the syndrome is masked by the L2 bypass. The same write
       in the read's L3 cycle is counted, although ``l3_bad`` is masked and
       the read uses the written entry. In set 5 with single-bit errors in
       ways 1 and 3, the L2 case adds 1 single-bit event and the L3 case
       adds 2. Fills write into the failing way, since it is the lowest empty
       one, so both cases occur in traffic.
     - low
     - Mask the L4 event flags with the L3 bypass of their way, so that a
       word replaced before the read uses it never counts. This adds one
       gate a flag after L3 and nothing to L2 or to the L3 outputs.
       Otherwise the specification states both cases.
     - the specification and the interface specification state both cases;
       the ``parity`` run covers the word replaced in the read's L2 cycle.
       The L3 case has no directed test
   * - ECO-4
     - After ``cclk_rst_n`` is released the AXI ready signals are high, but
       both ``ERR_STATUS`` bits are held clear by the mclk copy of the reset
       for two more mclk cycles. A cache event and a parity error in either
       cycle are counted in ``CACHE_ERRORS`` (0x4005_FFFF becomes
       0x4006_FFFF) and leave ``ERR_STATUS`` at 0. From the third cycle they
       set both bits. ``desc_parity`` behaves the same in release 1.1.
     - low
     - The reset table of the interface specification states the two
       cycles. Clearing both bits from the cclk reset itself, a synchronous
       path between related clocks, would close the window but adds
       ``desc_parity`` to the changed registers.
     - the interface specification states the two cycles. No bench run
       makes an event in them
   * - ECO-5
     - Resynthesis of the patched copy with the release's script keeps the
       name of every register of release 1.1, but gives 141 unchanged
       registers another cell (78 in the lookup pipeline, 15 in the cache,
       12 in the miss queue, 13 in the hold queue). Of the 53,421 instance
       names found in both netlists, 27,666 name another cell, the SLVT cells rise
       from 1,682 to 3,417, and the L3 path from the syndrome registers grows
       from 618 to 647 ps before placement at SS. A compare by name or by
       cell calls these changed, and a copy beyond the cones changes
       unchanged logic.
     - medium
     - The ECO stage finds changed registers by next-state function and
       takes the cones from the D pins of the 37 changed and 41 new
       registers back to register outputs and ports, keeping the release's
       cells everywhere else. In the synthesized netlists these cones hold
       815 cells of release 1.1 (317 shared with unchanged registers) and
       1,011 of the patched copy (337 shared), which gives about 498 cells
       removed and 674 added before buffering, the basis of the
       ``cells_added`` and ``cells_removed`` targets.
     - the cone comparison of the ECO stage (R23) found these 37 changed and
       41 new registers, with every other compare point proved equal; the
       sign-off's ``equiv`` and ``frozen`` checks on the ECO layout (R25)

The following cases showed no fault. Each field reads 0 after ``mclk_rst_n``
alone, and an event in the first mclk cycle after it is counted and sets the
bit. After ``cclk_rst_n`` alone both counts are kept and the bit reads 0.
Neither register takes ``hclk_rst_n``. The four-state reset check and the
probe bench's ``reset_mclk``, ``reset_hclk`` and ``reset_all`` runs pass on
the patched copy, and ``reset_cclk`` fails only on the ``ID`` read of
ECO-1. An event in the first or
second mclk cycle of the clearing write, or in the cycle after it, leaves the
bit set. A write of 1 to bit 0 alone or bit 1 alone clears only that bit, a
write without byte lane 0 clears nothing, and a write to 0x094 answers OKAY
and changes nothing. A count of 0xFFFE plus 4 events gives 0xFFFF, and the
other field goes on counting. Reads with two and with four failing ways count
each way. A read of ``CACHE_ERRORS`` while both fields count in every mclk
cycle returns fields from one mclk edge, and the path is timed as one mclk
period, so a count cannot be torn. A triple error whose syndrome has weight 3
is counted as a single-bit event, as the code decodes it.

The new paths were timed on the synthesized netlist at SS before placement.
The syndrome registers reach the event flags in 396 ps, the flags reach the
counts in 635 ps (145 ps of slack, from the cache region to the registers on
the west edge, against 667 ps for the existing ``HOST_REQS`` path), the
counts reach ``axi_rdata`` with 420 ps of slack on the mclk to cclk path, and
the AXI write registers reach ``cache_check`` with 423 ps of slack on the
cclk to mclk path. Hold on these paths has at least 70 ps of slack. The clock tree loads, the lockup latches needed where
the 41 flops join chains of another domain, and hold after the ECO's placement
were not checked, because no layout of the patch exists yet.

Release 2.0 retiming at 1.3 GHz
===============================

Release 2.0 retimes seven places of the RTL for the 5200 grade (mclk
769.23 ps, cclk 1538.46 ps, hclk 1000 ps). The copier's start and commit
requests come from registered flags, the command queue's head is picked by
the previous pop, the tier queue reads through a one-hot pointer with a copy
for each 64-bit output lane, the copier's page buffer lanes each take their
own copy of the source's tier bit, the nonzero-syndrome flag is registered at
L2, the late route decision steers only the narrow fields of the L4
registers, and the L3 bypass tag compare of the cache write entry is taken a
cycle early. The functional constraints take the mclk period from the grade.

Each changed register was worked against the expression that it replaces,
cycle by cycle, from the reset value and through every state transition.
Both versions of the command queue and of the tier port were also compared
in a formal miter outside the repository, with each reset free after the
first and outputs compared wherever the ports show them. The command queue
proof is unbounded and passes, and the miter fails at step 5 when the head
select is removed from a copy. The tier port miter passes as a bounded check
through step 9 after the first reset, and fails at step 4 when the free count
ignores the pop. The clock crossings were worked from the
sign-off timing reports of the first 1.3 GHz layout, which was built from
the RTL before these retimings. The following table gives each failing
case, its severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The Throughput section runs ``capacity`` with hclk at 1.25 GHz and
       the other clocks as specified. At mclk 769.23 ps an 800 ps hclk
       offers at most 769.23 / 800 = 0.962 headers a mclk cycle, so
       ``lookup_gbps`` can reach only 73.8 against the 76.8 that the 5200
       limits require. The 5200 bench runs ``capacity`` at hclk 710.06 ps
       (12/13 of the mclk period), which no document states. The clock
       tables of the specification and the interface specification give
       only 833.33 ps and 1666.67 ps, the Gray pointer bound is derived from
       833 ps, and the Minimum length table gives its times and the
       20 ns as 12 cclk periods at 1.2 GHz only.
     - medium
     - The specification and the interface specification give both grades:
       mclk 769.23 ps and cclk 1538.46 ps, ``capacity`` with hclk at
       710.06 ps, the Gray bound against 769.23 - 80 - 25 = 664 ps, and the
       sequences at 12.4 ns (FIFO) and 4.6 ns (``cclk_rst_n``), with 20 ns
       as 13 cclk periods.
     - ``capacity`` of the 5200 bench gives 76.80. The documents need a
       reading against ``design_5200.json``
   * - GR-2
     - The Resets section counts a signal carried into another clock at
       three edges, but the constraints bound the status levels of the FIFO
       at 1000 ps, longer than the mclk period at both grades. A
       ``write_block`` change launched at an hclk edge at 0 ps and arriving at
       1000 ps meets mclk edges at 100, 869, 1638 and 2408 ps. The first
       stage takes it at the third edge and the second stage at the fourth.
       With one more mclk edge and the 1.0 ns bound on the reset pin, the
       longest ``mclk_rst_n`` sequence is at most 8 x 0.769 + 7 x 1.0 + 1.0
       = 14.2 ns, still inside the 20 ns minimum.
     - low
     - None needed for the function. The Resets section states four mclk
       edges for a status level, or the status paths are bounded at 0.6 ns
       like the pointers, which the first 1.3 GHz layout meets (status
       arrivals at most 212 ps at SS).
     - ``reset_mclk``, ``reset_hclk`` and ``reset_all`` of the 5200 bench at
       20 ns. No run delays a status level to its bound, which needs a
       gate-level run with delays

The following cases showed no fault.

The mclk-cclk paths keep the pin offset rule at 769.23 ps. On the first
1.3 GHz layout the worst hold at FF is +25.9 ps from mclk to cclk
(``mclk_queue_reset`` to the completion queue's read pointer) and +5.4 ps
from cclk to mclk (``table_base_lo[27]`` to ``table_base[27]``), each with
23 ps of hold uncertainty, of which 15 ps is the offset. A hold check between
these clocks is made at a common edge, so the faster period changes only
setup. The worst setup at SS is +5.7 ps from cclk to mclk (the completion
queue's read pointer through the completion room and the command pop into
the command queue's head) with 40 ps of uncertainty, and +113.9 ps from mclk
to cclk with 65 ps. The mean clock arrivals at FF are 167.9 ps for mclk and
165.0 ps for cclk.

At the faster clocks the FIFO sequences of ``mclk_rst_n`` and
``hclk_rst_n`` take 7 x 0.769 + 7 x 1.0 = 12.4 ns and ``cclk_rst_n`` takes
4 x 0.769 + 1.538 = 4.6 ns, so 20 ns covers each with 7.6 ns to spare and
holds for any hclk period up to 2.09 ns. In the request FIFO the read
pointer changes at most once in 769.23 ps and the write pointer once in
1000 ps, so the 600 ps bound stays under 769.23 - 80 - 25 = 664 ps. A header
word is written on the hclk edge of its pointer, and the head loads at the
second mclk edge after the pointer's first stage, at least 1538 ps later,
against the 1000 ps bound. On the layout the pointers meet their bound by at
least 403 ps, the words by 624 ps and the status levels by 788 ps at SS. At
hclk 1000 ps the read side is the faster one, so the FIFO fills only behind
a stalled L0. In the ``capacity`` run at hclk 710.06 ps the round trip from a
pop to the refilled entry at the head is 5 hclk and 3 mclk edges, 5.9 ns or
7.7 mclk cycles, under the 16 entries, and the run measures 76.80 GB/s.

No change adds a cycle or a stall. Each new flag is loaded with the next
state of the expression that it replaces and has the reset value of that
expression: ``idle`` 1 for ``CONTEXT_IDLE``, ``copy_complete`` 0,
``waiting_any`` 0 with both waiting pointers at 0, the one-hot pointer and
every lane copy at bit 0 for index 0, and ``bad_q`` 0 with the syndrome
registers at 0. A draining context holds its pointer at 0, so only a copying
context can complete. The registers without a reset are read only behind a
reset valid. ``took`` follows the pop by one cycle, so the head matches from
the first cycle in which ``cmd_valid`` can be set after ``clear``. The lane
tier bits load with the source, the table-write fields of the near L4
register are read only with ``near_pipe_valid``, because the tier queue
writes its storage only then and a table write always goes near, and the
early tag compare uses the same entry and the L2 tag that the L3 tag
register held. The free counts of the tier queue equal those from the
summed count in every cycle, so tier room is unchanged. All 11 runs of
both benches pass, with the RTL's own checks of the flags, the lane tier
bits and the lane pointers in every cycle, through each reset alone, in
mid-traffic and at the first cycle after it. Every hit without contention
rose 10 or 11 mclk edges after its handshake, within the bound of 11, which
is five edges to the FIFO head and six from it. The probe bench's check from
the FIFO head itself was not run. The command queue miter proves the head and its
valid equal in every cycle in which the head is shown.

The retiming adds about 490 flops and removes about 400, all on mclk: the
two command queue head candidates (220) and ``took``, the lane pointer copies
(128) and one-hot pointers (16), the lane tier bits (16), the flags of the
copier and the cache (13), and the near table-write fields (94). None is a
synchronizer stage, so all of them join the chains at the scan swap, and each
is either reset or loaded before it is read, so a shift followed by
``mclk_rst_n`` leaves no state that the ports see. On the first 1.3 GHz layout
the shift mode has hold slack of +10.8, +9.5 and +4.1 ps at SS, TT and FF and
+765 ps of setup at SS.

Not checked: that layout has none of the retimed registers, so no timing,
clock tree load, chain, lockup latch or shift hold exists for them, and the
placement figures in the change descriptions (93 ps and 111 ps short) are
the only timing evidence for the retimings, while the routed layout without
them passes setup at SS by 5.7 ps. The copier, lookup and remap cache changes
were worked by reading and covered by both benches, not by a proof. The
tier port miter was run as a bounded check only, because the unbounded proof
did not end in 25 minutes, and nine cycles do not take the read pointer
round the eight entries.

The mutation check at 1.2 GHz catches 26 of 30 mutants (3 more proved
equivalent) and 19 of 20 control mutants, with line coverage 98.53% and
branch coverage 98.19%. Survivors 19, 25, 28 and 103 are those of release 1.2
(103 is control mutant 101 of the earlier numbering). Survivor 11 is new:
``head_current[109]`` of the command queue stuck at 0. That bit is bit 1 of
the opcode. Only opcodes 1 and 2 can be pushed, and the pipeline decodes
only ``op == OPCODE_MIGRATE``, so a ``table_write`` read as opcode 0 still
becomes a table operation and no port can show the mutant.

Release 2.1 clearable CACHE_ERRORS
==================================

Release 2.1 makes ``CACHE_ERRORS`` clearable by a write with ``wstrb[0]``
set and reads 0x504D_0003 from ``ID``, as a metal-only change on the spare
cells of release 2.0. The review was worked on the layout with 18 spare
cells, before the fix of ECO2-3, which added two buffers (20 cells) and
changed the carriers of the reset that the forcing gates read. The review covered the RTL patch, the interface
specification (Registers, Cache check events, Clearing ``CACHE_ERRORS``),
the specification (Spare cells, Release 2.1 change record, Known
limitations, Releases), the spare mapping and the routed layout in which the
spare flop is clocked by mclk leaf net 32. The cases were worked on the
layout with the router's timer at SS and FF, with the parasitics of each
corner and the functional constraints at mclk 769.23 ps and 833.33 ps, and
compared with the layout of release 2.0, timed the same way. The RTL of
the register unit and the routed netlist of the whole block were run in the
simulator in four states with the rows of the clearing table, the netlist
with the cache event flags forced. The probe bench with the bench patch of
release 2.1 was run in the four-state simulator, and the routed netlists of
releases 2.0 and 2.1 were compared register by register with the cone
compare of the ECO stage. The following table gives each failing case, its
severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO2-1
     - The bench patch of release 2.1 still models the first mapping, which
       cleared in the write's first mclk cycle and kept its events. Its
       reference model adds the events of the clearing cycle to the cleared
       count, and its clearing cases expect the flags from the write's first
       cycle on. The RTL and the routed netlist lose the events of cycles 1
       and 2, as the interface specification states. With one single-bit and
       one multi-bit event in cycle 1, the bench expects 0x0001_0002 and reads
       0x0000_0000. A read taken at the write's edge returns 0x0006_000C (the
       value of cycle 2) where the bench expects 0x0001_0002. The ``parity``
       run fails with 24 errors at 1.2 GHz and 22 at 1.3 GHz, at every case
       with an event in cycle 1 or 2 and at every later read that the model
       checks. No case places an event in cycle 3, the first one counted.
     - high
     - The reference model applies the clear at the end of cycle 2 and drops
       the flags of cycles 1 and 2. The clearing cases expect the flags from
       cycle 3 on, a read at the write's edge expects the value of cycle 2,
       and a case with an event in cycle 3 is added.
     - the ``parity`` run of the probe bench with the corrected bench patch,
       at both grades and in both simulators (R37)
   * - ECO2-2
     - The faults check has no case for the clear. The deliberate bug kept
       for it in the test cases is written against the unregistered clear of
       the first mapping (``errors_clear`` decoded with ``clear_seen``), its
       hunk does not apply to the release 2.1 sources, and no sign-off
       configuration of release 2.1 names it.
     - medium
     - Rewrite the case against the registered clear, for example with the
       ``!errors_clear`` term removed, which clears at the end of cycles 2
       and 3 and loses the event of cycle 3. List it in both sign-off
       configurations of release 2.1 with the ``parity`` run, which then
       needs the cycle 3 case of ECO2-1.
     - the deliberate fault ``eco2_clear_register`` of both sign-off
       configurations of release 2.1, which removes the ``!errors_clear``
       term and must fail the ``parity`` run (R37)
   * - ECO2-3
     - The x1 spares load the mclk reset tree and drive the clear near the
       Liberty slew limit. The forcing gates take the reset from
       ``net8167``, an ``INVx1`` of the reset tree, and their joined inputs
       raise its load from 5 pins and 8.7 fF to 16 pins and 25.9 fF. Its slew
       at SS rises from 104 ps to 278 ps, and the worst setup through it falls
       from 169.7 ps (release 2.0) to 42.2 ps at 769.23 ps
       (``commits[26]``) and 106.3 ps at 833.33 ps. Paths through
       ``net8136`` fall from 221.1 ps to 69.9 ps (``dropped_rsp[6]``). The
       clear's ``INVx1`` drives 15 input pins (18.6 fF), with a slew of
       286 ps at SS against the 320 ps limit and a cell delay of 160.7 ps,
       twice the 77 ps that the reach allows a change, while no new wire
       takes more than 11.7 ps. The reach of the specification (Spare cells,
       Reach and pitch) bounds only the wire, and assumes the 46 fF limit
       of ``NAND2x1``, where ``AOI21x1`` has 23.04 fF. Every path still meets
       timing.
     - medium
     - Proposed: feed the reset pins from a spare buffer, split the clear,
       and hold the second input of each complex gate high instead of
       joining it. Taken: the clear drives a ``BUFx2`` in each of groups 052
       and 053, which drive their group's forcing gates, and the mapping
       script takes each gate's reset from the carrier that costs the least
       wire, load against its drive and depth in the buffer tree, so the
       gates share ``net8142``, ``net8167`` and ``net8145``. Joined inputs
       stay, since holding an input high costs a spare inverter each. After
       the fix the worst setup through the reset tree is 63.8 ps, through
       ``net8167``, at SS at 769.23 ps (127.9 ps at 833.33 ps), and the
       clear's inverter drives two pins (specification, Release 2.1 change
       record).
     - the router's timer on the routed layout at both grades (R37), and
       sign-off's slack and electrical checks of both configurations (R37).
       The reach rule of the specification still bounds only the wire
   * - ECO2-4
     - The spare flop has no reset, and its input is known only once the
       AXI slave is reset. In the four-state simulation of the routed
       netlist with every reset asserted at power-up, its ``QN`` is known
       at the second mclk edge of the reset and no count becomes unknown.
       With ``mclk_rst_n`` alone at power-up and the cclk side never reset,
       ``QN`` stays unknown and the first event makes ``single_count[0]``
       unknown. In release 2.0 the same sequence leaves the counts known.
       The RTL simulation does not show it, since an unknown condition takes
       the else branch.
     - low
     - Accepted. The integration notes (Resets, rule 3) require all three
       resets at power-up and state the outcome otherwise. The four-state
       reset check still runs on the RTL alone.
     - the review's four-state simulation of the routed netlist (both
       sequences). No project check covers the case, since the four-state
       reset check runs on the RTL
   * - ECO2-5
     - The interface specification (Cache check events) still says that a
       clearing write loses to the events of a read whose L3 cycle directly
       precedes the write's first mclk cycle. That holds for ``ERR_STATUS``,
       but for ``CACHE_ERRORS`` those events are registered in cycle 1 and
       lost. The Known limitations section does not state that a clear loses
       the events of its two mclk cycles (up to 8 a field), so a read
       followed by a clear misses them. The clearing table's row for a read
       one cclk cycle after the write gives the events after the write, but
       only those of cycle 3 are returned: with events in cycles 3 and 4 the
       read returns 0x0000_0001 and the next read 0x0000_0003.
     - low
     - Fixed in the documents: the sentence names ``ERR_STATUS``, Known
       limitations states the lost events, and the table row names cycle 3.
     - the simulations of the register unit's RTL (rows of the clearing
       table) and of the routed netlist (cycles 0 to 4)
   * - ECO2-6
     - The change record is not matched by the other documents. It says
       that the clock and scan sections of the integration notes state that
       the spare flop is off the chains, but they do not, and both the
       integration notes and the specification (Spare cells) still say that
       no spare is on a clock tree. It counts fourteen nets longer than
       25.7 µm, where its own table and the layout give sixteen. It cites
       runs R36 and R37, which the run records do not hold.
     - low
     - Fixed in the documents: the integration notes (Spare cells, Release
       2.1) give the flop's clock and scan, both Spare cells sections name
       the used flop, the change record counts its long nets on the final
       layout (17), and runs R36 and R37 have records.
     - the documents as committed with R37
   * - ECO2-7
     - Scan neither controls nor observes the spare flop, the five decode
       gates before it or the nine forcing gates after it, so their stuck-at
       faults are not tested at manufacture. In shift mode the flop is
       clocked through the mclk tree and takes the shifted AXI registers,
       which does no harm, because the count registers then take their scan
       input.
     - low
     - None in metal, since the change has no scan flop to spare. The
       integration notes (Spare cells, Release 2.1) name the untested cells,
       and a functional test of the clear at the chip level covers them.
     - not covered: a weakness of release 2.1, listed in the README

The bench for release 2.1, written from the specification by an engineer
who wrote neither the RTL nor the review above, found one more case, given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO2-8
     - The access rules say that a read and a write accepted at one edge
       return the value before the write. A read of ``CACHE_ERRORS`` taken
       at the edge of a clearing write returns the value held in the write's
       second mclk cycle, which holds the events registered in its first
       (0x0004_0008 against 0x0003_0006 held before the write, at mclk
       7889). By the RTL, a read of ``ERR_STATUS`` at the edge of its
       clearing write returns the cleared bit in the same way, which was not
       measured.
     - low
     - The access rule names the two registers and points to the clearing
       table, whose row gives the outcome.
     - the ``parity`` run of the probe bench, read at the write's edge, in
       both simulators at both grades (R37). The ``ERR_STATUS`` case is not
       covered

The following cases showed no fault.

The decode from the AXI slave's cclk registers to the spare flop has
224.4 ps of setup slack at SS at 769.23 ps and 288.5 ps at 833.33 ps (from
``w_held``, with 40 ps of uncertainty between the clocks), and 36.8 ps of
hold slack at FF at both grades (from ``write_addr[11]``, with 23 ps of
uncertainty). The flop reaches all 32 count registers through the forcing
gates with 192.5 ps to 457.5 ps of setup slack at SS at 769.23 ps (256.6 ps
at 833.33 ps for the worst, ``single_count[3]``) and at least 68.0 ps of
hold slack at FF (``double_count[8]``). Into the counts from any start the
worst setup at SS is 118.5 ps and 182.6 ps, and the worst hold at FF
41.7 ps. The ``ID`` read through the AND5's input B has 187.7 ps and
251.8 ps of setup slack and 128.8 ps of hold slack. In shift mode at FF the
decode has 31.7 ps and the clear 68.0 ps of hold slack. The flop adds a 50th
load to mclk leaf net 32, whose wire grows from 56.7 µm to 63.2 µm. The
slew at its pins rises from 37.7 ps to 42.4 ps at SS, the mean arrival of
its 49 other sinks from 281.1 ps to 283.1 ps, and the hold slack into them
at FF falls from 13.9 ps to 11.6 ps. The mean insertion and skew of each
clock are unchanged to 0.1 ps.

No new net breaks a Liberty limit, and the constraints set no slew or
capacitance limit of their own. The new nets carry 0.7 fF to 18.6 fF, the
forcing gates' outputs at most 9.4 fF against 23.04 fF for ``AOI21x1`` and
46.08 fF for the others, and their slews are 100.7 ps to 188.2 ps at SS.
Sixteen changed nets are longer than 25.7 µm. The eight outputs of the
forcing gates are 25.9 µm to 31.6 µm long, with 123.3 ps to 172.2 ps of
setup slack at SS at 769.23 ps. ``eco2_term_b_id`` is 44.3 µm long with
187.7 ps, the AND5's input B 27.6 µm with 187.7 ps, the read address decode
44.8 µm with 895.1 ps, mclk leaf net 32 63.2 µm, and the reset tree nets
``net11043``, ``net11300``, ``net8136`` and ``net8167`` 43.6, 28.2, 30.8 and
40.3 µm with 168.2, 102.3, 69.9 and 42.2 ps. The largest wire delay is
11.7 ps, on ``net8167``.

The RTL of the register unit and the routed netlist give every row of the
clearing table. Events in cycles 0, 1 and 2 are cleared and one in cycle 3
is counted, both fields at 0xFFFF are cleared, a write without ``wstrb[0]``
changes nothing, and a read taken at the write's edge returns the value of
cycle 2. A clearing write with ``mclk_rst_n`` asserted in its first mclk
cycle, with ``cclk_rst_n`` in its second, and with both together leaves
both fields at 0 and nothing unknown. Writes are at least two cclk cycles
apart, because ``write_valid`` needs ``axi_bvalid`` low, and in the netlist
run each of the 11 clears held the flop for exactly one mclk cycle. The
bench's cases of ``cclk_rst_n`` in the write's first mclk cycle and before
its data, of ``mclk_rst_n`` in the write, and of four clears under host
traffic and migrations pass. The cone compare of the routed netlists of
releases 2.0 and 2.1 finds 34 changed registers, the spare flop,
``axi_rdata[0]`` and the 32 counts, and proves every other register
unchanged. Each of the 35 moved loads reaches one count register and no
other register, and every count register is reached. Every net that gives
up loads keeps at least 8, so the change leaves no cell without a load.

Not checked: sign-off was not run on the release 2.1 layout. A full
equivalence check of the routed netlist against the release 2.1 RTL did not
end within its 900 s budget, so the function rests on the cone compare and
the simulations above. The TT corner, crosstalk and the sign-off extraction
were not timed, and the netlist was simulated without delays.

Derivative with 64 in-flight migrations
=======================================

The plan's section on the derivative ``norwood_pme_m64`` was reviewed before
its RTL by working cases through it, with the base part's RTL read for widths
and names. The following table gives each failing case, its severity, the fix
and what covers it. The checksum comparison of DV-1 runs in CI and in
``make base-unchanged``. The covers of DV-2 to DV-4 are the derivative's
bench at 64 slots, its floorplan check and early timing report, and its
die-area goal, which the derivative's work must provide.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DV-1
     - Choosing the descriptor macros by a generate puts the base part's
       ``u_source`` and ``u_target`` into a generate block, which is a naming
       scope of its own, so at 16 slots the macro path becomes
       ``u_inflight/<block>.u_source/u_macro``. The
       rebuilt release 2.0 netlist and DEF then differ in instance and
       register names, and the metal-only change of release 2.1 runs on a
       database other than the one that was signed off.
     - high
     - The base part's instances and signals stay at module scope. The
       descriptors are banked over four ``fakeram_32x46`` by slot bit 5, and
       the upper bank sits in ``gen_upper_bank``, which is empty up to 32
       slots (272 against 315 µm² for four ``fakeram7_64x25``). The locked
       power table keeps the base part's macros.
     - the checksum comparison of the base part: release 2.0's netlist,
       placed and final DEF and GDS and release 2.1's netlist and layout
       against their sign-off runs R32 and R37 (``make base-unchanged``, and
       the netlists and placed DEF in CI)
   * - DV-2
     - The RTL holds release 2.0 (``ID`` 0x504D_0002, ``CACHE_ERRORS``
       read-only), so a derivative built from it alone reads 0x504D_0002 and
       ignores a clearing write, against the plan's one driver for both
       parts.
     - high
     - The derivative is built from release 2.1's sources, the RTL with the
       release 2.1 patch applied to a copy, with ``MIGRATIONS`` at 64
       (``make m64-src``).
     - the derivative's bench, which reads ``ID`` in the first access after
       reset and runs release 2.1's clearing cases at 64 slots, and two
       deliberate faults in the derivative's sign-off: its sources built
       from release 2.0 (caught by the bench) and a clearing write ignored
       (caught by the probe bench's parity run)
   * - DV-3
     - 2,752 slot flops as scan flops (1,003 µm²), 2,176 compare gates
       (285 µm²) and 2,176 hold multiplexers (285 µm²) fill 98% of the
       plan's first CAM region of 40 x 40 µm before inverters, AND trees,
       incrementers and read multiplexers. The table is about 15,000 cells
       and 2,600 µm², which needs about 5,000 µm² at 52%.
     - medium
     - The CAM region is sized at about 5,000 µm² (70 x 70 µm) at the inner
       corner, and the path estimate carries 90 ps of fanout buffering and
       70 ps of wire (about 420 of 760 ps). The frozen netlist's table has
       15,817 cells and 3,599 registers and takes 4,863.9 µm² at 52%
       (specification, In-flight table). The region is 5,001.1 µm² in three
       boxes from the inner corner.
     - the floorplan check, which reports the region's density after global
       placement, and the early timing report, which lists the ``cam_hpn``
       paths. In R38's P9, the placement of the second full pass (R40), the
       check reads 56.0% with 3,145 of the table's 3,599 flops inside, and
       the placement's own report gives the worst of these paths +64.6 ps at
       SS
   * - DV-4
     - Without a die-area goal, sign-off passes a derivative whose box grew
       after its freeze, as the base part's utilization moved from 52.0% to
       53.9% after its own.
     - medium
     - The derivative's outline joins its locked limits as a goal on the die
       area at its RTL freeze (near 56,300 µm² on the plan's figures). The
       frozen netlist gives a die of 291.492 x 195.48 µm, 56,980.9 µm², and
       the goal is at most 56,981 µm².
       Closed: the derivative's locked limits carry the frozen outline as a
       die-area goal of at most 57,000 µm², and the project's own goal and
       its pending row were removed.
     - the die-area goal of the locked limits of ``norwood_pme_m64``; the
       project's earlier goal of 56,981 µm² was passed by R39 and R40

RTL of the derivative
---------------------

The RTL change of the derivative (the descriptor banks and the CAM's page
register copies and one-hot context match in the in-flight table) was
reviewed against the specification and the plan, at 64 slots and at 16,
separately from its design. The cases were worked through the RTL and
run in a bench of the in-flight table alone in a four-state simulator, at 16,
32, 40, 48 and 64 slots, with lookups at slots 0, 31, 32 and 63 (as far as
each count has them), the copy context on the last slot, and a bit flipped in
a word of each bank. That bench was seen to fail on three faulty copies of
the table: the bank select registered one cycle late, the copies loaded from
the L1 page, and the upper bank enabled on every access. The derivative's
bench was run at 64 slots in both simulators, with the slot bound and the
page pool of DV-6 changed in a copy, and the base part's netlists were rebuilt
and compared with their checksums. The following table gives each failing
case, its severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DV-5
     - ``gen_wide_cam`` has ``MIGRATIONS`` / 16 page register copies,
       rounded down, and compares slot s with copy s / 16. At 40 slots,
       slots 32 to 39 compare with a third copy that does not exist. In the
       table's bench at 40 slots, once slots 32 and 39 are live the match of
       every lookup is unknown, the hit at L2 of the pages in slots 32 and 39
       is unknown, and the table's own check of the descriptor write fails.
       Synthesis at 40 slots ends with warnings only, for reads past the end
       of the slot arrays and of the copier's queue of allocated slots. That
       queue has ``MIGRATIONS`` entries indexed by the low ``SLOT_BITS`` bits
       of a free-running pointer, so at 48 slots the 49th to 64th allocations
       after a reset are written past its end, as they would be in the base
       part. Nothing stops elaboration at such a value, while the statement
       of work accepts 16 to 64.
     - low
     - The specification (Units and size) and the interface specification
       (Ports) state that ``MIGRATIONS`` must be 16, 32 or 64, and the
       in-flight table stops at elaboration at any other value, with a
       message that gives the value. The check adds no logic.
     - synthesis of the derivative's sources at 40 slots, which stops at
       elaboration with the table's message. At the review, before the
       check, the table's bench passed at 16, 32, 48 and 64 slots and failed
       at 40
   * - DV-6
     - The bench reads ``CONFIG`` after reset and reports an error for a slot
       count outside 16 to 32, so every run of the derivative's bench fails
       at 64 slots (``slots`` at mclk 303). With that bound at 64, ``slots``
       still stops at its 41st ``migrate``, because its pool holds 40 pages
       to move for the 65 migrations that 64 slots need. The ``parity`` run
       flips a bit in the word last written into a descriptor macro whose
       name holds ``u_target``, and of the two such macros it always takes
       the lower bank (row 0 of ``u_inflight.u_target`` in the run), so the
       upper bank's parity check is not tested at the ports.
     - medium
     - For the bench: take the counts that the specification accepts, size
       the pools of the slot runs from ``CONFIG``, and flip a bit in each
       bank in the ``parity`` run (specification, Derivative with 64
       in-flight migrations, Memories).
     - the derivative's bench (DV-2). With the bound at 64 and a pool of 65
       pages in a copy of the bench, all 11 runs of the sign-off bench and
       the ``parity`` run pass at 64 slots in both simulators, ``slots`` with
       all 64 slots taken, a ``migrate`` waiting and 129 commits

The following cases showed no fault.

The bank select is registered at the edge at which the macros take the
address, and the read data is used only in the cycle after an access, at L3,
by the route decision, the copier start and the parity check. With the select
registered one cycle later, the table's bench reads unknown words from slots
32 and 63 and misses the flipped bit of slot 63. Each bank's enable is the
registered enable with slot bit 5 or its complement, and a macro writes only
while enabled, so the shared write enable writes one bank. The parity check
takes both words of the selected bank, and it found the flipped bit in slot 0
and in slot 63.

The copies and the L1 operation register both load the L0 page at every mclk
edge, with no enable and no reset, so every copy equals the L1 page in every
cycle after the first edge, during a reset too. In shift mode they take scan
data, as the L1 register does, and the first functional edge makes them equal
again. The one-hot context match gives the encoded match's result whenever at
most one slot matches, which the table's assertion checks in every run. With
two slots matching, the encoded index would be the OR of both indices, so the
base form relies on the same rule.

Neither the copies nor ``read_upper`` has a reset. During an mclk reset L0
selects nothing, so the copies hold 0 from the second edge of the reset, and
``read_upper`` is known from the third, well inside the reset's minimum of
20 ns. The added flops are ordinary mclk flops that join the scan chains, 273
in the frozen netlist: 136 for the L1 page copies, 136 for the copies of the
L2 page that the frozen RTL added to each group, and ``read_upper``. The L2
page copies have no reset either and, loaded from the L1 page copies, hold 0
from the third edge of a reset. The two added macros stay out of the chains
and keep a free-running clock.

At 64 slots ``SLOT_BITS`` is 6, the bitmap's 6-bit row address reaches its 64
rows, the table's live count and ``ACTIVE_SLOTS`` hold 64, and ``CONFIG`` bits
7:0 read 0x40. No
register field, completion or tier tag carries a slot index. At 16 slots
both generate blocks are empty and every select takes the base term. The
rebuilt netlists of releases 2.0 and 2.1 match their checksums at this RTL,
and the design check of sign-off passes at both levels. A lint at 16 slots
reports five module-scope signals that only the generate blocks drive
(``lower_enable``, ``banked_source_word``, ``banked_target_word``,
``wide_match`` and ``wide_context_match``) and the unused input
``cam_hpn_next``. Every use of them sits behind a constant select, so they
take no part at 16 slots.

Synthesis's estimate of the layout gives the latest CAM path of the frozen
netlist, from a page register copy to the descriptor enable, 14.7 ps of slack
at 833.33 ps. Synthesis sizes the cells to that estimate, so the figure is
not the path's margin, and the placed timing decides (DV-3).

Not checked: no placed or routed derivative existed at this review, so its
equivalence to the RTL, its timing and its layout were not checked. The
derivative's sign-off bench, mutants and coverage were not run. The table's
bench and the changed copy of the derivative's bench are not part of the
project. The copies of the L2 page, which the RTL took after this review to
shorten the placed CAM paths (R38, P5), were read only for their reset and
their flop count above. An assertion of the RTL compares each group's
forward compare with that of the L2 operation's page in every run.

Floorplan of the derivative
---------------------------

The derivative's floorplan was reviewed against the plan's floorplan rules
and the specification (Derivative with 64 in-flight migrations, Floorplan
and outline), on the floorplan, placed and final DEF of R38's P9 and on the
base part's placed and final DEF of release 2.0. The outline was derived
again from the frozen netlist, unit placements were measured from the placed
DEF by register name, and the floorplan check was run in its derivative mode
on the placed design and on copies of it with a fault put in. Positions are
in the die's frame, in µm. Rows DV-13 to DV-19 come from a second review, of
the placement built at commit fa2ac83 after the plan change (pipeline strip
kept beside the notch, cache pairs stacked, descriptor row at the north
edge), measured against P9 and release 2.0 by register and macro name.
Positions in those rows are in the core's frame, which is the die's less
2.16 µm, so the inner corner lies at (143.586, 95.580). The revised
placement built at commit c8a1fb2 (bitmap below the inner corner, descriptor
pairs, one region box) was measured on its placed DEF, clock tree and global
route reports against R40, in the die's frame as the floorplan check prints
it. Each of DV-13 to DV-19 gives the result in its Fix column, and rows
DV-20 to DV-23 are new. The following table gives each failing case, its
severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DV-7
     - The CAM region's east box (x 113.880 to 145.746, y 97.740 to 193.320)
       takes the strip along the notch's west edge where the base part
       places its request FIFO beside the host pins. In the base part the
       912 FIFO storage flops lie within x 107.4 to 134.4 and y 134.7 to
       179.8, with both pointers and their synchronizers at x 104 to 114.
       In the derivative the storage spreads over x 6.5 to 213.5 along the
       notch line (y 69.4 to 99.4), the read side's 57 head registers over
       x 12.6 to 215.4, and both pointers and both synchronizers sit by the
       west edge (x 13.3 to 21.5, y 87.8 to 92.9), about 130 µm from the
       host pins at x 147.714. The region therefore does not lie beside the
       FIFO read side, as the plan and the specification state. The hclk
       tree's mean insertion at SS is 179.2 ps with 64.3 ps of skew, against
       140.1 ps and 46.9 ps in release 2.0's final layout. hclk still meets setup by
       140.9 ps at SS. The base part's macro script keeps a pipeline strip
       of 23.77 µm beside the notch and stops below 10 µm, and the
       derivative's has no such strip.
     - high
     - Keep the base part's pipeline strip between the descriptor column
       and the notch's west edge for the FIFO and L0 to L3, and start the
       CAM region west of it from the notch line, over the column and the
       cache block. The specification's sentence on the FIFO read side is
       corrected to the placement that results.
       Fixed in the third full pass (R41): the strip of 23.77 µm stays free
       of macros and of the region, and the FIFO's 1,086 registers are
       seeded in it through the first placement. The storage lies within
       x 124.3 to 145.6 and y 99.4 to 163.9, its pointers and
       synchronizers at most 37.5 µm from a host pin, and the gray-pointer
       paths meet their 600 ps bound by 370.0 ps at SS in the router's
       extraction. hclk's mean insertion at SS is 120.4 ps with 48.7 ps of
       skew in the flow's report of the final layout, against 140.1 and
       46.9 ps in release 2.0 and 179.2 and 64.3 ps in R40.
     - the floorplan check in its derivative mode, which gives the box of
       the FIFO's storage, pointers and synchronizers and fails when a
       pointer or synchronizer flop lies more than 75 µm, or a storage flop
       more than 85 µm, from the nearest host pin (release 2.0 places them
       within 60.1 and 70.6 µm). It fails on P9 (R40) with 135.8 and
       142.1 µm, and ``make m64-check-cases`` shows it passing on a copy
       with the FIFO beside the host pins and failing on copies with the
       pointers or the storage at the west edge
   * - DV-8
     - The CAM region spans x 67.102 to 145.746 and y 97.740 to 193.320,
       78.6 x 95.6 µm in three boxes up to the core's north edge, against
       the plan's 70 x 70 µm at the inner corner. The table's 3,599 flops
       have their centroid at (104.0, 160.5), 63 µm north of the corner,
       and 90% of them lie above y 126.9. The descriptor column runs from
       y 69.12 to 164.56, with the upper bank (slots 32 to 63) below the
       notch line in the south band, so the match index reaches macros 95 µm
       apart. The worst CAM path is +64.6 ps, so the path meets, but on a
       shape that the estimate of 70 µm of wire does not describe. The
       check takes the region to be at the corner when one box holds the
       corner point. A region of a 0.54 x 0.27 µm box at the corner and a
       79.7 x 62.7 µm box from 33 µm north of it gives 77.9% of the table's
       flops inside, against the 80% that it requires.
     - low
     - Make the region compact at the corner, about 70 x 70 µm, with both
       descriptor banks and the bitmap beside it above the notch line, and
       give the path estimate the placed distances.
       Fixed in R41: one box of 65.0 x 79.4 µm (5,156.7 µm²) from the
       strip's corner at the notch line, 89.9% of the table's flops inside
       at 57.4% density; the descriptor banks stand in a row on its north
       edge, and the bitmap below the inner corner, since above the notch
       line it took the region's corner and at the north edge its read
       paths missed by 33 ps at placement. The specification (Derivative,
       Timing) gives the worst placed CAM path's 99.0 µm of cell-to-cell
       distance and its 725.0 ps arrival against the estimate.
     - the floorplan check in its derivative mode, which takes the
       region's corner point on the notch line west of a 20 µm pipeline
       strip and fails when a box reaches into the strip, lies more than
       80 µm from that point in x or y, or covers less than half of the
       10 µm square at it, or when the region spans more than 75 x 80 µm.
       It fails on P9 (R40) on all four, and ``make m64-check-cases``
       shows it passing on a compact region at the point and failing on a
       stretched one, one moved into the strip and the sliver case above
   * - DV-9
     - The floorplan check counts the spare cells but cannot fail on their
       number, grid or area. With all 2,250 spare cells removed from a copy
       of P9's placed DEF it prints ``spares: 0 cells`` and passes, while
       the specification gives the 125 groups as the check's figure.
     - medium
     - The check derives the expected groups from the 15 µm grid over the L
       less the keep-outs and fails on a missing group, a group off its
       grid point or a spare area below the base rule (P9 has 242.4 µm²,
       1.82% of the 13,282.9 µm² of standard cells that R39 measured).
       Fixed: the check does so. On R41's placement it first failed group
       ``spare_075``, 7.29 µm from its node by the sum of rows and sites,
       because it had taken that sum where the spare script moves a
       blocked node by up to a third of the pitch in rows and, apart, in
       sites; with the script's rule it passes R41 with 122 groups on
       their nodes, none missing, and 1.84% of the standard cells.
     - the floorplan check in its derivative mode, which passes on P9
       (R40) with 125 groups on 99 required nodes of 247 and 1.88% of the
       standard cells against at least 1.75% (release 2.0 has 1.80%).
       ``make m64-check-cases`` shows it failing on copies without spare
       cells, with one group moved by 140 sites and with two cells taken
       from every group
   * - DV-10
     - The floorplan check tests each pin's edge and layer but not its
       spacing. With ``near_req_addr[12]`` moved onto ``near_req_addr[10]``
       on M3 in a copy of P9's placed DEF the check passes. The placed pins
       themselves are two tracks apart on every layer (0.072 µm on M3,
       0.096 µm on M4 and M5, 0.128 µm on M6), as in the base part.
     - low
     - The check fails on two pins of one layer closer than two tracks and
       on a tier half with more pins than its edge holds at that spacing.
       Fixed: the check does so, and passes R41's placement.
     - the floorplan check in its derivative mode, which passes on P9
       (R40). ``make m64-check-cases`` shows it failing on the copy with
       the stacked pin and on one with 1,400 more M3 pins in the west tier
       half (2,087 against the 2,025 that its 145.746 µm hold)
   * - DV-11
     - No IR drop has been computed for the derivative. In R39 sign-off's
       power and IR checks failed with the bench, and the integration notes
       give only the base part's drop (R21) and the chip's share of the 3%
       limit for the base part. The grid keeps the base part's pitches and
       33.9 µm feed pitch over the larger box, so the feed points lie 31.86
       µm apart on the upper arm's straps (29.70 µm in the base part) and
       32.25 µm in the south band (30.09 µm), 54 a net against 51. The CAM
       region, 2,802.5 µm² of cells at 56% density that compare a page
       against 64 slots in every mclk cycle, lies beside the cache block
       from which the rule takes its pitches and is not part of that
       derivation.
     - medium
     - Run sign-off's power and IR checks on the derivative once the
       workload run passes at 64 slots, give the drop, the worst point and
       the chip's share of the limit in the integration notes, and derive
       the pitches again if the CAM region's power density exceeds the
       cache block's 4.3 W/mm².
       Third pass (R41): the region's one box draws 1.58 W/mm² (8.14 mW over
       5,156.7 µm², on the build of commit b7d7645), below the cache ways'
       4.27, so the pitches stand. The descriptor row left two small macros
       under no M9 pair and that build's IR check failed at 6.69%; the grid
       now gives such a macro an M7 pair, and R41's sign-off reads 2.35% on
       VDD and 2.11% on VSS. The integration notes give the drop, its worst
       points and the chip's share (4.6 mV on VDD, 6.3 mV on VSS). Fixed.
     - sign-off's power and IR checks of ``norwood_pme_m64``: R40 gives
       2.27% on VDD and 2.49% on VSS at 96.50 mW. R40's power of each
       instance at TT puts the CAM region at 1.61 W/mm², below the cache
       block's 4.3 W/mm², so the pitches stand.
   * - DV-12
     - The specification (Clocks, scan and power grid, and Floorplan
       and outline), the integration notes and the cover of DV-3 give the scan
       stitch, the grid's pitches and the region's figures as those of the
       second full pass, R40. The run records end at R39, which states that
       the CAM region, the hand-off views and the project's own checks on
       the layout were not judged.
     - low
     - Add the run record of the second full pass with its sign-off result,
       or cite each figure to the run that produced it.
     - the run records: R40 is recorded with its sign-off result
   * - DV-13
     - The four descriptor macros stand in one row at the core's north edge,
       all in MY, at x 79.864, 90.280, 100.696 and 111.112 (6.08 µm wide,
       y 177.120 to 188.320), 4.336 µm apart. The 100 signal pins of each of
       the first three face the back of the next across that slot, which
       their two 2.16 µm halos fill, and whose mouths open on the core edge
       2.84 µm away and on the CAM region. This is the case that DR-12 rules
       out. The floorplan check in its derivative mode fails on this
       placement with three findings of pins facing a back across 4.34 µm.
     - high
     - Stand the row as two pairs back to back, each MY and R0 across a
       channel that the channel rule sizes for its 200 pins (4.752 µm) and
       no narrower than the cache pairs' floor of 6.480 µm, with the mouths
       toward the region.
       Revised floorplan: the row stands as two pairs, each MY and R0 facing
       across 6.504 µm (x 83.784 to 90.288 and 106.776 to 113.280) with the
       backs 4.328 µm apart and the mouths open north to the core edge and
       south to the region. The floorplan check's pin side test passes on
       it. Fixed.
     - the floorplan check's pin side test, which fails on this placement
   * - DV-14
     - The CAM region now starts at the pipeline strip's west edge (x
       119.826 on the notch line), so no box holds the inner corner and the
       floorplan check fails with "CAM region does not reach the inner
       corner". The change left that rule and DV-8's cover as they were.
       Measured from the inner corner, the region reaches 88.78 µm west and
       79.38 µm north, both beyond the 75 µm that DV-8 sets, and from the
       strip's corner it spans 65.0 x 79.4 µm, still 4.4 µm too tall. With the stacked cache block the
       region can be at most 65.016 µm wide, and 75 µm of height less the
       bitmap's corner (13.176 x 34.020 µm) gives 4,428 µm², below the
       table's 4,863.9 µm² at 52% (specification, In-flight table).
     - medium
     - Move the check's corner rule and the 75 µm limit to the strip's
       corner on the notch line, and move the bitmap out of the region's
       rows, which gives 4,876 µm² in 65.016 x 75 µm.
       Revised floorplan: the bitmap left the region's rows, and the region
       is one box of 65.0 x 79.4 µm (5,161.0 µm²) from the strip's corner at
       (121.986, 97.740), so the check passes with 62.4% of its corner
       square covered. The check was not changed. Its corner point still
       lies 20 µm west of the notch at x 125.746, 3.77 µm inside the 23.77
       µm strip, and its height limit is 80 µm, so the region stays 4.4 µm
       taller than the 75 µm above. Partly fixed.
     - the floorplan check with the corner at the strip's west edge, seen to
       pass on a region that meets it and to fail on this one
   * - DV-15
     - The region is no longer sized. The old script set its last box to
       reach 5,000 µm², and the new one takes the rows that the cache block,
       the descriptor row and the bitmap leave, 4,712.7 µm², which is 151
       µm² below the table's need at 52%. Its members fill 53.8% and all
       placed cells 57.7% (2,720.3 µm²). After the release, 630 of the
       table's 3,599 flops (17.5%) lie outside the region, 405 of them in
       the pipeline strip. Nothing in the script fails when the rows fall
       short, and the check's 10% tolerance accepts 4,500 µm².
     - medium
     - Derive the region from the table's need and stop the macro script
       when the rows left hold less, and set the check's lower bound at
       that need.
       Revised floorplan: the box holds 5,161.0 µm², 297.1 µm² above the
       need. Its members fill 49.1%, all placed cells 56.6% (2,921.2 µm²),
       and 3,407 of the table's 3,599 flops (94.7%) lie inside. The macro
       script still has no error on the region's area and the check's 10%
       tolerance on 5,000 µm² is unchanged, so a shortfall would still pass.
       Not fixed in the script.
       Third pass (R41, P15): the macro script stops when the members
       would fill the region above 52%; the box holds 5,156.7 µm² at 49.2%.
       The error was not seen to fail on a changed copy. Partly fixed.
     - the macro script's error on the region's area, seen to fail on a
       copy with the descriptor row 10 µm lower
   * - DV-16
     - The north cache pair (ways 2 and 3) stands at y 146.880 to 188.880,
       its centre 153.7 and 130.5 µm (Manhattan) from the centroid of the L2
       operation registers at (99.7, 92.8), against 38.7 and 15.5 µm in P9
       and 33.7 and 24.7 µm in release 2.0. The median distance from a
       way's pin edge to the farthest cell of each of its nets is 57.6 and
       41.0 µm, and the 90th percentile 78.4 and 79.0 µm, against 30.2, 30.6,
       34.6 and 37.6 µm in P9. Of the pair's 278 nets, 179 have every other
       cell south of the pair. Its north mouth opens on 2.28 µm to the
       core edge, so they leave through the 5.52 µm gap between the pairs,
       which holds 1.2 µm of rows between the halos and 242 placed cells,
       and then pass the south pair on M5 to M7 or beside it. The script's
       own channel rule gives 6.480 µm for the pair's 278 pins. The path from
       ``u_way3`` (``rd_out[40]``) to ``bad_q[3]`` is the sixth worst mclk
       path at SS (+32.5 ps).
     - medium
     - Size the gap between the pairs by the channel rule for the north
       pair's pins, and judge the block by global route overflow and by the
       way-to-L2 paths before the layout is routed.
       Revised floorplan: the pairs still stand 5.52 µm apart, below the
       channel rule's 6.480 µm, with 210 cells in the 1.2 µm of rows between
       the halos. Of the north pair's 278 nets 180 have every other cell
       south of it, and the median distance from a way's pin edge to each
       net's farthest cell is 64.2 and 66.3 µm (90th percentile 77.8 and
       79.9 µm). Global route shows no overflow over the cache block or in
       the gap, but the way reads are now the worst placed paths at SS
       (``u_way2`` ``rd_out[38]`` to ``bad_q[2]`` -76.4 ps, ``u_way3`` to
       ``bad_q[3]`` -24.6 ps, ``u_way2`` to ``syndrome_q[2][0]`` -16.8 ps),
       with ``bad_q[2]`` at (11.2, 133.4) west of way 0. After the tree mclk
       meets by 29.6 ps, and at global route no way read is among the 25
       worst endpoints. Not fixed.
       Third pass (R41, P15): the south pair steps down from the notch line
       until the gap holds a pair's channel, and the pairs stand 7.68 µm
       apart, the south pair from y 99.36. No way read is among the ten
       worst placed paths (the worst is -3.2 ps, from ``u_hold`` to the
       copier). Fixed.
     - global route overflow at the cache block and the placed paths from
       the ways, in the placement's run record
   * - DV-17
     - Every CAM endpoint lost 26 to 57 ps against P9 at placement (SS,
       ideal clocks), from ``hpn_copy`` to ``descriptor_enable`` +13.9 ps
       (P9 +70.4), ``descriptor_slot`` +16.3 (+76.0), ``l2_context_match``
       +38.2 (+64.6) and ``l2_slot`` +46.7 (+99.1). The CAM path is now the
       worst mclk path. The enable register and ``descriptor_slot[4]`` sit
       at (106.4, 144.9) and (103.0, 139.7), 32.2 and 37.4 µm below the
       descriptor row's lower edge, and the row's centre lies
       99 µm (Manhattan) from the copier's register centroid at (134.4,
       119.6), against 35 µm for P9's column. P9's worst mclk path lost 76.6
       ps from placement to global route (R40). The same loss would leave
       the CAM path at about -63 ps, which is a projection, not a
       measurement.
     - medium
     - Place DV-13's descriptor pairs nearer the enable and slot registers
       and the copier, or add the register copies that the plan's timing
       section provides, and judge the CAM path at global route before the
       layout is routed.
       Revised floorplan: at placement the CAM endpoints gained 3.8 to 37.8
       ps (``descriptor_enable`` +45.2, ``descriptor_slot`` +53.4,
       ``l2_context_match`` +42.0 and ``l2_slot`` +84.5 ps at SS) but stay
       14.6 to 25.2 ps below P9, and the CAM path is no longer the worst
       mclk path. The enable register sits at (97.6, 150.5), 28.8 µm below
       the row's lower edge at y 179.280, and the slot registers at y 149.4
       to 154.8. At global route no CAM endpoint is among the 25 worst, the
       last of which is at -4.8 ps, and the CAM path's own slack there was
       not reported. Partly fixed.
     - the placed and global route CAM path report of the next placement
   * - DV-18
     - The macro script has three faults that pass in silence. The north
       cache pair is placed from the core's top alone and only its top is
       checked, so nothing tests the gap against the channel rule or the
       two pairs for overlap. With 1.2 µm less height above the notch line
       the halos meet, and with 5.52 µm less the pairs touch, and the script
       goes on in both cases. The row loop of ``place_on_grid`` ends after
       16 rows without an error when no row puts the first pin on an M4
       track (rows meet tracks only when the pin lies on a 0.006 µm step
       from one), and then leaves the macro 15 rows above the asked height
       and off the tracks. ``raise_pair`` steps by a fixed 2.16 µm, which is
       8 rows and 45 M4 tracks in this kit, instead of deriving it. The
       pairing loop takes exactly four ways, and the only check is that
       their count is even.
     - low
     - Fail on a gap below the channel rule or on overlapping macros,
       fail when no row meets the track, and derive the step from the row
       height and the M4 pitch.
       Revised floorplan: the row loop now fails when no row meets the M4
       track, the step is derived from the row height and the M4 pitch
       (2.160 µm for 0.270 and 0.048 µm), and the script fails unless it
       finds four ways. The gap test fails only below the two keep-outs
       (4.32 µm), not below the channel rule, so this placement's 5.52 µm
       passes. None of the new errors was seen to fail on a changed copy.
       Partly fixed.
       Third pass (R41, P15): the gap test is now the pair's channel, met by
       stepping the south pair down, with an error when that pair reaches
       the page buffers' keep-out. None of the script's errors was seen to
       fail on a changed copy.
     - the macro script's errors, each seen to fail on a copy of the script
       with a changed core height or pin offset
   * - DV-19
     - The placement holds 122 spare groups (2,196 cells, 236.58 µm²), three
       fewer than P9's 125 (2,250 cells, 242.4 µm²), which is 1.78% of R40's
       13,307.0 µm² of standard cells. The specification gives 125 groups.
       The pipeline strip holds none of the lookup's 1,050 registers (the
       base part's strip holds 92 of 1,044), and the L1 to L3 operation
       registers have their centroids near y 91, 16 to 25 µm west of it. The
       plan, the specification and the script's comment say the strip holds
       L0 to L3. The specification still describes the descriptor column and
       the region's three boxes of 5,001.1 µm².
     - low
     - State the spare groups, the strip's contents and the new arrangement
       in the specification from the run that builds this placement.
       Revised floorplan: the placement holds 121 spare groups (2,178 cells,
       234.64 µm², 1.82% of the check's 12,902.1 µm² of standard cells), one
       fewer than before. The strip holds 9 of the lookup's 1,050 registers,
       and the L1 to L3 operation centroids lie at x 77.5, 88.7 and 92.5, 29
       to 45 µm west of it. The specification still gives the descriptor
       column, three boxes of 5,001.1 µm² and a band below the notch line
       kept free for the tier stages and the copier, which now holds the
       bitmap. Not fixed.
       Third pass (R41): the specification (Derivative, Floorplan and
       outline) now gives the strip, the one box, the descriptor row, the
       bitmap below the corner, the stacked cache pairs, the FIFO's seeding
       and the lookup registers' spread as in the base part, and the 122
       spare groups of R41's placement (2,196 cells, 236.58 µm², 1.84%),
       which the floorplan check finds on every grid node clear of the
       keep-outs. Fixed in the specification.
     - the specification's floorplan section, each figure citing its run
   * - DV-20
     - The bitmap's read paths to the tier pipes are the worst at global
       route. With the bitmap below the notch line (x 110.944 to 119.304, y
       66.960 to 94.960, pins east), ``rdata_out[59]`` to
       ``near_pipe_addr[5]`` misses by 112.7 ps at SS, and 17 of the 25
       worst mclk endpoints start at that pin. The stage's own report gives
       mclk -98.6 ps with 17 failing endpoints and -211.4 ps in total,
       against -88.2 ps, 7 and -189.7 ps in R40. At placement the bitmap's
       worst path was +12.5 ps (``rdata_out[51]`` to
       ``near_pipe_addr[20]``), so at least 125 ps was lost by global route.
       The bit drives one inverter at (116.9, 98.0), 25.3 µm north of its
       pin across the notch line, whose cone ends at 598 registers from x
       47.7 to 232.8, among them 256 ``u_hold.older`` flops at x 210.7 to
       232.8 and 148 ``u_miss`` flops at x 87.8 to 107.0. The endpoint lies
       23.4 µm from the pin, so the loss is in the fanout and not in the
       endpoint's distance. The near pipe's address registers moved from x
       116.5 to 160.5 in R40 to x 47.9 to 132.0.
     - medium
     - Find where the read bit's fanout loses 125 ps, place the bitmap
       where the cone's first stage and the tier pipes meet or buffer the
       bit toward both ends of the cone, and judge the paths at global route
       before the layout is routed.
       Third pass (R41): the bitmap east of the inner corner (P14) failed
       global routing with congestion under the host pins, so the bitmap
       stayed below the corner. On P13 routed, the bitmap's read paths were
       still the worst, +1.0 ps in the router's extraction and +1.5 ps in
       sign-off's, so the derivative's ECO stage repairs setup with a margin
       of 10 ps. The record's layout (P15) has mclk +30.3 ps after the tree,
       -36.9 ps at global route and +10.5 ps after the ECO in the router's
       extraction. Where the cone's 125 ps go was not traced.
     - the global route path report of the next placement, with the bitmap's
       paths listed
   * - DV-21
     - Global route overflow moved into the south band and grew. The first
       global route leaves 8,465 gcell edges 10,688 tracks over capacity
       (R40 7,906 and 9,657), and after the repair 8,720 edges and 10,126
       tracks (R40 6,565 and 7,770), so the repair adds overflow where R40's
       removed it. Above the notch line the overflow fell from 464 to 176
       tracks, with none over the cache block. Below y 30 it rose from 6,375
       to 8,323 tracks. The worst tiles lie under the low half of page
       buffer 0 and the near tier pins, 3,725 tracks in x 90 to 120 and y 0
       to 20 (R40 3,175) and 954 in x 120 to 150 (235), and the worst edge
       holds 8 tracks over capacity at (110.9, 1.4) against 6 in R40.
     - medium
     - Find the nets that cross the south edge at x 90 to 150 and why they
       grew, and bring the overflow after the repair back to R40's before
       the layout is routed.
       Third pass (R41, P15): after the repair 7,892 gcell edges are 9,021
       tracks over the adjusted capacity (R40 6,565 and 7,770), all with free
       tracks, and detailed routing ended with no violation. The nets at the
       south edge were not traced. Not fixed.
       R44 (release 3.1): the first global route leaves 11,505 gcell edges
       over the adjusted capacity and the repair 9,460, all with free
       tracks, against R43's 4,117 and 3,842, after the bitmap's M6 pairs
       went to the core pitch; the detailed routes hold 384 nets routed over
       40 µm and three times their box, against R43's 734, and the ECO stage
       ended with no router violation. The nets at the south edge were not
       traced.
     - the global route congestion report of the next placement against
       R40's
   * - DV-22
     - The macro script sizes the descriptor channel from the second and
       third macros (``gen_upper_bank.u_target`` and ``u_source``), which
       stand back to back, not from a facing pair. All four are the same
       macro, so the figure is right here. The floor adds a literal 2.16 µm
       to the two keep-outs instead of taking the cache pairs' channel rule,
       which it equals here (6.480 µm). The region's east edge is rounded to
       the nearest site, so the box ends at x 121.986, 0.010 µm inside the
       strip that the script reports from x 121.976.
     - low
     - Size each channel from the pair that faces it, take the floor from
       the channel rule, and round the region's east edge down to a site.
       Third pass (R41, P15): the descriptor channel is sized from a facing
       pair, its floor is the cache pairs' named floor, and the region's east
       edge is rounded down, to x 121.932 against the strip's 121.976.
       Fixed.
     - the floorplan check, once its strip follows the script's (DV-14)
   * - DV-23
     - Hold after the clock tree and at global route is worse than in R40 at
       FF and on cclk. After the tree mclk at FF misses by 55.6 ps (R40
       33.2) on 914 endpoints (980), and cclk at SS on 47 endpoints (13)
       with -104.0 ps in total (-22.8). At global route mclk at SS has 826
       failing endpoints (671) and -27,770.1 ps (-20,118.0), and at FF 1,484
       (1,256) and -35,128.7 ps (-22,263.6). The mclk tree's skew at SS
       after the tree is 231.9 ps against 208.7 ps. Hold is left to the ECO
       on extracted wires, so this is a load on the ECO and not yet a miss.
     - low
     - Compare the ECO's hold cells and final hold with R40's once the
       layout is routed, and find the FF mclk endpoints behind the 55.6 ps.
       Third pass (R41, P15 with the macro taps held within 60 µm): after the
       tree mclk misses hold by 38.6 ps at SS and 28.8 ps at FF, and the ECO
       inserted 1,194 and 189 hold buffers in its two passes (R40: 2,030
       cells in its ECO stage) for +7.4 ps at FF in the router's extraction.
     - the ECO's hold cell count and the final timing report

The following cases showed no fault.

The outline derived again from the frozen netlist gives 11,869.4 µm² of
standard cells counted at their scan twins and 9,539.8 µm² of macros, an L of
41,171.7 µm² at 52%, 354 rows by 2,659 sites for half the box, a core box of
287.172 x 191.160 µm (aspect 1.502) and a die of 291.492 x 195.480 µm,
56,980.9 µm², as the floorplan gives and the check confirms. The rows after the
scan swap are 51.996% full. The die is 1.2% above the plan's 56,300 µm²,
because the standard cells exceed the plan's estimate (specification, Size).
The notch holds no cell, row, pin, strap or wire. The 13 macros stand in R0
or MY. Each page buffer pair faces a 23.34 µm channel for its 1,042 pins with
the mouth toward the south ports, each cache pair a 6.456 µm channel for 278
pins, and the backs of the fourth way and the descriptor column meet across
4.30 µm. No cell lies in a 2.16 µm keep-out. The pins keep the base part's
edges and layers, mclk sits at x 145.740 against a middle of 145.746, and
signals use M1 to M7. The 8 chains hold 2,170 to 2,171 scan flops with 27
registers kept plain. The 125 spare groups hold 2,250 cells and 242.4 µm².
The check failed as expected on a copy with a cache way in orientation E, on
one with the low half of page buffer 0 turned to MY (pins facing a back), and
on a region of 2,738 µm² south of the corner holding none of the table.

Not checked: ``make m64-place`` found every stage up to date, so the layout
was not built again. Global
routing congestion inside the CAM region, the FIFO's crossing paths under the
1 ns limit, power, IR drop and the hand-off views were not examined, and no
sign-off check was run.

For rows DV-13 to DV-19 the following cases showed no fault. The pipeline
strip runs 23.77 µm from x 119.816 to the notch's west edge above the notch
line, with its seeding region from x 121.986, and holds no macro and no
region box. The request FIFO's 1,086 registers were seeded in it, and 940
stay there after the release. Of the 146 that left (114 storage, 19 head
and 12 input header registers and one valid flag), 141 lie below the notch
line, 75 of them under the host pins on the notch's south edge, four head
registers lie within 1.9 µm west of the seeding region, and the valid flag
lies at (97.9, 96.5). The storage spans x 127.0 to 155.6 and y 87.3 to
160.0, against 105.9 to 132.9 and 132.7 to 177.8 in release 2.0 and 5.0 to
212.0 in P9. Both pointers and their synchronizers lie within 20.7 to 44.3 µm
(Manhattan) of the hclk pin at (145.554, 122.604), against 70.8 to 78.8 µm in
release 2.0 and 166.3 to 168.5 µm in P9. The farthest storage register is
47.2 µm from the hclk pin (89.7 µm in release 2.0). The bitmap stands on the
notch line at x 108.784 to 117.144 with its pins toward the strip, and the
median distance from its pin edge to each net's farthest cell fell from
20.3 µm in P9 to 14.4 µm. No standard cell lies in a 2.16 µm keep-out, the
cache pairs keep their 6.456 µm channels, and the
placed design holds no region, so both seeding regions were released (15,792
and 1,086 members). Setup and hold meet at SS and FF on every clock at
placement (mclk +13.9 ps, hold at FF +5.5 ps), and hclk gained 129.0 ps of
setup against P9. The check confirmed the outline, the utilization of
51.996% and the chains of 2,170 to 2,171 flops.

Not checked for rows DV-13 to DV-19: the placement was judged from its DEF,
logs and reports and was not built again. No global route, clock tree,
routing, extraction, IR drop or sign-off check was run on it, so routing
congestion, the hclk tree's insertion and skew against release 2.0's 140.1
and 46.9 ps, hold after the clock tree and the CAM region's power density
are open. The FIFO's spread only bounds the hclk tree. The fixes proposed in
the rows were not tried, and the covers that name a failing copy were not
built.

For the revised floorplan the following cases showed no fault. The request
FIFO keeps 1,084 of its 1,086 registers in the strip, with the valid flag at
(110.9, 113.8) and the read reset synchronizer's first stage at (121.9,
143.8) just west of it. Its storage lies at most 46.5 µm and its pointers at
most 37.6 µm from the nearest host pin. At global route the gray pointers'
paths to their synchronizers meet the 600 ps bound with 444.0 to 462.1 ps of
slack, 18.1 ps apart, and the storage to head paths meet the 1 ns bound with
at least 575.7 ps. After the tree the hclk tree's mean insertion at SS is
123.3 ps with 48.2 ps of skew (R40 178.3 and 54.3 ps). The bitmap's keep-out
stays clear of the notch line and of page buffer 0 (top 94.960 against
97.740, bottom 66.960 against 64.080). The floorplan check passes with the
outline, the utilization of 51.996% and chains of 2,170 to 2,171 flops
unchanged.

Not checked for the revised floorplan: the layout was judged from its DEF,
logs and reports and was not built again, and no detailed route, extraction,
ECO, IR drop or sign-off check was run. R40's global route gives totals
without a path list, so the bitmap's paths were compared with R40 by
position only. The global route path list comes from a separate timing
session that differs from the stage's report (-112.7 against -98.6 ps, at
least 25 against 17 failing endpoints), which was not resolved. The cause of
the bitmap paths' loss and of the south band's overflow was not found. The
CAM path's and the way reads' slack at global route and the hold endpoints
behind the totals were not reported. The macro script's new errors were not
run on changed copies, and no proposed fix was tried.

Mended sources of releases 2.2 and 3.1
--------------------------------------

The five mends of releases 2.2 and 3.1 (copy progress at the port transfer,
DONE after the table write, ``TABLE_BASE`` under ``cclk_rst_n``, copy read
data, the completion queue's overflow check) were reviewed on the RTL by
cases worked through it, and by short four-state runs of a copy of the
sources with one added test. The following table gives each failing case,
its severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - ``mclk_rst_n`` is low for 20 ns and rises, and ``cclk_rst_n`` falls
       1 ns later for 20 ns, so the two resets never overlap at the pins.
       ``TABLE_BASE`` (0x840) reads 0 afterwards and the engine fetches
       cold pages at base 0 (``table fetch at line 000000040 is not
       TABLE_BASE 000000840 plus HPN[33:3]``). The clear is the AND of the
       cclk reset and the mclk queue reset, which stays high about 5 mclk
       edges after ``mclk_rst_n`` rises, so gaps of 0.5 to 4.0 ns clear the
       base and gaps of 4.5 ns or more keep it. The opposite order keeps it.
     - high
     - Fixed in releases 2.2 (laid out in R43) and 3.1 (laid out in R44). Both reset input
       levels pass through one two-stage cclk synchronizer, and the base
       clears only when both are low at one rising cclk edge, so the clear
       no longer takes the queue reset's tail.
     - Bench run ``reset_cclk``, its ``TABLE_BASE`` trials: each reset followed by the other 0 to
       5 ns after its release in 0.5 ns steps, in both orders, then a read
       of ``TABLE_BASE`` against the programmed value and cache misses whose
       fetches the model checks against it. ``make mend-faults`` puts the
       previous clear back (``pm6_base_gap``), and the run fails at its
       first trial.
   * - M-2
     - ``cclk_rst_n`` is asserted, ``mclk_rst_n`` 20 ns later, and
       ``cclk_rst_n`` is released 0.3 ns after that. The RTL keeps
       ``TABLE_BASE``, but the bench model clears it whenever the mclk reset
       falls while the cclk reset is low, so a register read would report a
       false error. Overlaps of 0.8 to 2.5 ns clear the base as the model
       expects.
     - low
     - Fixed in the bench. The model clears the base when both reset
       inputs are low at a rising cclk edge, as the RTL and the interface
       specification now state, and the bench's reset tasks move a change
       that would fall on a clock edge 3 ps later, so the RTL and the model
       never sample one ambiguously.
     - Bench run ``reset_cclk``, its ``TABLE_BASE`` trials: overlaps of 0.3, 0.8 and 1.3 ns once
       between two cclk edges and once across one (the model decides), and
       seven of 1.8 to 4.8 ns, which must clear the base.

The fix of M-1 was worked through the RTL as follows. The clear lands two
cclk edges after the last edge at which both inputs were sampled low, which
can be after one of them has risen. After ``mclk_rst_n`` rises the cache
initialisation keeps L0 closed for 256 mclk cycles, so no table fetch or
commit meets a late clear, and after ``cclk_rst_n`` rises the AXI slave stays
in reset for two cclk edges and the clear takes precedence over a write, so
no software write is lost to it. A reset input that changes inside the first
flop's sampling window can be taken either way, so resets that meet within
picoseconds of a cclk edge may or may not clear the base; the interface
specification states the rule as both inputs low at one rising cclk edge.

The following cases showed no fault. The DONE mark (the near queue's
sequence in, plus one) names exactly the command's table write, the queue
holds at most 9 requests against the 8-bit sequence, so the compare cannot
alias. A table write held at the near port stops commits and commands alone,
and copier starts, fills, replays and the far port go on. An mclk reset
clears the wait, the mark and the sequence counters together, and a cclk
reset during the wait loses the completion only inside the 8-cycle window.
Only one completion can wait. The copier sends copy writes in order, the
pointer reaches 64 only after the last transfer, also when line 63 is
skipped behind a held line 62, and a skip waits about 3 cycles after a write
without a deadlock. The published pointer, the in-flight pointer and the
hold queue's view stay aligned three cycles after the transfer. Copy reads,
queue reads and fetches carry write data 0. The overflow check is skipped
for 2 to 3 cycles that end at the write pointer's clear and never open on an
mclk reset, and a push skipped there is dropped by the clear.
