===========================
Norwood-PME release history
===========================

.. sectnum::

Releases
========

The base part ``norwood_pme`` holds 16 in-flight migrations and has had six
releases. Release 1.0 and 1.1 were full layouts at the 4800 grade, release
1.2 an all-layer ECO on release 1.1's layout, release 2.0 a new full layout
signed off at the 4800 and 5200 grades, release 2.1 a metal-only change on
release 2.0's layout, and release 2.2 a new full layout of the mended
sources, signed off at both grades. The derivative ``norwood_pme_m64`` (64 slots) has had releases 3.0
and 3.1, the latter from the same mended sources and signed off, and its work up to its
second full pass is given in the last section. The following table gives
each release with the runs and commits that made and signed it off.

.. list-table::
   :header-rows: 1
   :widths: 9 31 20 40

   * - Release
     - Change
     - Layout
     - Sign-off runs
   * - 1.0
     - first release, the final layout of the closure work
     - R14, commit 9f7a540
     - R15 (whole sign-off), R16 (clean-checkout ``make signoff`` at
       6847d45), R17 (release run)
   * - 1.1
     - access clock gates on the cache ways, page buffers and copied
       bitmaps, hold repaired at the ECO only
     - R20, commit 4920448
     - R21 (clean ``make signoff`` at 219789f), R22 (release run at
       ad2d2be)
   * - 1.2
     - ``ERR_STATUS.cache_check`` and ``CACHE_ERRORS`` (0x094) as an
       all-layer ECO on release 1.1's layout, ``ID`` 0x504D_0002
     - R23, commit ce88abb
     - R25 (whole sign-off at 2e6fa36), R26 (release run at 33c12df),
       R27 (clean ``make signoff`` at 457e3af)
   * - 2.0
     - new full layout with release 1.2's function, ports, pins and
       outline, signed off at 1.2 GHz and 1.3 GHz
     - R32, commit 9963d31, views in d533ae9
     - R34 (clean ``make signoff`` at 694c4dd), R35 (release runs at
       1609a37)
   * - 2.1
     - ``CACHE_ERRORS`` cleared by a write, ``ID`` 0x504D_0003, metal-only
       on 20 spare cells
     - R37, mapping of commit a5dcae5
     - R37 (``--record`` at 9a3dda3, ``--release`` at b9f8d54)
   * - 3.0
     - the derivative ``norwood_pme_m64`` with 64 slots, from release 2.1's
       sources
     - R41, commit 35cb207
     - R41 (``--record`` at 35cb207, ``--release`` at 23c4bef)
   * - 2.2
     - five defects mended (DONE after the table write, commit after the
       last copy write's transfer, ``TABLE_BASE`` kept over a cclk reset,
       copy reads with data 0, the completion queue's overflow check), new
       full layout with release 1.2's pins and outline; ``TABLE_BASE``
       cleared only when both reset inputs are low at one cclk edge (R43)
     - R43, layout built at commit bae0365, views in c5cee0e (R42's layout
       of commit ae30f02 carried review row M-1's fault)
     - R43 (``--record`` at 4834065 for 1.2 GHz and at 1ac2b9c for 1.3 GHz,
       both SIGNOFF PASS); R44 (``--record`` at 0d10d2f for 1.2 GHz on the
       fixed bench, SIGNOFF PASS)
   * - 3.1
     - the same mends and fix in the derivative, new full layout with
       release 3.0's pins and outline, the bitmap's M6 at the core pitch
       and clock leaves split across gaps (R44)
     - R44, layout built at commit 8507766, views in a4f4f3b (R43's layout
       of commit bae0365 failed sign-off's clocks and electrical checks;
       R42's of commit 8bfcbc0 carried review row M-1's fault)
     - R44 (``--record`` at 3510247, SIGNOFF PASS)

Releases 3.0 and 2.1 against the targets
=========================================

The following table gives the specification's targets against release 3.0
(R41, record at 35cb207, release run at 23c4bef) and release 2.1 (R37,
record at 9a3dda3, release run at b9f8d54), as the README gave them at
commit 67957f8. Slack is sign-off's, in ps, as SS / TT / FF, and "own"
marks the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 17 14 13

   * - Target
     - Limit
     - 3.0
     - 2.1 at 4800
     - 2.1 at 5200
     - Source run
   * - Setup, func
     - 0 ps
     - +20.7 / +154.3 / +211.2
     - +88.5 / +175.8 / +219.5
     - +24.4 / +111.7 / +155.4
     - R41, R37
   * - Hold, func
     - 0 ps
     - +20.7 / +14.9 / +4.8
     - +12.8 / +9.3 / +5.9
     - same
     - R41, R37
   * - Hold, shift
     - 0 ps
     - +9.0 / +11.3 / +4.8
     - +4.4 / +2.6 / +0.5
     - same
     - R41, R37
   * - Whole sign-off
     - SIGNOFF PASS
     - PASS, 30 passed (``--record``), 31 with ``--release``
     - PASS, 31 passed, and 32 with ``--release``
     - same
     - R41, R37
   * - Deliberate faults
     - caught
     - 2 of 2 (review row DV-2)
     - caught (``eco2_clear_register``)
     - same
     - R41, R37
   * - Cells after synthesis
     - at most 134,000 (3.0), 94,000 (2.1)
     - 71,161
     - 58,575
     - 58,575
     - R41, R37
   * - Die area
     - at most 57,000 µm² (3.0), 49,600 µm² (2.1)
     - 56,980.9 µm²
     - 49,595.8 µm²
     - same
     - R41, R37
   * - Lookup capacity
     - 76.8 GB/s (83.2 GB/s at 5200)
     - 76.8 GB/s
     - 76.8 GB/s
     - 83.2 GB/s
     - R41, R37
   * - Hit latency without contention (own)
     - 6 mclk cycles from the FIFO
     - probe bench passed, both simulators, 12 runs
     - met in every run
     - same
     - R41, R37
   * - Static IR drop, VDD / VSS
     - 3% per rail
     - 2.35% / 2.11%
     - 2.00% / 2.34%
     - 2.16% / 2.53%
     - R41, R37
   * - Power at the workload, TT
     - at most 91.5 mW at 5200, none at 4800
     - 95.48 mW
     - 81.27 mW
     - 84.81 mW
     - R41, R37
   * - Coverage, lines / branches
     - 90%
     - 98.55% / 98.23%
     - 98.5% / 98.2%
     - same
     - R41, R37
   * - Mutants caught, all / control
     - 26 of 30, 14 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - same
     - R41, R37
   * - Signals, DRC, LVS
     - M1 to M7, no marker beyond a stock block's
     - met
     - met
     - met
     - R41, R37
   * - Placed worst setup at SS
     - within 5% of the period (-41.7 ps at 4800)
     - -10.8 ps
     - n/a (metal-only)
     - n/a
     - R41
   * - CAM region (own)
     - about 5,000 µm² at the inner corner, compact, strip kept free
     - 5,156.7 µm² in one 65.0 x 79.4 µm box, 57.4% dense, 90.1% of the table's flops
     - n/a
     - n/a
     - R41
   * - Starting utilization (own)
     - 52%
     - 52.0% (rows 51.996%)
     - 53.9% (open)
     - same
     - R41, R32
   * - Hold buffers and delay cells (own)
     - under 10% of cell area
     - 1.27%
     - 1.55%
     - 1.55%
     - R41, R37
   * - Hold cells needed at no corner or mode (own)
     - under 10%
     - 583 (25.0%) (open)
     - 468 (19.3%) (open)
     - same
     - R41, R37
   * - Skew within each domain (own)
     - 80 ps
     - 35.6 ps (mclk, SS)
     - 50.8 ps
     - 50.8 ps
     - R41, R32
   * - Insertion delay, func / shift (own)
     - 350 ps
     - 280.2 / 320.4 ps
     - 288.4 / 327.3 ps
     - same
     - R41, R32
   * - SLVT share (own)
     - at most 32%
     - 3.68%
     - 8.73%
     - 8.73%
     - R41, R37
   * - Macro clock window (own)
     - at least 27 ps ahead at FF, at most 50 ps at SS
     - 10 of 14 pins outside (open)
     - cache ways 53.2 to 54.4 ps at SS (open)
     - same
     - R41, R32, R37
   * - Scan shift, 8 chains (own)
     - all chains flush
     - 8 x 2,170 or 2,171, passed
     - 8 x 1,822 or 1,823, passed
     - same
     - R41, R37
   * - Standard-cell area (own)
     - at most 9,809 µm² (base part)
     - 13,212.1 µm² (no limit)
     - 10,894.8 µm² (open)
     - same
     - R41, R32
   * - Metal-only change
     - frozen layers, no cell changed, at most 72 nets
     - n/a
     - 0 changes, 0 cells, 36 nets
     - same
     - R37
   * - Base part unchanged (own)
     - 7 checksums equal
     - 7 of 7 (``make base-unchanged`` after each shared flow change of R41)
     - n/a
     - n/a
     - R41

Release 2.1
===========

Release 2.1 makes ``CACHE_ERRORS`` (0x094) clearable. A write with
``wstrb[0]`` set clears both fields and answers OKAY, a write without it
changes nothing, and ``ID`` reads 0x504D_0003 (interface specification,
Clearing ``CACHE_ERRORS``). It is a metal-only change on release 2.0's
layout, signed off at both grades by ``signoff/norwood_pme_eco2.toml`` at
1.2 GHz and ``signoff/norwood_pme_eco2_5200.toml`` at 1.3 GHz, each with its
locked limits.

Change
------

The release was made as follows.

- The RTL change is a patch (``eco/eco2_rtl.patch``), and the bench and
  reference model have one of their own (``eco/eco2_bench.patch``). make
  applies both to a copy of the sources, whose synthesized netlist is the
  equivalence reference. Release 2.0's RTL, constraints and build scripts
  are unchanged, and ``make`` still rebuilds R32's DEF and GDS byte for byte.
- A clear that kept the events of its own cycle, as ``ERR_STATUS`` does, took
  65 spare cells and missed setup at SS by 736 ps at 1.3 GHz, because the
  counters lie in the west pin band, beyond every spare group's reach (R36).
  The clear is therefore registered in a spare flop in the write's first
  mclk cycle and forces the counters' synchronous reset in its second, so
  the events registered in the write's two mclk cycles are lost. The
  specification states it (Release 2.1 change record, Known limitations).
- 20 spare cells of groups 052 and 053 carry the change, and no cell is
  added, removed, moved or resized. Fill is untouched. 36 nets are routed
  again on M2 to M5 in a scratch session where every other net's wires are
  fixed shapes, and spliced into the layout, so the masks that change are M1
  to M5 and V1 to V4. M6 and above are release 2.0's.
- The spare flop is a sink of mclk leaf net 32 (insertion 267.8 ps at SS)
  and is on no scan chain, so ``clock_tree`` is not kept by the frozen check.
- The picture ``doc/layout_eco2.png`` (R37, ``make spare-picture``) shows
  the spare cells that the change uses, highlighted with their group
  numbers, and its routed nets.
- The metal-only stages are general (``eco/spare.mk``, ``flow/spare_*.tcl``,
  ``scripts/eco_spares.py``, ``scripts/def_splice.py``). The next change gives
  its patches, its mapping onto the spares and its settings in an include
  like ``eco/eco2.mk``.

Figures against release 2.0
---------------------------

The following table compares release 2.0 (R32, signed off in R34 and R35)
with release 2.1 (R37) at each grade. Slack is sign-off's, in picoseconds,
as SS / TT / FF. Hold is the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Figure
     - Release 2.0 at 1.2 GHz
     - Release 2.1 at 1.2 GHz
     - Release 2.0 at 1.3 GHz
     - Release 2.1 at 1.3 GHz
   * - Setup, func
     - +88.5 / +175.8 / +219.5
     - +88.5 / +175.8 / +219.5
     - +24.4 / +111.7 / +155.4
     - +24.4 / +111.7 / +155.4
   * - Hold, func
     - +13.6 / +9.3 / +5.9
     - +12.8 / +9.3 / +5.9
     - same as at 1.2 GHz
     - same as at 1.2 GHz
   * - Hold, shift
     - +4.4 / +2.6 / +0.5
     - +4.4 / +2.6 / +0.5
     - same
     - same
   * - Power at the workload, TT
     - 81.27 mW
     - 81.27 mW
     - 84.81 mW
     - 84.81 mW (at most 91.5)
   * - Static IR drop, VDD / VSS
     - 2.00% / 2.34%
     - 2.00% / 2.34%
     - 2.16% / 2.53%
     - 2.16% / 2.53%
   * - Nets routed again
     -
     - 36 (goal at most 72)
     -
     - 36
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Layers changed
     -
     - M1 to M5, V1 to V4
     -
     - same
   * - Spare cells used
     -
     - 20 (16 of group 052, 4 of 053)
     -
     - same
   * - Spare cells left
     - 1,800 in 100 groups
     - 1,680 (575 south-west, 595 south-east, 510 north-west)
     - same
     - same
   * - Hold cells needed at no corner or mode
     - 470 (19.4%), 124 at 8 ps
     - 468 (19.3%), 124 at 8 ps
     - same
     - same

The worst functional hold at SS moved to the far tier input
``far_rsp_data[259]``, 0.8 ps below release 2.0's worst, because the tier
inputs' budgets follow the mclk tree's insertion and leaf net 32, which
gained the flop, now arrives 2 ps later at its other 49 sinks (R37).

Targets and results
-------------------

The specification's targets at each grade against the measured results of
release 2.1, the layout of R37, are given in the following table. "Sign-off"
marks the runs of R37, and "own check" the project's scripts in
``scripts/``, ``tests/`` and ``tb/bench.mk``, run on the same build. Hold,
the project's checks and everything but setup and power are the same layout
at both grades.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 16 16 14

   * - Target
     - Limit
     - 1.2 GHz
     - 1.3 GHz
     - Source
     - State
   * - Setup at SS, func
     - 0 ps
     - +88.5 ps
     - +24.4 ps
     - sign-off
     - met
   * - Hold at SS, TT, FF, func
     - 0 ps
     - +12.8 / +9.3 / +5.9 ps
     - same
     - sign-off
     - met
   * - Hold at SS, TT, FF, shift
     - 0 ps
     - +4.4 / +2.6 / +0.5 ps
     - same
     - sign-off
     - met
   * - Frozen base layers, pins, outline, V5 to M9
     - unchanged from release 2.0
     - 0 changes
     - 0 changes
     - sign-off (frozen)
     - met
   * - Cells added, removed, moved, resized
     - 0 each
     - 0
     - 0
     - sign-off (goals)
     - met
   * - Nets routed again
     - at most 72 (twice the change record's 36)
     - 36
     - 36
     - sign-off (goals)
     - met
   * - Equivalence with the patched RTL
     - proved
     - 14,617 of 14,617 registers
     - same
     - sign-off (equiv, rtl)
     - met
   * - Lookup capacity
     - 76.8 GB/s, 83.2 GB/s at 1.3 GHz
     - 76.8 GB/s
     - 76.8 at the bench's scale, 83.2 GB/s
     - bench, capacity run
     - met
   * - Hit latency without contention
     - 6 mclk cycles from the FIFO
     - at most 6 in every run, both simulators
     - same
     - own check (probe bench)
     - met
   * - Static IR drop per rail
     - 3%
     - 2.00% / 2.34%
     - 2.16% / 2.53%
     - sign-off
     - met
   * - Power at the workload, TT
     - at most 91.5 mW at 1.3 GHz
     - 81.27 mW
     - 84.81 mW
     - sign-off (goal)
     - met
   * - Hold buffers and delay cells
     - under 10% of cell area
     - 1.55%
     - 1.55%
     - own check
     - met
   * - Hold cells needed at no corner or mode
     - under 10%
     - 468 (19.3%)
     - same
     - own check
     - open (``signoff/pending``)
   * - Skew within each domain
     - 80 ps
     - 50.8 ps
     - 50.8 ps
     - own check
     - met
   * - Insertion delay
     - 350 ps
     - 288.4 ps func, 327.3 ps shift
     - same
     - own check
     - met
   * - SLVT share
     - at most 32%
     - 8.73%
     - 8.73%
     - own check
     - met
   * - Outline and boundary
     - equal to release 2.0's
     - equal in size, outline, 2,530 pins and every obstruction
     - same
     - own check (``make eco2-lef-compare``)
     - met
   * - Starting utilization
     - 52%
     - 53.9% (release 2.0's floorplan)
     - same
     - own check
     - open (``signoff/pending``)
   * - Macro clock pins
     - within 50 ps at SS
     - cache ways 53.2 to 54.4 ps
     - same
     - own check
     - open (``signoff/pending``)
   * - Signals on M1 to M7
     - M7
     - M7
     - M7
     - sign-off (routing)
     - met
   * - DRC, LVS
     - no marker beyond a stock block's
     - none
     - none
     - sign-off
     - met
   * - Scan, 8 chains within one flop, shift
     -
     - 8 x 1822 or 1823 flops, 3678 cycles without a wrong bit
     - same
     - own check
     - met
   * - Coverage, mutants
     - 90%, 85% of 30 and 70% of 20
     - 98.5% and 98.2%, 26 of 30, 19 of 20
     - same
     - sign-off
     - met
   * - Whole sign-off
     - SIGNOFF PASS
     - PASS, 31 passed (``--record``), ``--release`` PASS, 32 passed
     - PASS, 31 passed (``--record``), ``--release`` PASS, 32 passed
     - sign-off
     - met
   * - Both simulators, one stimulus
     - equal host request counts
     - 12 of 12 runs equal
     - 12 of 12 runs equal
     - own check
     - met
   * - Standard-cell area
     - at most 9,809 µm²
     - 10,894.8 µm² (release 2.0's cells)
     - same
     - own check
     - open (``signoff/pending``)

Flat timing across a hierarchy does not apply, because the block is one flat
level. The SRAMs have typical-only timing views, so every figure on a path
through them is an estimate, and so is every macro power figure. ASAP7
carries no antenna rules, so antennas are not checked (run records, Antenna check).

Sign-off
--------

Release 2.1's layout is R37, the metal-only stages on release 2.0's final
database with the mapping of commit a5dcae5. Its sign-off runs ran at
commits 9a3dda3 (record) and b9f8d54 (release), on one build in which
release 2.0's final DEF and GDS equal R32's. Release 2.1 is signed off at
both grades. Both release runs passed on a layout whose base layers equal
release 2.0's, and the project's checks passed at both grades. The work is
listed below.

- A clean clone of commit 07d5212 rebuilt release 2.0's final DEF and GDS
  with R32's checksums in 8 min 21 s, and release 2.1's stages from it in
  58 s with the working build's checksums. At commit a540448 ``make`` in that
  clone built release 2.1 to GDS with views, report and picture (3 min 43 s
  after release 2.0) and gave the same DEF, GDS, LEF and Liberty.
- R37: ``signoff run --record`` of both configurations gave ``SIGNOFF PASS
  norwood_pme_eco2_5200: 31 passed`` and ``SIGNOFF PASS norwood_pme_eco2: 31
  passed`` (antenna and levels not applicable), with frozen at 0 changes in
  ports, pins, pin order, outline, base layers and V5 to M9, no cell added,
  removed, moved or resized, and 36 nets routed again.
- R37: on the same build, ``signoff run --release`` gave ``SIGNOFF PASS
  norwood_pme_eco2_5200: 32 passed; not applicable: antenna, levels`` in 75
  minutes and ``SIGNOFF PASS norwood_pme_eco2: 32 passed; not applicable:
  antenna, levels`` in 72 minutes, side by side, each with the record
  compared and ``release`` true.
- The project's checks on release 2.1 passed at both grades: hold cells
  1.55% (468 needed at no corner or mode), SLVT 8.73%, clock report 6 of 6
  at each grade with the spare flop as a sink, scan flush of all 8 chains,
  the four-state reset check and the clock gate check on the patched copy,
  the probe bench in both simulators with equal host counts at both grades,
  and the abstract equal to release 2.0's (``make eco2-lef-compare``).
- The review of the change at 769 and 833 ps (design review, rows ECO2-1 to
  ECO2-8), each row fixed or stated, and the deliberate fault of the clear
  caught by the probe bench (``eco2_clear_register``, in sign-off's faults
  check).
- Mutants and coverage on the patched RTL: 26 of 30 and 19 of 20 caught,
  98.5% and 98.2%. The five survivors are release 2.0's, so there is no new
  one.

Open rows
---------

The project's own rows in ``signoff/pending`` give each open target with its
best figure and cause. Release 2.0's open rows stay with release 2.1's
figures, since a metal-only change keeps every cell:

- standard-cell area, 10,894.8 µm² against at most 9,809 µm²;
- hold cells needed at no corner or mode, 468 (19.3%) against under 10%,
  124 (5.1%) at the repair's 8 ps margin;
- starting utilization, 53.9% of the frozen outline against 52%;
- the two cache way groups of macro clock pins, 3.2 to 4.4 ps over the
  window's 50 ps at SS.

Not done, and weaknesses
------------------------

The following items were not done, or are weaknesses of release 2.1.

- ``make signoff`` from a clean checkout, with the four configurations of
  release 2.0 and 2.1 and the derivative's, was not run. It needs about five
  hours. Its parts ran apart: release 2.0's configurations in R34 and R35 on
  the same DEF and GDS, release 2.1's in R37, the derivative's in R40, and
  every project check above. Its total time is therefore not measured.
- The clear loses the events registered in the write's two mclk cycles (up
  to 8 a field), unlike ``ERR_STATUS`` (R36).
- The spare flop, its five decode gates and the nine forcing gates are not
  tested by scan, and the flop has no reset. All three resets must be
  asserted at power-up (integration notes, Resets).
- The sign-off bench cannot make a cache check event, so only the probe
  bench's parity run and the deliberate fault exercise the clear. No mutant
  of the sign-off draw fell in it.
- The bench does not place ``cclk_rst_n`` in the write's second mclk cycle.
- Release 2.1's LEF equals release 2.0's in every pin, shape and
  obstruction, but the two supply pins come first in the file.
- The ECO stage of release 2.0 keeps the weakness of R33 (its shift pass
  reads an extraction without the wires that its functional pass changed).
  The metal-only stages extract the spliced layout afresh before timing it,
  and the derivative's ECO stage routes and extracts its functional repairs
  before its shift pass (``ECO_SHIFT_ROUTED``). Release 2.0's stage runs as
  before, so its layout is unchanged.

Release 2.0
===========

Release 2.0 is a new full layout with release 1.2's function, ports, pin
positions and outline, a drop-in replacement signed off at both grades by
``signoff/norwood_pme.toml`` at 1.2 GHz with the specification's locked
limits and ``signoff/norwood_pme_5200.toml`` at 1.3 GHz with the locked 5200
limits. ``ID`` stays 0x504D_0002, since the grade is not visible to
software.

Change
------

The release was made as follows.

- Release 1.2's RTL change is part of the sources (``ERR_STATUS.cache_check``,
  ``CACHE_ERRORS``), and the bench and reference model are release 1.2's.
- The functional constraints take the mclk period from ``MCLK_PERIOD_PS``,
  and every other figure stays in picoseconds at both grades (specification,
  Speed grades, with each exception's reason at 769.23 ps).
  ``design_5200.json``, generated by ``scripts/grade_design.py``, gives the
  5200 grade's clocks and the bench's hclk phases at 769.23 ps.
- The RTL was retimed at the causes that the placed paths at 769.23 ps
  named, with every port's behaviour unchanged in every cycle and no added
  stage (R29, R30). The changes are registered copier requests, a command
  queue head picked by the previous pop, a one-hot tier queue pointer with a
  copy for each output lane, lane copies of the copier's tier bit, a
  nonzero-syndrome flag and a cache-write tag compare registered at L2, and
  narrowed late route steering.
- Placement times the macro clock pins with the tree's 27 ps lead (R30), and
  the tree stage searches every level of the mclk tree and every drive and
  flavour of the macro group buffers (R31).
- 100 groups of spare gates and a flop are fixed on a 15 µm grid, with
  inputs and flop clocks tied low, for metal-only changes (specification,
  Spare cells, and integration notes, Spare cells).
- The tier and west pins and the macros keep release 1.2's places, so the
  LEF abstract equals release 1.2's in size, outline and all 2,530 pins
  (``make lef-compare``, R31).

Placed timing at SS went from -121.2 ps (481 failing ends, release 1.2's RTL
at 769 ps, R28) to -17.4 ps (14 ends) through the RTL attempt (R29) and the
placement attempt (R30), inside the gate of -38 ps, and global route showed
no overflow. No threshold-voltage attempt was needed, since SLVT is 8.73% of
the cells.

Figures against release 1.2
---------------------------

The following table compares release 1.2 (R23, R25, R27) with release 2.0
(R32, rebuilt byte for byte and signed off again in R34) at each grade.
Slack is sign-off's, in picoseconds. The release 2.0 figures at 1.2 GHz come
from the whole 1.2 GHz runs and the project's checks at that grade. The hold
cells needed at no corner or mode come from the hold cell check as fixed in
R33, and release 1.2's figure is from the check before the fix. Release
1.2's clock figures (insertion, skew and macro clock pins) are those of
release 1.1's tree, which its ECO kept (R20, R21). Energy per mclk cycle is
the workload power times the period.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.2 (1.2 GHz)
     - Release 2.0 at 1.2 GHz
     - Release 2.0 at 1.3 GHz
   * - Setup, func, SS / TT / FF
     - +15.1 / +146.5 / +207.6
     - +88.5 / +175.8 / +219.5
     - +24.4 / +111.7 / +155.4
   * - Hold, func, SS / TT / FF
     - +16.2 / +12.7 / +4.3
     - +13.6 / +9.3 / +5.9
     - +13.6 / +9.3 / +5.9
   * - Hold, shift, SS / TT / FF
     - +8.1 / +6.5 / +1.2
     - +4.4 / +2.6 / +0.5
     - +4.4 / +2.6 / +0.5
   * - Hold cells (share of standard-cell area)
     - 2,147 (1.54%)
     - 2,423 (1.55%)
     - 2,423 (1.55%)
   * - Hold cells needed at no corner or mode
     - 359 (16.7%, check before the fix)
     - 470 (19.4%), 124 (5.1%) at the repair's 8 ps margin
     - same
   * - Spare cells
     - none
     - 100 groups, 1,800 cells, 193.9 µm²
     - same
   * - Power at the workload, TT
     - 80.4 mW
     - 81.3 mW
     - 84.8 mW (at most 91.5)
   * - Energy per mclk cycle
     - 67.0 pJ
     - 67.7 pJ
     - 65.2 pJ
   * - Static IR drop, VDD / VSS
     - 1.73% / 2.04%
     - 2.00% / 2.34%
     - 2.16% / 2.53%
   * - Standard-cell area, spares apart
     - 10,321.6 µm²
     - 10,894.8 µm²
     - 10,894.8 µm²
   * - SLVT share of cells
     - 4.62%
     - 8.73%
     - 8.73%
   * - mclk insertion, SS, func / shift (latest flop)
     - 299.8 / 340.8 ps
     - 288.4 / 327.3 ps
     - 288.4 / 327.3 ps
   * - Worst skew within a domain (flops, SS)
     - 40.0 ps
     - 50.8 ps
     - 50.8 ps
   * - Macro clock pins ahead of the mean flop
     - 3 of 6 groups short of 27 ps at FF
     - FF 28.1 to 36.7 ps, all in. SS 22.5 to 39.4 ps, cache ways 53.2 to
       54.4 ps (over 50)
     - same
   * - Scan chains
     - 7 x 1811 and 1 x 1812 flops
     - 8 x 1822 or 1823 flops
     - same

The area that release 2.0 adds against release 1.2 is stated apart. The
retiming and synthesis at 769 ps add about 560 µm² to the scan netlist at
the floorplan (9,852.8 against 9,289.4 µm²), and the spare cells add
193.9 µm², which every figure above counts apart.

Sign-off
--------

Release 2.0's layout is R32, built from commit 9963d31, with its views
committed in d533ae9. Its picture ``doc/layout.png`` is drawn by ``make
picture`` from ``flow/picture.tcl`` with routing and supply straps hidden. R34 rebuilt it from a clean checkout of 694c4dd, byte
for byte, with ``make signoff SIGNOFF_ARGS=--record`` as one command in 162
minutes (``SIGNOFF PASS norwood_pme_5200: 30 passed``, ``SIGNOFF PASS
norwood_pme: 30 passed``, ``make signoff: PASS``), and R35 ran the release
bars on that build (``SIGNOFF PASS ... 31 passed`` at each grade, ``release``
true). R33 fixed the project's hold cell check, which had clocked no register
behind a clock gate in shift mode. Release 2.0 stays buildable from every
commit of release 2.1 (``make`` builds it first) and from 32ff304, and its
figures in this section come from R32's layout as R34 and R35 ran it.

Release 1.2 and earlier
=======================

Release 1.2 added ``ERR_STATUS.cache_check`` and ``CACHE_ERRORS`` (0x094) as
an all-layer ECO on release 1.1's layout, with ``ID`` 0x504D_0002 (runs R23
to R26). It stays buildable from its commit 457e3af. ``git checkout 457e3af
&& make`` builds release 1.1 and then its ECO (``make eco1-layout``), and
``make signoff`` there checks both. Its last open item ran in R27, which was
``make signoff`` as one command on a fresh clone of 457e3af, with no lock
beside it. It gave ``make signoff: PASS`` with ``SIGNOFF PASS norwood_pme:
30 passed`` and ``SIGNOFF PASS norwood_pme_eco1: 31 passed`` (the lock check
N/A, since the lock now describes release 2.0), in 2 h 45 min, and rebuilt
the layouts of R23 with equal checksums.

Release 1.1 stays buildable from 4920448 (layout) and 219789f (R21), and
release 1.0 from 9f7a540 and 6847d45. The ECO scripts stay as the block's
tools for the next all-layer change (``eco/eco.mk``, ``flow/eco_*.tcl``,
``scripts/eco_cones.py``, ``scripts/eco_frozen.py``).

Derivative up to its second full pass
=====================================

The derivative ``norwood_pme_m64`` is release 2.1's sources with
``MIGRATIONS`` at 64. ``make m64-src`` applies release 2.1's patches to a
copy of the project and renames the top to ``norwood_pme_m64`` with 64 slots
as its default, and the copy's own targets then run at the 4800 grade in a
build folder of their own (``m64/m64.mk``). The RTL is frozen at commit
0124fb6, and the outline is derived from that netlist by the base part's
rule. This section gives its first pass, from RTL freeze to the second full
pass (R40). The specification (Derivative with 64 in-flight migrations)
gives its design.

Construction
------------

The derivative was built as follows.

- The descriptor bodies are banked over four ``fakeram_32x46`` by slot bit 5.
  The base part's ``u_source`` and ``u_target`` stay at module scope and hold
  slots 0 to 31, and ``gen_upper_bank`` holds slots 32 to 63. The one-cycle
  CAM gives each group of 16 slots its own copy of the L1 page register and
  of the L2 page, for a local compare and forward, and matches the copy
  contexts on the one-hot vector (``gen_wide_cam``). Both blocks are empty at
  16 slots, every other term is a constant select, and a slot count other
  than 16, 32 or 64 stops at elaboration.
- The base part is unchanged at every commit. ``make base-unchanged``
  compares release 2.0's netlist, placed and final DEF and GDS and release
  2.1's netlist and layout with the checksums of R32 and R37
  (``tests/base_part/release.sha256``), and CI compares the netlists and the
  placed DEF.
- Synthesis gives 71,174 cells and 17,388 registers against the plan's
  estimate of 67,000 and the ceiling of 134,000. The outline at 52% is a die
  of 291.49 x 195.48 µm (56,980.9 µm²), held by a die-area goal in the
  derivative's locked limits (at most 57,000 µm²). R39 and R40 ran with the
  project's earlier goal of at most 56,981 µm².
- The floorplan keeps the base part's data flow, with page-buffer and cache
  pairs for the south ports and the four descriptor macros and the bitmap in
  one column beside the CAM region. The region (5,001.1 µm² in three boxes
  from the inner corner) holds the table's registers and their cones, found
  by connectivity, through the first placement only. 87.4% of the table's
  flops stay in it, at a density of 56.0% (R38, P9). Pins keep the base
  part's sides and the grid the base part's rule, with 125 spare groups and 8
  scan chains of 2,170 or 2,171 flops.
- The ECO stage of the derivative routes and extracts its functional
  repairs before its shift pass, so that pass reads their wires (the
  weakness of R33, which release 2.0 keeps).
- The bench scales with the slot count that ``CONFIG`` reports. It takes
  every slot with a migrate waiting, makes a match in every slot (0, 31, 32
  and 63 among them) and reuse up to the highest, runs release 2.1's
  clearing cases, reads ``ID`` in the first access after every reset, and
  resets each domain alone and together with every slot taken.

Runs
----

The derivative's runs up to its second full pass are listed below.

- R38, placements P1 to P9: the CAM copies and the local forward took the
  placed worst slack at SS from -38.5 to -19.2 ps. The CAM region on the
  frozen netlist gave -11.6 ps (target -41.7 ps, 5% of the period) with the
  CAM paths at +64.6 ps.
- R39, first full pass and first whole sign-off: P5's placement, without
  the CAM region, went to GDS in 5 minutes. The run ended ``SIGNOFF FAIL``
  with 21 checks passed (setup +35.4 ps, hold +2.6 ps, no router or deck
  violation, die within its goal). Bench, coverage, mutants, gatesim, power,
  ir and the lookup goal failed on the bench's 16-to-32 slot range, and
  record on the missing row.
- R40, second full pass and whole sign-off: P9's placement went to GDS with
  the views. ``signoff run --record`` gave ``SIGNOFF PASS norwood_pme_m64: 30
  passed; not applicable: frozen, antenna, levels, record``, in about 100
  minutes on 8 jobs.
- A clean clone's ``make`` rebuilt release 2.0 and 2.1 in 633 s with the six
  layout checksums of R32 and R37, then stopped, because ``make
  base-unchanged`` did not yet build release 2.1's netlist, which it
  compares. With that fixed (commit 474025e), ``make`` went on in the same
  clone, matched all seven checksums and built the derivative to GDS, views
  and picture in 427 s, with the same DEF, GDS, LEF and Liberty as R40's
  layout.

Continuous integration times
============================

``make test`` is the test that CI runs. The following table gives each
clean-clone run of it that was timed.

=========  ==========  ======================================================
Commit     Time        Stage of the work
=========  ==========  ======================================================
1b4e904    740 s       before release 2.1
ac24036    923 s       before release 2.1
f33cc45    922 s       release 2.1, before the derivative
474025e    1,173 s     with the derivative's half beside the base part's,
                       while the deliberate faults of R40's sign-off ran
                       beside it for its first 10 minutes
=========  ==========  ======================================================
