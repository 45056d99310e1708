# ==============================================================================
#  Makefile : Norwood-PME build, test and sign-off
# ==============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

PYTHON    ?= python3
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONFIG    := signoff/norwood_pme.toml

include tools/tools.mk
include tools/flow.mk
-include tools/checks.mk
include model/model.mk

.PHONY: all test ci ci-signoff ci-early ci-floorplan signoff own-signoff picture clean

all: views picture

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

test: ci

ci: ci-signoff pnr-place equiv-placed ci-early ci-floorplan

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci-early: pnr-place
	signoff run $(CONFIG) --early $(PNR_DIR)/placed.def --out build/signoff/early

ci-floorplan: pnr-check

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

signoff: views own-checks reset-sim
	signoff run $(CONFIG) --out build/signoff/full

# ------------------------------------------------------------------------------
#  README picture
# ------------------------------------------------------------------------------

# Generated from the final layout by flow/picture.tcl at half a micron a pixel.
picture: doc/layout.png

doc/layout.png: $(PNR_DIR)/final.gds flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(PNR_DIR)/readme_picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/readme_picture.log; exit 1; }

clean:
	rm -rf build/*
