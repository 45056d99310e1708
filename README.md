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

The picture is the derivative's final layout of R41 (commit 35cb207), drawn
by `make m64-picture` with routing and supply straps hidden; macros too
narrow for their names carry a number explained in the notch. The base part's
layout of release 2.0 (R32) is [doc/layout.png](doc/layout.png).

## 1. Parts

The following table compares the two parts. The derivative has release
2.1's function and register map, so one driver serves both, and its views
name the cell `norwood_pme_m64`, so one chip library can hold both.

| | Base part `norwood_pme` | Derivative `norwood_pme_m64` |
|---|---|---|
| In-flight migrations (`MIGRATIONS`, `CONFIG` bits 7:0) | 16 | 64 |
| Releases | 2.0 (full layout), 2.1 (metal-only change on 2.0) | 3.0 |
| Grades | 4800 (mclk 1.2 GHz) and 5200 (mclk 1.3 GHz) from one layout | 4800 only |
| Macros | 11: 4 cache ways, 4 page buffers, 1 bitmap, 2 descriptor bodies | 13: the same with 4 descriptor bodies, banked by slot bit 5 |
| Die box (L without its northeast quarter) | 271.73 x 182.52 µm, 49,595.8 µm² | 291.49 x 195.48 µm, 56,980.9 µm² |
| Sign-off configurations | `norwood_pme{,_5200}.toml`, `norwood_pme_eco2{,_5200}.toml` | `norwood_pme_m64.toml` |
| State | 2.1 signed off at both grades (R37) | 3.0 signed off (R41: record at 35cb207, release at 23c4bef), RTL frozen at 0124fb6 |

## 2. Targets and results

The following table gives the specification's targets against release 3.0
and release 2.1. The 3.0 column is R41's layout (commit 35cb207), the
derivative's third full pass, signed off with `--record` at 35cb207 and with
`--release` at 23c4bef.
The 2.1 columns are R37's layout, signed off at commits 9a3dda3 (record) and
b9f8d54 (release), and hold, area and the project's checks are the same
layout at both grades. Slack is sign-off's, in ps, as SS / TT / FF. "Own"
marks the project's checks, and every other figure is from `signoff`. The
records are [R41](runs/R41.rst) and [R37](runs/R37.rst), and each run's
sign-off figures stand in [runs/signoff.csv](runs/signoff.csv).

| Target | Limit | 3.0 | 2.1 at 4800 | 2.1 at 5200 | Source run |
|---|---|---|---|---|---|
| Setup, func | 0 ps | +20.7 / +154.3 / +211.2 | +88.5 / +175.8 / +219.5 | +24.4 / +111.7 / +155.4 | R41, R37 |
| Hold, func | 0 ps | +20.7 / +14.9 / +4.8 | +12.8 / +9.3 / +5.9 | same | R41, R37 |
| Hold, shift | 0 ps | +9.0 / +11.3 / +4.8 | +4.4 / +2.6 / +0.5 | same | R41, R37 |
| Whole sign-off | SIGNOFF PASS | PASS, 30 passed (`--record`), 31 with `--release` | PASS, 31 passed, and 32 with `--release` | same | R41, R37 |
| Deliberate faults | caught | 2 of 2 (review row DV-2) | caught (`eco2_clear_register`) | same | R41, R37 |
| Cells after synthesis | at most 134,000 (3.0), 94,000 (2.1) | 71,161 | 58,575 | 58,575 | R41, R37 |
| Die area | at most 57,000 µm² (3.0), 49,600 µm² (2.1) | 56,980.9 µm² | 49,595.8 µm² | same | R41, R37 |
| Lookup capacity | 76.8 GB/s (83.2 GB/s at 5200) | 76.8 GB/s | 76.8 GB/s | 83.2 GB/s | R41, R37 |
| Hit latency without contention (own) | 6 mclk cycles from the FIFO | probe bench passed, both simulators, 12 runs | met in every run | same | R41, R37 |
| Static IR drop, VDD / VSS | 3% per rail | 2.35% / 2.11% | 2.00% / 2.34% | 2.16% / 2.53% | R41, R37 |
| Power at the workload, TT | at most 91.5 mW at 5200, none at 4800 | 95.48 mW | 81.27 mW | 84.81 mW | R41, R37 |
| Coverage, lines / branches | 90% | 98.55% / 98.23% | 98.5% / 98.2% | same | R41, R37 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | same | R41, R37 |
| Signals, DRC, LVS | M1 to M7, no marker beyond a stock block's | met | met | met | R41, R37 |
| Placed worst setup at SS | within 5% of the period (-41.7 ps at 4800) | -10.8 ps | n/a (metal-only) | n/a | R41 |
| CAM region (own) | about 5,000 µm² at the inner corner, compact, strip kept free | 5,156.7 µm² in one 65.0 x 79.4 µm box, 57.4% dense, 90.1% of the table's flops | n/a | n/a | R41 |
| Starting utilization (own) | 52% | 52.0% (rows 51.996%) | 53.9% (open) | same | R41, R32 |
| Hold buffers and delay cells (own) | under 10% of cell area | 1.27% | 1.55% | 1.55% | R41, R37 |
| Hold cells needed at no corner or mode (own) | under 10% | 583 (25.0%) (open) | 468 (19.3%) (open) | same | R41, R37 |
| Skew within each domain (own) | 80 ps | 35.6 ps (mclk, SS) | 50.8 ps | 50.8 ps | R41, R32 |
| Insertion delay, func / shift (own) | 350 ps | 280.2 / 320.4 ps | 288.4 / 327.3 ps | same | R41, R32 |
| SLVT share (own) | at most 32% | 3.68% | 8.73% | 8.73% | R41, R37 |
| Macro clock window (own) | at least 27 ps ahead at FF, at most 50 ps at SS | 10 of 14 pins outside (open) | cache ways 53.2 to 54.4 ps at SS (open) | same | R41, R32, R37 |
| Scan shift, 8 chains (own) | all chains flush | 8 x 2,170 or 2,171, passed | 8 x 1,822 or 1,823, passed | same | R41, R37 |
| Standard-cell area (own) | at most 9,809 µm² (base part) | 13,212.1 µm² (no limit) | 10,894.8 µm² (open) | same | R41, R32 |
| Metal-only change | frozen layers, no cell changed, at most 72 nets | n/a | 0 changes, 0 cells, 36 nets | same | R37 |
| Base part unchanged (own) | 7 checksums equal | 7 of 7 (`make base-unchanged` after each shared flow change of R41) | n/a | n/a | R41 |

The SRAMs have typical-only timing views, so every figure on a path through
them is an estimate, and so is every macro power figure. Flat timing across
a hierarchy does not apply to this flat block, and ASAP7 has no antenna
rules (run records, Antenna check). The 2.1 figures marked R32 are release
2.0's, measured on R32's layout, since the metal-only change keeps every
cell and adds one sink to one mclk leaf net. The full history
of each release's figures is in [doc/history.rst](doc/history.rst).

## 3. Closed and open

Closed:

- Release 3.0, the derivative `norwood_pme_m64`, is signed off: R41's layout
  passed `signoff run signoff/norwood_pme_m64.toml --record` at 35cb207 and
  `--release` at 23c4bef, and every check that the base part runs on its layout
  passed on it (floorplan check, hold cells, SLVT share, clock report in both
  modes at SS, TT and FF, scan flush, four-state reset, clock gates, probe
  bench in both simulators), [runs/R41.rst](runs/R41.rst). Its LEF and
  Liberty views are in `views/m64/`.
- The derivative's floorplan review rows DV-7 to DV-11 are fixed in R41: the
  pipeline strip beside the notch holds the request FIFO, the CAM region is
  one compact box west of it, the floorplan check fails on spare groups,
  pin spacing, FIFO distance and region shape (each seen failing on a faulty
  copy), and the grid's pitches were derived again for the CAM region
  ([doc/design_review.rst](doc/design_review.rst), section Floorplan of the
  derivative).
- Release 2.1 is signed off at both grades (R37, mapping a5dcae5, runs at
  9a3dda3 and b9f8d54). Release 2.0 is R32's layout (9963d31), signed off
  again in R34 and R35. Both rebuild byte for byte at every commit of R41
  (`make base-unchanged`).

Open:

- `make signoff` of all five configurations as one command from a clean
  clone has not been run on the release 3.0 commit.
- `make test` passed in a clean clone with an empty HOME in 1,027 s at
  f4dd65f, with every step of both parts in one make, measured while layout
  runs shared the machine; that is above the 1,000 s aim, and no run on an
  idle machine was made. It was not timed again after R41's flow changes.
- Two of the project's own targets are missed by the derivative and stand in
  `signoff/pending` with their attempts: the macro clock window
  (`macro_clock_window_m64`) and the hold cells needed at no corner or mode
  (`hold_cells_not_needed_m64`).
- Review rows DV-20 (the bitmap's read paths, the worst setup paths) and
  DV-21 (global route overflow in the south band) are stated, not traced.
- The five surviving mutants are the base part's, and no port-level test
  kills them.
- Open for the base part, as the project's rows in `signoff/pending`:
  standard-cell area, hold cells needed at no corner or mode, starting
  utilization and the cache ways' macro clock pins.

## 4. Commands

The table below lists the main make targets. Every result goes under
`build/`, which should be a symbolic link to a scratch disk before the first
run.

| Command | What it does | Results |
|---|---|---|
| `make test` | the test that CI runs (`.ci/run`), the base part and the derivative side by side: RTL sign-off (bench, mutants, coverage), flow through placement, equivalence of the placed netlist, early sign-off, floorplan check, and for the base part also the probe benches in both simulators and the netlist and placed DEF checksums | `build/signoff/ci*/`, `build/signoff/*early/`, `build/pnr/`, `build/m64/` |
| `make` | release 2.0 to GDS with views and picture, release 2.1's metal-only stages (`make eco2`), `make base-unchanged`, and the derivative (`make m64`) | `build/pnr/`, `build/eco2/`, `build/m64/` |
| `make signoff` | everything above, the project's checks on every layout, then the whole sign-off of the four base configurations two at a time and the derivative's, naming every failed step. `SIGNOFF_ARGS=--record` records the runs. Never run it with `make -n`, since its recipe calls make | `build/signoff/full*/`, `build/checks*/` |
| `make m64`, `m64-src`, `m64-synth`, `m64-place`, `m64-check`, `m64-gds`, `m64-views` | the derivative's copy of the sources, synthesis, layout stages, floorplan check, GDS and views (`m64/m64.mk`) | `build/m64/src/build/`, views copied to `views/m64/` |
| `make m64-benches`, `m64-equiv`, `m64-early`, `m64-signoff-rtl` | the derivative's probe bench in both simulators, equivalence, early sign-off and RTL sign-off | `build/m64/src/build/` |
| `make views`, `make views-update` | the base part's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and their copy into `views/` | `build/pnr/views/` |
| `make base-unchanged` | the base part's netlists and layouts against `tests/base_part/release.sha256` | |
| `make eco2`, `spare-*`, `eco2-*` | release 2.1's metal-only stages and checks (`eco/spare.mk`, `eco/eco2.mk`) | `build/eco2/` |
| `make model` | the protocol models, outside CI | |
| `make lef-compare`, `pin-positions` | the boundary against release 1.2's abstract and the pin table from it (both read release 1.2's commit, so they need the history) | |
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
| [doc/history.rst](doc/history.rst) | releases 1.0 to 2.1 and the derivative up to R40, with every figure's run and commit |
| [runs/README.rst](runs/README.rst) | the table of runs, with a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |
