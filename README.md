# Norwood-PME

Norwood-PME is the page migration and remap engine of a two-tier CXL memory
expander, in ASAP7. Host request headers arrive on hclk (1.0 GHz), are
remapped from a host page to a device frame through a four-way remap cache,
and leave on the near or far DDR5 tier port on mclk. A migration copies a
4 KB page line by line from its source frame to its destination frame while
host traffic to the page goes on, and software starts migrations and reads
their completions over AXI4-Lite on cclk (mclk / 2). The block is one flat
level with SRAM macros behind access clock gates, on an L-shaped outline,
with 8 scan chains on scan_clk (100 MHz) and groups of spare cells for
metal-only changes. It comes in two parts from one set of sources.

<img src="doc/layout_m64.png" width="400" alt="Layout of norwood_pme_m64 with its macros and pin groups">

The picture is the derivative's final layout of R44, drawn by
`make m64-picture` with routing and supply straps hidden; macros too narrow
for their names carry a number explained in the notch. The base part's
layout of R43 is [doc/layout.png](doc/layout.png). The base part's layout was
built at commit bae0365 and rebuilt byte for byte from the scripts of commit
8507766; the derivative's was built at commit 8507766. A clean clone of
commit c1fafa0 rebuilt each part's netlist, final DEF and GDS byte for byte,
and the derivative's again at commit df8b143 from its tree stage on.

## 1. Parts

The following table compares the two parts. Both are built from one set of
sources with release 2.1's function and register map, so one driver serves
both, and the derivative's views name the cell `norwood_pme_m64`, so one chip
library can hold both. Releases 2.2 and 3.1 mend five defects of releases 2.1
and 3.0 (DONE before the table write, the commit before the last copy write
was taken, `TABLE_BASE` cleared by `cclk_rst_n` alone, data on copy reads,
and an overflow assertion after a cclk reset), [runs/R42.rst](runs/R42.rst),
and the clear of `TABLE_BASE` is judged at the reset pins, so that resets of
the two domains apart never clear it, [runs/R43.rst](runs/R43.rst). Release
3.1's layout has a sparser M6 grid over the bitmap and clock leaves split
across it, [runs/R44.rst](runs/R44.rst).

| | Base part `norwood_pme` | Derivative `norwood_pme_m64` |
|---|---|---|
| In-flight migrations (`MIGRATIONS`, `CONFIG` bits 7:0) | 16 | 64 |
| Release | 2.2, a full layout from the mended sources | 3.1, a full layout from the mended sources |
| Earlier releases | 2.0 (full layout), 2.1 (metal-only change on 2.0) | 3.0 |
| Grades | 4800 (mclk 1.2 GHz) and 5200 (mclk 1.3 GHz) from one layout | 4800 only |
| Macros | 11: 4 cache ways, 4 page buffers, 1 bitmap, 2 descriptor bodies | 13: the same with 4 descriptor bodies, banked by slot bit 5 |
| Die box (L without its northeast quarter) | 271.73 x 182.52 µm, 49,595.8 µm², release 1.2's abstract | 291.49 x 195.48 µm, 56,980.9 µm², release 3.0's abstract |
| Sign-off configurations | `norwood_pme{,_5200}.toml` | `norwood_pme_m64.toml` |
| State | 2.2 signed off at both grades (R43): SIGNOFF PASS `norwood_pme` and `norwood_pme_5200` | 3.1 signed off (R44): SIGNOFF PASS `norwood_pme_m64` |

Release 2.1's metal-only stages (`eco/eco2.mk`, `eco/spare.mk`, the patches
in `eco/`) and its configurations `signoff/norwood_pme_eco2*.toml` act on
release 2.0's layout from the sources before the mends. They stay in the
tree outside the build and CI, and run at commit 67957f8.

## 2. Targets and results

The following table gives the specification's targets against releases 3.1
and 2.2. Release 3.1's figures come from R44's layout (built at commit
8507766) and its sign-off run at commit 3510247, and release 2.2's from
R43's layout (built at commit bae0365) and its sign-off runs at commits
4834065 and 1ac2b9c.
Slack is sign-off's, in ps, as SS / TT /
FF. "Own" marks the project's checks, and every other figure is from
`signoff`. Hold, area and the project's checks of the base part are the same
layout at both grades. Each run's sign-off figures stand in
[runs/signoff.csv](runs/signoff.csv), and releases 3.0 and 2.1 are in
[doc/history.rst](doc/history.rst).

| Target | Limit | 3.1 | 2.2 at 4800 | 2.2 at 5200 | Source |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | R44, R43 |
| Setup, func | 0 ps | +13.7 / +155.5 / +197.8 | +73.3 / +162.4 / +210.6 | +9.2 / +98.3 / +146.5 | R44, R43 |
| Hold, func | 0 ps | +27.7 / +18.4 / +7.6 | +18.6 / +15.8 / +5.8 | same | R44, R43 |
| Hold, shift | 0 ps | +22.7 / +16.4 / +8.0 | +15.6 / +13.1 / +4.0 | same | R44, R43 |
| Deliberate faults | caught | 2 of 2 | 12 of 12 | 12 of 12 | R44, R43 |
| Mended defects' faults (own) | caught | 6 of 6 (`make mend-faults`, base sources) | 6 of 6 | 6 of 6 | R43 |
| Cells after synthesis | at most 134,000 (3.1), 94,000 (2.2) | 71,123 | 58,430 | 58,430 | R44, R43 |
| Die area | at most 57,000 µm² (3.1), 49,600 µm² (2.2) | 56,980.9 µm² | 49,595.8 µm² | same | R44, R43 |
| Lookup capacity | 76.8 GB/s (83.2 GB/s at 5200) | 76.8 GB/s | 76.8 GB/s | 83.2 GB/s | R44, R43 |
| Hit latency without contention (own) | 6 mclk cycles from the FIFO | probe bench passed, both simulators, 13 runs | probe bench passed, both simulators, 13 runs | probe bench passed, both simulators, 13 runs | R44 |
| Static IR drop, VDD / VSS | 3% per rail | 2.35% / 2.47% | 2.13% / 2.16% | 2.26% / 2.31% | R44, R43 |
| Power at the workload, TT | at most 91.5 mW at 5200, none at 4800 | 96.02 mW | 81.16 mW | 84.48 mW | R44, R43 |
| Coverage, lines / branches | 90% | 98.58% / 98.29% | 98.57% / 98.28% | 98.57% / 98.28% | R44, R43 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | R44, R43 |
| Signals, DRC, LVS | M1 to M7, no marker beyond a stock block's | met (0 violations; DRC, LVS and routing checks passed) | met (0 violations, 0 opens or shorts, no net above M7) | same | R44, R43 |
| Boundary (own) | the frozen abstract | equal to release 3.0's, 2,530 pins | equal to release 1.2's, 2,530 pins | same | R44, R43 |
| Starting utilization (own) | 52% | 52.01% | 53.93% (open) | same | R44, R43 |
| Hold buffers and delay cells (own) | under 10% of cell area | 1.35% | 1.33% | same | R44, R43 |
| Hold cells needed at no corner or mode (own) | under 10% | 579 (24.0%) (open) | 431 (22.2%) (open) | same | R44, R43 |
| Skew within each domain (own) | 80 ps | 47.5 ps (mclk, SS) | 47.5 ps (mclk, SS) | same | R44, R43 |
| Insertion delay, func / shift (own) | 350 ps | 290.3 / 327.6 ps | 291.5 / 331.3 ps | same | R44, R43 |
| SLVT share (own) | at most 32% | 5.31% | 7.23% | same | R44, R43 |
| Macro clock window (own) | at least 27 ps ahead at FF, at most 50 ps at SS | 10 of 14 pins outside (open) | 6 of 12 pins over at SS, by 1.6 to 8.9 ps (open) | same | R44, R43 |
| Scan shift, 8 chains (own) | all chains flush | 8 x 2,173 or 2,174, passed | 8 x 1,826 or 1,827, passed | same | R44, R43 |
| Standard-cell area (own) | at most 9,809 µm² (base part) | 13,117.7 µm² (no limit) | 10,895.0 µm² (open) | same | R44, R43 |

The SRAMs have typical-only timing views, so every figure on a path through
them is an estimate, and so is every macro power figure. Flat timing across
a hierarchy does not apply to this flat block, and ASAP7 has no antenna
rules (run records, Antenna check).

## 3. Closed and open

Closed:

- Release 2.2 is signed off at both grades on R43's layout:
  `signoff run signoff/norwood_pme.toml` gave `SIGNOFF PASS norwood_pme: 30
  passed` and `signoff run signoff/norwood_pme_5200.toml` gave `SIGNOFF PASS
  norwood_pme_5200: 30 passed` ([runs/R43.rst](runs/R43.rst)).
  Those whole runs were made before the four-state bench's first-error fix
  (commit 6fec263) and the bench's edge-test fix (commit 972f831). On the
  fixed bench, `signoff run signoff/norwood_pme.toml --record` at commit
  0d10d2f gave `SIGNOFF PASS norwood_pme: 30 passed` again with the same
  figures (R44); the 1.3 GHz whole run was not repeated, and CI runs its
  sign-off bench on the fixed bench.
- Release 3.1 is signed off on R44's layout: `signoff run
  signoff/norwood_pme_m64.toml` gave `SIGNOFF PASS norwood_pme_m64: 30
  passed` ([runs/R44.rst](runs/R44.rst)). R43's layout of the same sources
  had failed the clock slew and maximum slew limits on wires routed around
  the bitmap's ends; R44's grid takes the bitmap's M6 pairs to the core
  pitch and its tree stage splits clock leaves across gaps over 8 µm, which
  brought the worst clock pin to 34.0 ps at TT (against 60 ps) and left no
  pin over the 320 ps slew limit.
- The five defects of releases 2.1 and 3.0 are mended at their cause in the
  one set of sources ([runs/R42.rst](runs/R42.rst)), and review row M-1, the
  clear of `TABLE_BASE` by an mclk reset followed within about 4 ns by a cclk
  reset, is fixed: both reset inputs pass through one synchronizer and the
  base clears only when both are low at one cclk edge. Each of the six has a
  bench test that failed on the sources before its fix and a deliberate
  fault that puts it back (`make mend-faults`, 6 of 6 caught); the bench
  model's reset rule of row M-2 now samples the inputs at cclk edges.
- Both layouts rebuild byte for byte from a clean clone (netlist, final DEF
  and GDS of each part, R44), and each keeps its frozen abstract: the base
  part release 1.2's (`make lef-compare`) and the derivative release 3.0's
  (`make m64-lef-compare`), so releases 2.2 and 3.1 drop into the places of
  2.1 and 3.0.
- The project's checks passed on both final layouts: floorplan check (and
  the derivative's faulty copies), hold cells (1.33% and 1.35% of
  standard-cell area) with the report by cause at SS, TT and FF, SLVT share,
  the clock report of both parts in both modes at SS, TT and FF (the
  derivative's latest register 327.6 ps from `scan_clk` at SS, against R43's
  356.5 ps), scan flush of 8 chains, four-state reset, clock gates, and the
  probe bench's 13 runs in both simulators with equal host request counts
  (at 16 slots at both grades and at 64 slots, the hit latency at most 6
  mclk edges from the FIFO head), the host counts with the bench fix of
  commit 972f831 (R44).

Open:

- The project's own targets still missed stand in `signoff/pending` with
  their figures and attempts: for the base part the standard-cell area, the
  hold cells needed at no corner or mode (22.2%), the starting utilization
  (53.93%) and six macro clock pins over the window at SS; for the
  derivative the macro clock window (10 of 14 pins outside, R43 8) and the
  hold cells needed at no corner or mode (24.0%).
- Review rows DV-20 (the bitmap's read paths) and DV-21 (global route over
  the adjusted capacity in the south band, 14,520 gcell edges in the base
  part and 9,460 in the derivative after R44's grid change, all with free
  tracks) are stated, not traced.
- The surviving mutants have no port-level test that kills them.
- Sign-off's faults run each planted defect's bench run in the four-state
  simulator rather than the sign-off bench, to keep a whole run near an
  hour; the sign-off bench runs the same tests on the clean sources.
- `make test` and `make signoff` were not run as single commands from a
  clean clone on the release commits; their parts were run one by one on the
  build (R43, R44). The protocol models were not run again after the fixes
  (`rumur` is not installed on this machine).

## 4. Commands

The table below lists the main make targets. Every result goes under
`build/`, which should be a symbolic link to a scratch disk before the first
run.

| Command | What it does | Results |
|---|---|---|
| `make test` | the test that CI runs (`.ci/run`), the base part and the derivative side by side: RTL sign-off (bench, mutants, coverage), flow through placement, equivalence of the placed netlist, early sign-off, floorplan check, and for the base part also the probe benches in both simulators and the faults of the mended defects (`make mend-faults`) | `build/signoff/ci*/`, `build/signoff/*early/`, `build/pnr/`, `build/m64/` |
| `make` | the base part to GDS with views and picture, and the derivative (`make m64`) | `build/pnr/`, `build/m64/` |
| `make signoff` | everything above, the project's checks on every layout, then the whole sign-off of the base part at both grades and the derivative's, one at a time, naming every failed step. `SIGNOFF_ARGS=--record` records the runs. Never run it with `make -n`, since its recipe calls make | `build/signoff/full*/`, `build/checks*/` |
| `make m64`, `m64-src`, `m64-synth`, `m64-place`, `m64-check`, `m64-gds`, `m64-views` | the derivative's copy of the sources, synthesis, layout stages, floorplan check, GDS and views (`m64/m64.mk`) | `build/m64/src/build/`, views copied to `views/m64/` |
| `make m64-benches`, `m64-equiv`, `m64-early`, `m64-signoff-rtl` | the derivative's probe bench in both simulators, equivalence, early sign-off and RTL sign-off | `build/m64/src/build/` |
| `make views`, `make views-update` | the base part's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and their copy into `views/` | `build/pnr/views/` |
| `make mend-faults` | each mended defect and the `TABLE_BASE` fix put back into a copy of the RTL (`tests/cases/fault_pm*.patch`, six patches), whose bench run must fail in the four-state simulator with its message | `build/mend_faults/` |
| `make model` | the protocol models, outside CI | |
| `make lef-compare`, `pin-positions`, `m64-lef-compare`, `m64-pin-positions` | each part's boundary against its frozen abstract (release 1.2's, release 3.0's) and the pin tables from them (they read those releases' commits, so they need the history) | |
| `make design-5200`, `hold-replay`, `eco-src`, `eco-layout` | writes `design_5200.json`, repeats the ECO stage's hold repair on the routed database (R33), and the all-layer ECO tools of release 1.2 (`eco/eco.mk`) | |

`signoff run signoff/NAME.toml` is the sign-off of one configuration, and
writes its report to `build/signoff/NAME/` unless `--out` names another
folder.

## 5. Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions, together
with OpenROAD, KLayout, Verilator and Python 3. `make model` needs the
`rumur` package.

## 6. Documents

The block's documents are listed in the following table.

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, lookup pipeline, memories, clocks and grades, resets, scan, floorplan, spare cells, grid, clock structure, and the derivative |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome wherever requests meet |
| [doc/protocol.rst](doc/protocol.rst) | the protocol models and the rules they settled |
| [doc/integration.rst](doc/integration.rst) | integration notes: clock pins, resets, scan, spare cells, power and feed points, the notch, port budgets, and the derivative's cell, outline, pins and grid |
| [doc/design_review.rst](doc/design_review.rst) | review findings with the test, run or deliberate fault that covers each |
| [doc/history.rst](doc/history.rst) | releases 1.0 to 3.0 with every figure's run and commit |
| [runs/README.rst](runs/README.rst) | the table of runs, with a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |
