# ==============================================================================
#  m64.mk : derivative with 64 in-flight migrations
# ==============================================================================

# The derivative is release 2.1's sources with MIGRATIONS at 64 and its top
# named norwood_pme_m64. Its copy of the project holds those sources and runs
# the project's own targets in a build folder of its own, at the 4800 grade.
M64_DIR    := build/m64
M64_SRC    := $(M64_DIR)/src
M64_TOP    := norwood_pme_m64
M64_CONFIG := signoff/norwood_pme_m64.toml
M64_VARS   ?= SYNTH_TOP=$(M64_TOP) PNR_TOP=$(M64_TOP) MCLK_PERIOD_PS=$(GRADE_PERIOD_PS_4800) PNR_THREADS=8
M64_MAKE    = $(MAKE) --no-print-directory -C $(M64_SRC) $(M64_VARS)

.PHONY: m64 m64-src m64-synth m64-bench-probes m64-bench-4state m64-host-count m64-benches \
        m64-floorplan m64-place m64-check m64-cts m64-route m64-droute m64-eco m64-gds

m64: m64-views m64-picture

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

# Built afresh beside the copy and synchronised by content, so unchanged files
# keep their dates and the copy's stages stay built.
m64-src: $(M64_DIR)/design.json

$(M64_DIR)/design.json: $(ECO_DIR)/design.json scripts/m64_sources.py FORCE
	rm -rf $(M64_DIR)/src.new
	mkdir -p $(M64_DIR)/src.new $(M64_SRC)/build
	rsync -r --exclude /build $(ECO_SRC)/ $(M64_DIR)/src.new/
	$(PYTHON) scripts/m64_sources.py $(M64_DIR)/src.new --prefix $(M64_SRC) --out $@.new
	rsync -rc --delete --exclude /build $(M64_DIR)/src.new/ $(M64_SRC)/
	rm -rf $(M64_DIR)/src.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
#  Synthesis and simulation
# ------------------------------------------------------------------------------

m64-synth: m64-src
	$(M64_MAKE) synth

m64-bench-probes: m64-src
	$(M64_MAKE) bench-probes

m64-bench-4state: m64-src
	$(M64_MAKE) bench-4state

m64-host-count: m64-src
	$(M64_MAKE) host-count

# Probe bench in both simulators at 64 slots, then the host request counts of
# the two compared
m64-benches: m64-src
	$(M64_MAKE) bench-probes
	$(M64_MAKE) bench-4state
	$(M64_MAKE) host-count

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------

# The base part's stages run in the copy, with the derivative's own scripts
# for the outline, the macros and CAM region, the pins, the release of the
# CAM region after the first placement and the placement reports.
M64_PNR    := $(M64_SRC)/build/pnr
M64_LAYOUT := PNR_NETLIST=build/syn/$(M64_TOP).v FLOORPLAN_TCL=flow/m64/floorplan.tcl \
              MACROS_TCL=flow/m64/macros.tcl PINS_TCL=flow/m64/pins.tcl PINS_FILES= \
              SCAN_STITCH_TCL=flow/m64/scan_stitch.tcl \
              PLACE_TCL=flow/m64/place.tcl PLACE_FILES="flow/place.tcl flow/spares.tcl"
M64_FLOW    = $(M64_MAKE) $(M64_LAYOUT)

m64-floorplan: m64-synth
	$(M64_FLOW) pnr-floorplan

m64-place: m64-floorplan
	$(M64_FLOW) pnr-place

m64-cts: m64-place
	$(M64_FLOW) pnr-cts

m64-route: m64-cts
	$(M64_FLOW) pnr-route

m64-droute: m64-route
	$(M64_FLOW) pnr-droute

# The shift pass of the ECO stage reads the routed functional repairs.
m64-eco: m64-droute
	ECO_SHIFT_ROUTED=1 $(M64_FLOW) pnr-eco

m64-gds: m64-eco
	ECO_SHIFT_ROUTED=1 $(M64_FLOW) pnr-gds

# The floorplan check in its derivative mode: the outline by the base part's
# rule on the derivative's netlist, 13 macros, and the CAM region at the inner
# corner with the table's flops in it and its density after placement.
m64-check: m64-place
	$(PYTHON) scripts/check_floorplan.py --part m64 --outline $(M64_PNR)/floorplan.def \
	  --floorplan $(M64_PNR)/scan_swap.def --placed $(M64_PNR)/placed.def --kept $(M64_PNR)/scan_kept.txt \
	  --flow $(M64_SRC)/flow --cam-region $(M64_PNR)/cam_region.txt

# ------------------------------------------------------------------------------
#  Project checks on the final layout
# ------------------------------------------------------------------------------

# The base part's checks run in the copy on its final layout at the 4800
# grade, one timer session a corner and mode, with results in the copy's
# build/checks. Its cts and groute layouts date the hold cells. The four-state
# reset and clock gate runs take the copy's sources at 64 slots.
.PHONY: m64-hold-cells m64-vt-share m64-clock-report m64-scan-flush m64-reset-sim m64-clock-gates

m64-hold-cells: m64-eco
	$(M64_MAKE) hold-cells

m64-vt-share: m64-eco
	$(M64_MAKE) vt-share

m64-clock-report: m64-eco
	$(M64_MAKE) clock-report

m64-scan-flush: m64-eco
	$(M64_MAKE) scan-flush

m64-reset-sim: m64-src
	$(M64_MAKE) reset-sim

m64-clock-gates: m64-src
	$(M64_MAKE) clock-gates

# ------------------------------------------------------------------------------
#  Equivalence, early sign-off and views
# ------------------------------------------------------------------------------

.PHONY: m64-equiv m64-early m64-views m64-picture m64-signoff-rtl

m64-equiv: m64-place
	$(M64_FLOW) equiv-placed

m64-early: m64-place
	signoff run $(M64_CONFIG) --early $(M64_PNR)/placed.def --out build/signoff/m64_early

# Hand-off views of the cell norwood_pme_m64
m64-views: m64-gds
	ECO_SHIFT_ROUTED=1 $(M64_FLOW) views

# Lock, design, bench, mutants and coverage of the derivative's RTL
m64-signoff-rtl: m64-src
	signoff run $(M64_CONFIG) --only design,bench,mutants,coverage --out build/signoff/ci_m64

# Picture of the final layout for the README, drawn as the base part's
m64-picture: doc/layout_m64.png

doc/layout_m64.png: m64-gds flow/picture.tcl
	PICTURE_DEF=$(M64_PNR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(M64_PNR)/readme_picture.log 2>&1 || { tail -n 20 $(M64_PNR)/readme_picture.log; exit 1; }
