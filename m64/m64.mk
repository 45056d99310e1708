# ==============================================================================
#  m64.mk : derivative with 64 in-flight migrations
# ==============================================================================

# The derivative is the project's sources with MIGRATIONS at 64 and its top
# named norwood_pme_m64. Its copy of the project holds those sources and runs
# the project's own targets in a build folder of its own, at the 4800 grade.
M64_DIR    := build/m64
M64_SRC    := $(M64_DIR)/src
M64_TOP    := norwood_pme_m64
M64_CONFIG := signoff/norwood_pme_m64.toml
M64_COPY   := Makefile design.json design_5200.json constraints eco flow m64 macros model rtl scripts signoff tb tests tools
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

$(M64_DIR)/design.json: scripts/m64_sources.py FORCE
	rm -rf $(M64_DIR)/src.new
	mkdir -p $(M64_DIR)/src.new $(M64_SRC)/build
	cp -r $(M64_COPY) $(M64_DIR)/src.new/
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
              MACROS_TCL=flow/m64/macros.tcl PINS_TCL=flow/m64/pins.tcl PDN_TCL=flow/m64/pdn.tcl PDN_FILES=flow/pdn.tcl PINS_FILES=flow/m64/pin_positions.txt \
              SCAN_STITCH_TCL=flow/m64/scan_stitch.tcl \
              PLACE_TCL=flow/m64/place.tcl PLACE_FILES="flow/place.tcl flow/spares.tcl" \
              CTS_TCL=flow/m64/cts.tcl CTS_FILES=flow/cts.tcl ECO_TCL=flow/m64/eco.tcl ECO_FILES=flow/eco.tcl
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

m64-eco: m64-droute
	$(M64_FLOW) pnr-eco

m64-gds: m64-eco
	$(M64_FLOW) pnr-gds

# The floorplan check in its derivative mode: release 3.0's frozen core box,
# 13 macros, and the CAM region at the inner corner with the table's flops in
# it and its density after placement.
m64-check: m64-place
	$(PYTHON) scripts/check_floorplan.py --part m64 \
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

.PHONY: m64-equiv m64-early m64-views m64-views-update m64-picture m64-signoff-rtl m64-signoff-bench m64-signoff-mutants \
        m64-signoff-coverage

m64-equiv: m64-place
	$(M64_FLOW) equiv-placed

m64-early: m64-place
	signoff run $(M64_CONFIG) --early $(M64_PNR)/placed.def -j $(CI_EARLY_JOBS) --out build/signoff/m64_early

# Hand-off views of the cell norwood_pme_m64
m64-views: m64-gds
	$(M64_FLOW) views

# The LEF and Liberty views copied into views/m64, where they are committed
m64-views-update: m64-views
	mkdir -p views/m64
	cp $(M64_PNR)/views/$(M64_TOP).lef $(M64_PNR)/views/$(M64_TOP)_*.lib views/m64/

# Design, bench, mutants and coverage of the derivative's RTL, in runs of one
# bench build each, side by side
m64-signoff-rtl: m64-signoff-bench m64-signoff-mutants m64-signoff-coverage

m64-signoff-bench: m64-src
	signoff run $(M64_CONFIG) --only design,bench -j $(CI_BENCH_JOBS) --out build/signoff/ci_m64

m64-signoff-mutants: m64-src
	signoff run $(M64_CONFIG) --only mutants -j $(CI_M64_MUTANTS_JOBS) --out build/signoff/ci_m64_mutants

m64-signoff-coverage: m64-src
	signoff run $(M64_CONFIG) --only coverage -j $(CI_COVERAGE_JOBS) --out build/signoff/ci_m64_coverage

# Release 3.1 keeps release 3.0's boundary. Release 3.0's abstract is read
# from its commit, so these targets need the repository's history.
M64_LEF_BASE_COMMIT := 67957f8

.PHONY: m64-pin-positions m64-lef-compare

# The tier and west pins of release 3.0, generated from its abstract
m64-pin-positions:
	mkdir -p build
	git show $(M64_LEF_BASE_COMMIT):views/m64/$(M64_TOP).lef > build/m64_lef_base.lef
	$(PYTHON) scripts/pin_freeze.py build/m64_lef_base.lef --release 3.0 --target m64-pin-positions \
	  --out flow/m64/pin_positions.txt

m64-lef-compare: m64-views
	git show $(M64_LEF_BASE_COMMIT):views/m64/$(M64_TOP).lef > build/m64_lef_base.lef
	$(PYTHON) scripts/lef_compare.py build/m64_lef_base.lef $(M64_PNR)/views/$(M64_TOP).lef

# Picture of the final layout for the README, drawn as the base part's
m64-picture: doc/layout_m64.png

doc/layout_m64.png: m64-gds flow/picture.tcl
	PICTURE_DEF=$(M64_PNR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(M64_PNR)/readme_picture.log 2>&1 || { tail -n 20 $(M64_PNR)/readme_picture.log; exit 1; }

# ------------------------------------------------------------------------------
#  Floorplan check on faulty copies
# ------------------------------------------------------------------------------

# Each derivative test of the floorplan check runs on a copy of the placed
# layout with one fault put in and must fail for its reason. Spares and pins
# must pass on the layout itself, the FIFO test on a copy with the FIFO beside
# the host pins, and the region tests on a compact region at the corner point.
# M64_CASE_FROM names another placed layout with the same file names.
M64_CASE_FROM ?= $(M64_PNR)
M64_CASES      = build/m64_check_cases
M64_CASE_CHECK = $(PYTHON) scripts/check_floorplan.py --part m64 --floorplan $(M64_CASE_FROM)/scan_swap.def \
                 --kept $(M64_CASE_FROM)/scan_kept.txt --flow $(M64_SRC)/flow

.PHONY: m64-check-cases

# Runs the check on one input, which must fail with the given reason
define m64_case_fails
	@echo "m64_check_cases: $(1)"
	@if $(M64_CASE_CHECK) $(2) > $(M64_CASES)/last.log 2>&1; then \
	  echo "m64_check_cases: FAIL the check passed on $(1)"; exit 1; fi
	@if ! grep -q "^FAIL .*$(3)" $(M64_CASES)/last.log; then \
	  grep "^FAIL" $(M64_CASES)/last.log | head -n 5; echo "m64_check_cases: FAIL no '$(3)' on $(1)"; exit 1; fi
	@grep -m 1 "^FAIL .*$(3)" $(M64_CASES)/last.log
endef

# Runs the check on one input, whose failures must not include the given tests
define m64_case_passes
	@echo "m64_check_cases: $(1)"
	@$(M64_CASE_CHECK) $(2) > $(M64_CASES)/last.log 2>&1 || true
	@grep -q "^floorplan check: " $(M64_CASES)/last.log || { tail -n 5 $(M64_CASES)/last.log; exit 1; }
	@if grep "^FAIL .*\($(3)\)" $(M64_CASES)/last.log; then \
	  echo "m64_check_cases: FAIL $(1)"; exit 1; fi
	@grep -E "^(spare grid|pins|FIFO: (storage|pointers)|CAM region: box)" $(M64_CASES)/last.log
endef

m64-check-cases: $(if $(filter $(M64_PNR),$(M64_CASE_FROM)),m64-place)
	mkdir -p $(M64_CASES)
	$(PYTHON) scripts/floorplan_faults.py $(M64_CASE_FROM)/placed.def $(M64_CASE_FROM)/scan_swap.def --out $(M64_CASES)
	$(call m64_case_passes,spares and pins on the placed layout,--placed $(M64_CASE_FROM)/placed.def,spare group\|spare area\|pins .* apart\|tier half holds)
	$(call m64_case_fails,every spare cell removed,--placed $(M64_CASES)/spares_removed.def,spare group missing)
	$(call m64_case_fails,every spare cell removed,--placed $(M64_CASES)/spares_removed.def,spare area)
	$(call m64_case_fails,the flop and AOI22 cells removed from each group,--placed $(M64_CASES)/spare_cells_removed.def,spare area)
	$(call m64_case_fails,one group moved by 140 sites,--placed $(M64_CASES)/spare_moved.def,off its grid point)
	$(call m64_case_fails,near_req_addr[12] stacked on near_req_addr[10],--placed $(M64_CASES)/pin_stacked.def,under 2 tracks)
	$(call m64_case_fails,1400 more pins on M3 in the west tier half,--placed $(M64_CASES)/pins_crowded.def,tier half holds)
	$(call m64_case_passes,the FIFO beside the host pins,--placed $(M64_CASES)/fifo_near.def,FIFO .* flops lie)
	$(call m64_case_fails,the FIFO pointers at the west edge,--placed $(M64_CASES)/fifo_pointers_far.def,FIFO pointer and synchronizer flops lie)
	$(call m64_case_fails,the FIFO storage at the west edge,--placed $(M64_CASES)/fifo_storage_far.def,FIFO storage flops lie)
	$(call m64_case_passes,a compact region at the corner point,--placed $(M64_CASE_FROM)/placed.def --cam-region $(M64_CASES)/region_compact.txt,into the pipeline strip\|from the corner point\|CAM region covers\|CAM region spans)
	$(call m64_case_fails,the region stretched to the core top,--placed $(M64_CASE_FROM)/placed.def --cam-region $(M64_CASES)/region_stretched.txt,CAM region spans)
	$(call m64_case_fails,the region stretched to the core top,--placed $(M64_CASE_FROM)/placed.def --cam-region $(M64_CASES)/region_stretched.txt,from the corner point)
	$(call m64_case_fails,the region moved 10 um into the strip,--placed $(M64_CASE_FROM)/placed.def --cam-region $(M64_CASES)/region_strip.txt,pipeline strip)
	$(call m64_case_fails,a sliver at the corner point and a box 33 um north,--placed $(M64_CASE_FROM)/placed.def --cam-region $(M64_CASES)/region_sliver.txt,CAM region covers)
	@echo "m64_check_cases: PASS every derivative test passed on its good input and failed on each faulty copy"
