# ==============================================================================
#  spare.mk : metal-only change on the release's spare cells
# ==============================================================================

# A change gives its spare mapping (SPARE_CHANGE), the prefix of its new nets
# and its build folder, in an include of its own. Its RTL patches build the
# patched copy of eco.mk, which is the equivalence reference. The stages
# start from the release's final layout and change no cell: spares are joined
# to the logic, the touched nets are routed around the frozen wires on the
# layers between SPARE_BOTTOM_LAYER and SPARE_TOP_LAYER, and the routed nets
# are spliced into the patched layout.
SPARE_CHANGE       ?=
SPARE_PREFIX       ?=
SPARE_PNR          ?= $(ECO_DIR)/spare
SPARE_BOTTOM_LAYER ?= M2
SPARE_TOP_LAYER    ?= M5
SPARE_START        := $(PNR_DIR)/final.odb
SPARE_PICTURE      ?= $(SPARE_PNR)/layout_spares.png

SPARE_ENV = BUILD_DIR=$(SPARE_PNR) SPARE_START=$(SPARE_START) SPARE_EDITS=$(SPARE_PNR)/edits.tcl \
            SPARE_BOTTOM_LAYER=$(SPARE_BOTTOM_LAYER) SPARE_TOP_LAYER=$(SPARE_TOP_LAYER) \
            SDC_FILE=$(PNR_SDC) SCAN_SDC_FILE=$(SCAN_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
            FLOW_THREADS=$(PNR_THREADS) FLOW_HOOKS=$(FLOW_HOOKS)

.PHONY: spare-map spare-layout spare-report spare-views spare-views-update spare-picture

# Stages run again when the content of their inputs changes, the release's
# final layout included, or when the grade's mclk period changes.
define spare_inputs
$(SPARE_PNR)/$(1).inputs: $(3) FORCE
	@mkdir -p $(SPARE_PNR)
	@sha256sum $(2) $(3) eco/spare.mk > $$@.new
	@echo "mclk: $(MCLK_PERIOD_PS) ps" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call spare_inputs,map,scripts/eco_spares.py scripts/eco_cones.py $(SPARE_CHANGE),$(PNR_DIR)/final.v $(PNR_DIR)/final.def))
$(eval $(call spare_inputs,spare_netlist,flow/spare_netlist.tcl $(FLOW_COMMON),$(SPARE_PNR)/map.inputs $(SPARE_START)))
$(eval $(call spare_inputs,spare_route,flow/spare_route.tcl $(FLOW_COMMON),$(SPARE_PNR)/spare_netlist.inputs))
$(eval $(call spare_inputs,final,flow/spare_final.tcl scripts/def_splice.py $(FLOW_COMMON) $(PNR_SDC) $(SCAN_SDC) $(SHIFT_SDC),$(SPARE_PNR)/spare_route.inputs))
$(eval $(call spare_inputs,gds,flow/gds_merge.py,$(SPARE_PNR)/final.inputs))

# ------------------------------------------------------------------------------
#  Mapping
# ------------------------------------------------------------------------------

spare-map: $(SPARE_PNR)/spares.json

$(SPARE_PNR)/spares.json $(SPARE_PNR)/edits.tcl: $(SPARE_PNR)/map.inputs
	$(if $(strip $(SPARE_CHANGE)),,$(error SPARE_CHANGE is empty: give the change's spare mapping))
	$(PYTHON) scripts/eco_spares.py --netlist $(PNR_DIR)/final.v --def $(PNR_DIR)/final.def \
	  --liberty $(ASAP7_LIBS) $(MACRO_LIBS) --change $(SPARE_CHANGE) --prefix $(SPARE_PREFIX) \
	  --edits $(SPARE_PNR)/edits.tcl --out $(SPARE_PNR)/spares.json --cells $(SPARE_PNR)/spare_cells.txt \
	  --top-layer $(SPARE_TOP_LAYER) \
	  > $(SPARE_PNR)/map.log 2>&1 || { tail -n 20 $(SPARE_PNR)/map.log; exit 1; }
	grep -h "^eco_spares:" $(SPARE_PNR)/map.log

# ------------------------------------------------------------------------------
#  Layout stages
# ------------------------------------------------------------------------------

define spare_stage
	$(SPARE_ENV) $(PNR_TOOL) -exit $(1) > $(SPARE_PNR)/$(2).log 2>&1 || { tail -n 30 $(SPARE_PNR)/$(2).log; exit 1; }
	grep -h "^$(2):" $(SPARE_PNR)/$(2).log || true
endef

spare-layout: $(SPARE_PNR)/final.gds

$(SPARE_PNR)/spare_netlist.def: $(SPARE_PNR)/spare_netlist.inputs | $(SPARE_PNR)/spares.json
	$(call spare_stage,flow/spare_netlist.tcl,spare_netlist)

$(SPARE_PNR)/spare_route.def: $(SPARE_PNR)/spare_route.inputs | $(SPARE_PNR)/spare_netlist.def
	$(call spare_stage,flow/spare_route.tcl,spare_route)
	grep -h "DRT-0199" $(SPARE_PNR)/spare_route.log | tail -n 1

$(SPARE_PNR)/final.odb: $(SPARE_PNR)/final.inputs | $(SPARE_PNR)/spare_route.def
	$(PYTHON) scripts/def_splice.py --base $(SPARE_PNR)/spare_netlist.def --routed $(SPARE_PNR)/spare_route.def \
	  --nets $(SPARE_PNR)/touched_nets.txt --out $(SPARE_PNR)/final.def
	$(call spare_stage,flow/spare_final.tcl,spare_final)
	cat $(SPARE_PNR)/final_timing.txt

$(SPARE_PNR)/final.def $(SPARE_PNR)/final.v $(SPARE_PNR)/final.spef: $(SPARE_PNR)/final.odb

$(SPARE_PNR)/final.gds: $(SPARE_PNR)/gds.inputs | $(SPARE_PNR)/final.odb
	$(GDS_PYTHON) flow/gds_merge.py --def $(SPARE_PNR)/final.def --top $(PNR_TOP) --allow-empty 'fake.*' \
	  --out $@ > $(SPARE_PNR)/gds.log 2>&1 || { tail -n 20 $(SPARE_PNR)/gds.log; exit 1; }
	grep -h "^gds_merge:" $(SPARE_PNR)/gds.log

# Each touched net at each grade: length, loads, wire delay and slack, for
# the change record
SPARE_GRADES ?= $(GRADE_PERIOD_PS_5200) $(GRADE_PERIOD_PS_4800)

spare-report: $(SPARE_PNR)/final.odb flow/spare_report.tcl
	for period in $(SPARE_GRADES); do \
	  $(SPARE_ENV) MCLK_PERIOD_PS=$$period SPARE_REPORT=$(SPARE_PNR)/spare_nets_$$period.txt \
	    $(PNR_TOOL) -exit flow/spare_report.tcl > $(SPARE_PNR)/spare_report_$$period.log 2>&1 \
	    || { tail -n 20 $(SPARE_PNR)/spare_report_$$period.log; exit 1; }; \
	done
	$(PYTHON) scripts/spare_layers.py --def $(SPARE_PNR)/final.def --nets $(SPARE_PNR)/touched_nets.txt

# ------------------------------------------------------------------------------
#  Views and picture
# ------------------------------------------------------------------------------

spare-views: $(SPARE_PNR)/final.gds
	$(MAKE) --no-print-directory views VIEW_FROM=$(SPARE_PNR)

spare-views-update: spare-views
	$(if $(strip $(ECO_VIEW_DIR)),,$(error ECO_VIEW_DIR is empty: give the folder of the committed views))
	mkdir -p $(ECO_VIEW_DIR)
	cp $(SPARE_PNR)/views/$(PNR_TOP).lef $(SPARE_PNR)/views/$(PNR_TOP)_*.lib $(ECO_VIEW_DIR)/

# The picture marks the spare cells that the change uses and its routed nets
spare-picture: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(SPARE_PNR)/final.gds flow/picture.tcl
	PICTURE_DEF=$(SPARE_PNR)/final.def PICTURE_PNG=$@ PICTURE_MARK=$(SPARE_PNR)/spare_cells.txt \
	  PICTURE_MARK_NETS=$(SPARE_PNR)/touched_nets.txt QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit flow/picture.tcl > $(SPARE_PNR)/picture.log 2>&1 || { tail -n 20 $(SPARE_PNR)/picture.log; exit 1; }
