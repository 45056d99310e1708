# ==============================================================================
#  eco2.mk : release 2.1, CACHE_ERRORS cleared by a write
# ==============================================================================

# A metal-only change on release 2.0's spare cells. The patched copy holds
# the RTL and bench of release 2.1 and gives the equivalence reference.
ECO_PATCHES   ?= eco/eco2_rtl.patch eco/eco2_bench.patch
ECO_DIR       ?= build/eco2
ECO_VIEW_DIR  ?= views/eco2
SPARE_CHANGE  ?= eco/eco2_spares.txt
SPARE_PREFIX  ?= eco2
SPARE_PNR     ?= $(ECO_DIR)/spare

ECO2_CONFIG      := signoff/norwood_pme_eco2.toml
ECO2_CONFIG_5200 := signoff/norwood_pme_eco2_5200.toml

.PHONY: eco2 eco2-design eco2-hold-cells eco2-vt-share eco2-clock-report eco2-scan-flush \
        eco2-hold-cells-4800 eco2-clock-report-4800 eco2-lef-compare eco2-benches eco2-benches-5200

# Layout to GDS, views and pictures
eco2: spare-views spare-picture spare-report eco2-design

# Design descriptions of the patched copy at both grades
eco2-design: $(ECO_DIR)/design.json
	$(PYTHON) scripts/eco_design.py $(ECO_DIR)/src/design_5200.json --prefix $(ECO_DIR)/src --out $(ECO_DIR)/design_5200.json.new
	@if cmp -s $(ECO_DIR)/design_5200.json.new $(ECO_DIR)/design_5200.json; then rm $(ECO_DIR)/design_5200.json.new; \
	  else mv $(ECO_DIR)/design_5200.json.new $(ECO_DIR)/design_5200.json; fi

# ------------------------------------------------------------------------------
#  Project checks on the release 2.1 layout
# ------------------------------------------------------------------------------

# The chains are release 2.0's, and its stage databases date its hold cells.
ECO2_CHECKS = -f tools/checks.mk CHECKS_DIR=$(ECO_DIR)/checks CHECKS_LAYOUT=$(SPARE_PNR)/final.def \
              CHECKS_NETLIST=$(SPARE_PNR)/final.v CHECKS_SPEF=$(SPARE_PNR)/final.spef \
              CHECKS_CHAIN_LIST=$(PNR_DIR)/scan_chains.txt CHECKS_SPARES_USED=$(SPARE_PNR)/spare_cells.txt \
              CHECKS_HOLD_STAGES="cts=$(PNR_DIR)/cts.def groute=$(PNR_DIR)/groute.def"
ECO2_CHECKS_4800 = $(ECO2_CHECKS) MCLK_PERIOD_PS=$(GRADE_PERIOD_PS_4800) CHECKS_DIR=$(ECO_DIR)/checks_4800

eco2-hold-cells: $(SPARE_PNR)/final.odb
	$(MAKE) --no-print-directory $(ECO2_CHECKS) hold-cells

eco2-hold-cells-4800: $(SPARE_PNR)/final.odb
	$(MAKE) --no-print-directory $(ECO2_CHECKS_4800) hold-cells

eco2-vt-share: $(SPARE_PNR)/final.odb
	$(MAKE) --no-print-directory $(ECO2_CHECKS) vt-share

eco2-clock-report: $(SPARE_PNR)/final.odb
	$(MAKE) --no-print-directory $(ECO2_CHECKS) clock-report

eco2-clock-report-4800: $(SPARE_PNR)/final.odb
	$(MAKE) --no-print-directory $(ECO2_CHECKS_4800) clock-report

eco2-scan-flush: $(SPARE_PNR)/final.odb
	$(MAKE) --no-print-directory $(ECO2_CHECKS) scan-flush

# The abstract of release 2.1 must equal release 2.0's committed one
eco2-lef-compare: spare-views
	$(PYTHON) scripts/lef_compare.py views/norwood_pme.lef $(SPARE_PNR)/views/norwood_pme.lef

# Probe bench and four-state runs of the patched copy at both grades, with the
# host request counts of both simulators compared
eco2-benches: eco-src
	$(ECO_MAKE) bench-probes
	$(ECO_MAKE) bench-4state
	$(ECO_MAKE) host-count

eco2-benches-5200: eco-src
	$(ECO_MAKE) bench-probes-5200
	$(ECO_MAKE) bench-4state-5200
	$(ECO_MAKE) host-count-5200

include eco/spare.mk
