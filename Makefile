# ==============================================================================
#  Makefile : Norwood-PME build, test and sign-off
# ==============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

PYTHON    ?= python3
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONFIG    := signoff/norwood_pme.toml

# Speed grades
# The layout is built at the 5200 grade and signed off at both. Every tool
# that reads the functional constraints takes the grade's mclk period from
# the environment.
GRADE_PERIOD_PS_4800 := 833.33
GRADE_PERIOD_PS_5200 := 769.23
MCLK_PERIOD_PS       ?= $(GRADE_PERIOD_PS_5200)
export MCLK_PERIOD_PS

# The 5200 grade's design description is generated from design.json. The
# capacity run's hclk (1.408 GHz, 13 periods to 12 of mclk) stays faster than
# mclk, and each run's hclk phase keeps every hclk edge at least 10 ps from
# an mclk edge over the bench's watchdog at 769.23 ps (specification, Speed
# grades).
GRADE_DESIGN_5200 = $(PYTHON) scripts/grade_design.py design.json --mclk-ns 0.76923 \
                    --run "capacity=+hclk_ps=710.05846 +hclk_phase_ps=30" \
                    --run "directed=+hclk_phase_ps=22" --run "reset_hclk=+hclk_phase_ps=22" \
                    --run "queues=+hclk_phase_ps=27" --run "reset_cclk=+hclk_phase_ps=27" \
                    --run "slots=+hclk_phase_ps=12" --run "reset_all=+hclk_phase_ps=12" \
                    --run "reset_mclk=+hclk_phase_ps=20" --run "random=+hclk_phase_ps=30" \
                    --run "reset_commit=+hclk_phase_ps=15"

include tools/tools.mk
include tb/bench.mk
include tests/clock_gates/clock_gates.mk
include tools/flow.mk
include tools/analysis.mk
-include tools/checks.mk
include model/model.mk

# Functional ECO tools. Release 2.1's metal-only stages (eco/eco2.mk,
# eco/spare.mk) act on release 2.0's layout and stay out of the build.
include eco/eco.mk

# Derivative with 64 in-flight migrations
include m64/m64.mk

.PHONY: all test design-5200 design-5200-check ci ci-base ci-m64 ci-benches ci-signoff-5200 ci-signoff ci-signoff-bench \
        ci-signoff-mutants ci-signoff-coverage ci-early ci-floorplan ci-host-count host-count \
        signoff picture clean

all: views picture m64

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

test: ci

# Every step of both parts is a target of one make, so all start at once and
# the layouts run beside the benches. Each tool's cores are set below or by
# its own settings. A sign-off bench is a Verilator build of one large file on
# one core for most of its time, so a run that would build three (bench,
# mutants and coverage) is split into runs of one build each. The
# derivative's mutants come last, when the other steps have left their cores.
CI_JOBS             ?= 16
CI_BENCH_JOBS       ?= 2
CI_MUTANTS_JOBS     ?= 6
CI_M64_MUTANTS_JOBS ?= 12
CI_COVERAGE_JOBS    ?= 2
CI_EARLY_JOBS       ?= 3

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci-m64 ci-base

ci-base: ci-signoff ci-benches pnr-place equiv-placed ci-early ci-floorplan design-5200-check mend-faults

design-5200:
	$(GRADE_DESIGN_5200) --out design_5200.json

design-5200-check:
	@mkdir -p build
	$(GRADE_DESIGN_5200) --out build/design_5200.json
	cmp build/design_5200.json design_5200.json

# The probe bench runs beside the sign-off bench, since its latency and parity
# runs need probes that sign-off's bench does not allow. Both simulators run
# the probe bench, and their host request counts must agree.
ci-benches: ci-signoff-5200 ci-host-count

ci-host-count: bench-probes bench-4state
	$(MAKE) --no-print-directory host-count

# Lock, design, bench, mutants and coverage at 1.2 GHz
ci-signoff: ci-signoff-bench ci-signoff-mutants ci-signoff-coverage

ci-signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(CI_BENCH_JOBS) --out build/signoff/ci

ci-signoff-mutants:
	signoff run $(CONFIG) --only mutants -j $(CI_MUTANTS_JOBS) --out build/signoff/ci_mutants

ci-signoff-coverage:
	signoff run $(CONFIG) --only coverage -j $(CI_COVERAGE_JOBS) --out build/signoff/ci_coverage

# The sign-off bench at the 5200 grade's clocks
ci-signoff-5200:
	signoff run $(CONFIG_5200) --only design,bench -j $(CI_BENCH_JOBS) --out build/signoff/ci_5200

# Every probe bench run must report the same host request counts in both
# simulators; a missing log or line fails.
host-count:
	$(PYTHON) scripts/host_count.py $(PROBE_DIR) $(BENCH_4STATE_DIR)

ci-early: pnr-place
	signoff run $(CONFIG) --early $(PNR_DIR)/placed.def -j $(CI_EARLY_JOBS) --out build/signoff/early

ci-floorplan: pnr-check

# The derivative: its RTL's sign-off bench, mutants and coverage, and its
# layout through placement with the floorplan check, the equivalence of the
# placed netlist and the early sign-off
ci-m64: m64-signoff-rtl m64-check m64-equiv m64-early

# ------------------------------------------------------------------------------
#  Deliberate faults of the mended defects
# ------------------------------------------------------------------------------

# Each patch puts one mended defect back into a copy of the RTL, and the bench
# run that covers it must fail in the four-state simulator with its message.
MEND_FAULT_DIR = build/mend_faults
MEND_FAULTS    = pm1_copy_handoff pm2_done_early pm3_base_cclk pm4_read_wdata pm5_cpl_assert pm6_base_gap

mend_run_pm1_copy_handoff = +test=reset_commit,+part=commit_hold
mend_says_pm1_copy_handoff = while the far tier holds the copy write
mend_run_pm2_done_early   = +test=reset_commit,+part=done_hold
mend_says_pm2_done_early   = before the near tier accepted its table write
mend_run_pm3_base_cclk    = +test=reset_commit,+part=table_base
mend_says_pm3_base_cclk    = is not TABLE_BASE
mend_run_pm4_read_wdata   = +test=workload
mend_says_pm4_read_wdata   = copy read on the .* not 0
mend_run_pm5_cpl_assert   = +test=reset_commit,+part=cpl_reset
mend_says_pm5_cpl_assert   = completion queue pushed while full
mend_run_pm6_base_gap     = +test=reset_cclk
mend_says_pm6_base_gap     = TABLE_BASE_LO after mclk reset, then cclk reset

.PHONY: mend-faults

mend-faults: $(addprefix mend-fault-,$(MEND_FAULTS))

mend-fault-%:
	rm -rf $(MEND_FAULT_DIR)/$*
	mkdir -p $(MEND_FAULT_DIR)/$*
	cp -r rtl $(MEND_FAULT_DIR)/$*/
	patch -s -p1 -d $(MEND_FAULT_DIR)/$* < tests/cases/fault_$*.patch
	@if $(MAKE) --no-print-directory bench-4state PROBE_RUNS="$(mend_run_$*)" BENCH_4STATE_DIR=$(MEND_FAULT_DIR)/$*/bench \
	     RTL_FILES="$(addprefix $(MEND_FAULT_DIR)/$*/,$(RTL_FILES))" > $(MEND_FAULT_DIR)/$*/make.log 2>&1; then \
	  echo "mend-faults: FAIL $* passed $(mend_run_$*)"; exit 1; \
	fi
	@grep -h -m 1 -e "$(mend_says_$*)" $(MEND_FAULT_DIR)/$*/bench/*.log > $(MEND_FAULT_DIR)/$*/caught.txt \
	  || { echo "mend-faults: FAIL $* failed $(mend_run_$*) without '$(mend_says_$*)'"; exit 1; }
	@echo "mend-faults: caught $* in $(mend_run_$*): $$(cat $(MEND_FAULT_DIR)/$*/caught.txt)"

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

# The project's checks at the 1.2 GHz grade run on the same layout with the
# grade's period, in folders of their own. The probe bench runs at the
# period of design.json (1.2 GHz) unless given the 5200 grade's.
CONFIG_5200      := signoff/norwood_pme_5200.toml
GRADE_4800       = MCLK_PERIOD_PS=$(GRADE_PERIOD_PS_4800) CHECKS_DIR=build/checks_4800
PROBE_RUNS_5200 := $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design_5200.json"))["bench"]["plusargs"]))') \
                   +test=parity,+hclk_phase_ps=20
GRADE_5200_BENCH = PROBE_PERIOD=0.76923 PROBE_RUNS="$(PROBE_RUNS_5200)" PROBE_DIR=build/bench_probes_5200 \
                   BENCH_4STATE_DIR=build/bench_4state_5200

.PHONY: hold-cells-4800 clock-report-4800 bench-probes-5200 bench-4state-5200 host-count-5200 lef-compare pin-positions

hold-cells-4800:
	$(MAKE) --no-print-directory hold-cells $(GRADE_4800)

clock-report-4800:
	$(MAKE) --no-print-directory clock-report $(GRADE_4800)

# Logs of runs that the grade no longer has would fail the host count.
bench-probes-5200:
	rm -f build/bench_probes_5200/*.log
	$(MAKE) --no-print-directory bench-probes $(GRADE_5200_BENCH)

bench-4state-5200:
	rm -f build/bench_4state_5200/*.log
	$(MAKE) --no-print-directory bench-4state $(GRADE_5200_BENCH)

host-count-5200:
	$(MAKE) --no-print-directory host-count $(GRADE_5200_BENCH)

# Release 2.0 keeps release 1.2's boundary. The base abstract is read from
# release 1.2's commit, so the check needs the repository's history.
LEF_BASE_COMMIT := 457e3af

# The tier and west pins of release 1.2, generated from its abstract
pin-positions:
	git show $(LEF_BASE_COMMIT):views/eco1/norwood_pme.lef > build/lef_base.lef
	$(PYTHON) scripts/pin_freeze.py build/lef_base.lef --release 1.2 --out flow/pin_positions.txt

lef-compare: views
	git show $(LEF_BASE_COMMIT):views/eco1/norwood_pme.lef > build/lef_base.lef
	$(PYTHON) scripts/lef_compare.py build/lef_base.lef $(VIEW_DIR)/norwood_pme.lef

# Every step runs even when one before it fails, and the run ends by naming
# each failure. Only the verdict SIGNOFF PASS counts as passed.
SIGNOFF_STEPS = views lef-compare mend-faults hold-cells vt-share clock-report scan-flush reset-sim clock-gates \
                bench-probes bench-4state host-count hold-cells-4800 clock-report-4800 \
                bench-probes-5200 bench-4state-5200 host-count-5200 \
                m64 m64-lef-compare m64-check m64-check-cases m64-benches m64-hold-cells m64-vt-share m64-clock-report \
                m64-scan-flush m64-reset-sim m64-clock-gates
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

# One whole sign-off at a time, since each fault and gate-level run builds a
# bench of several gigabytes and two runs side by side ran out of memory
define whole_signoff
	signoff run $(1) -j $(SIGNOFF_JOBS) --out build/signoff/$(2) $(3) > build/signoff/$(2).log 2>&1; \
	tail -n 3 build/signoff/$(2).log; \
	verdict=$$(grep -h "^SIGNOFF " build/signoff/$(2).log | tail -n 1); \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $(2)($${verdict:-no verdict})";; esac;
endef

# Both grades of the base part, then the derivative. Never run this target
# with make -n: its recipe calls make, so make runs it.
signoff:
	@mkdir -p build/signoff
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "make signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(call whole_signoff,$(CONFIG_5200),full_5200,$(SIGNOFF_ARGS)) \
	$(call whole_signoff,$(CONFIG),full,$(SIGNOFF_ARGS)) \
	$(call whole_signoff,$(M64_CONFIG),full_m64,$(SIGNOFF_ARGS)) \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

# ------------------------------------------------------------------------------
#  README picture
# ------------------------------------------------------------------------------

# Generated from the final layout by flow/picture.tcl, 800 pixels wide.
picture: doc/layout.png

doc/layout.png: $(PNR_DIR)/final.gds flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(PNR_DIR)/readme_picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/readme_picture.log; exit 1; }

clean:
	rm -rf build/*
