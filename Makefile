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

# The 5200 grade's design description is generated from design.json, with
# the capacity run's hclk kept faster than mclk.
GRADE_DESIGN_5200 = $(PYTHON) scripts/grade_design.py design.json --mclk-ns 0.76923 --capacity-hclk-ps 740

include tools/tools.mk
include tb/bench.mk
include tests/clock_gates/clock_gates.mk
include tools/flow.mk
-include tools/checks.mk
include model/model.mk

# Functional ECO tools
include eco/eco.mk

.PHONY: all test design-5200 design-5200-check ci ci-benches ci-signoff ci-early ci-floorplan host-count signoff picture clean

all: views picture

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

test: ci

# The probe bench runs beside the sign-off bench, since its latency and parity
# runs need probes that sign-off's bench does not allow. Both simulators run
# the probe bench, and their host request counts must agree.
ci: design-5200-check ci-benches pnr-place equiv-placed ci-early ci-floorplan

design-5200:
	$(GRADE_DESIGN_5200) --out design_5200.json

design-5200-check:
	@mkdir -p build
	$(GRADE_DESIGN_5200) --out build/design_5200.json
	cmp build/design_5200.json design_5200.json

ci-benches:
	$(MAKE) --no-print-directory -j 3 ci-signoff bench-probes bench-4state
	$(MAKE) --no-print-directory host-count

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# Every probe bench run must report the same host request counts in both
# simulators; a missing log or line fails.
host-count:
	$(PYTHON) scripts/host_count.py $(PROBE_DIR) $(BENCH_4STATE_DIR)

ci-early: pnr-place
	signoff run $(CONFIG) --early $(PNR_DIR)/placed.def --out build/signoff/early

ci-floorplan: pnr-check

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

# Every step runs even when one before it fails, and the run ends by naming
# each failure. Only the verdict SIGNOFF PASS counts as passed.
SIGNOFF_STEPS = views hold-cells vt-share clock-report scan-flush reset-sim bench-probes bench-4state \
                host-count clock-gates
SIGNOFF_ARGS ?=

define whole_signoff
	signoff run $(1) --out build/signoff/$(2) $(3) 2>&1 | tee build/signoff/$(2).log; \
	verdict=$$(grep -h "^SIGNOFF " build/signoff/$(2).log | tail -n 1); \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $(2)($${verdict:-no verdict})";; esac;
endef

signoff:
	@mkdir -p build/signoff
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "make signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(call whole_signoff,$(CONFIG),full,$(SIGNOFF_ARGS)) \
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
