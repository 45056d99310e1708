# ==============================================================================
#  flow.mk  layout stages run by laypnr
# ==============================================================================

PNR_DIR      ?= build/pnr
PNR_NETLIST  ?= build/syn/norwood_pme.v
PNR_SDC      ?= constraints/func.sdc
PNR_THREADS  := 4
PNR_TOOL     ?= laypnr
PICTURE_TOOL ?= openroad

PNR_ENV = NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) BUILD_DIR=$(PNR_DIR) FLOW_THREADS=$(PNR_THREADS)

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-route pnr-check pnr-picture FORCE

pnr-floorplan: $(PNR_DIR)/pdn.odb
pnr-place:     $(PNR_DIR)/placed.odb $(PNR_DIR)/placed.png
pnr-cts:       $(PNR_DIR)/cts.odb
pnr-route:     $(PNR_DIR)/groute.odb
pnr-picture:   $(PNR_DIR)/placed.png

$(PNR_DIR):
	mkdir -p $@

# ------------------------------------------------------------------------------
#  Input hashes
# ------------------------------------------------------------------------------

# The checkout is laid anew with new dates, so a stage runs again only when the
# hash of its inputs changes: each stage's .inputs file holds the hashes of its
# scripts, this file and the stage before it, and is rewritten only on a change.
define stage_inputs
$(PNR_DIR)/$(1).inputs: $(3) FORCE | $(PNR_DIR)
	@sha256sum $(2) $(3) tools/flow.mk > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON = flow/kit.tcl

$(eval $(call stage_inputs,floorplan,   flow/floorplan.tcl flow/scan_rules.tcl $(FLOW_COMMON) $(PNR_NETLIST) $(PNR_SDC),))
$(eval $(call stage_inputs,scan_swap,   flow/scan_swap.tcl flow/scan_rules.tcl $(FLOW_COMMON),$(PNR_DIR)/floorplan.inputs))
$(eval $(call stage_inputs,macros,      flow/macros.tcl $(FLOW_COMMON),$(PNR_DIR)/scan_swap.inputs))
$(eval $(call stage_inputs,pins,        flow/pins.tcl $(FLOW_COMMON),$(PNR_DIR)/macros.inputs))
$(eval $(call stage_inputs,pdn,         flow/pdn.tcl $(FLOW_COMMON),$(PNR_DIR)/pins.inputs))
$(eval $(call stage_inputs,scan_stitch, flow/scan_stitch.tcl flow/scan_rules.tcl $(FLOW_COMMON),$(PNR_DIR)/pdn.inputs))
$(eval $(call stage_inputs,placed,      flow/place.tcl $(FLOW_COMMON),$(PNR_DIR)/scan_stitch.inputs))
$(eval $(call stage_inputs,cts,         flow/cts.tcl flow/scan_rules.tcl $(FLOW_COMMON),$(PNR_DIR)/placed.inputs))
$(eval $(call stage_inputs,groute,      flow/route.tcl $(FLOW_COMMON),$(PNR_DIR)/cts.inputs))

# ------------------------------------------------------------------------------
#  Stages
# ------------------------------------------------------------------------------

define run_stage
	$(PNR_ENV) $(PNR_TOOL) -exit $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(2).log; exit 1; }
	grep -h "^$(3):" $(PNR_DIR)/$(2).log || true
endef

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs
	$(call run_stage,flow/floorplan.tcl,floorplan,floorplan)

$(PNR_DIR)/scan_swap.odb: $(PNR_DIR)/scan_swap.inputs | $(PNR_DIR)/floorplan.odb
	$(call run_stage,flow/scan_swap.tcl,scan_swap,scan_swap)

$(PNR_DIR)/macros.odb: $(PNR_DIR)/macros.inputs | $(PNR_DIR)/scan_swap.odb
	$(call run_stage,flow/macros.tcl,macros,macros)

$(PNR_DIR)/pins.odb: $(PNR_DIR)/pins.inputs | $(PNR_DIR)/macros.odb
	$(call run_stage,flow/pins.tcl,pins,pins)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.inputs | $(PNR_DIR)/pins.odb
	$(call run_stage,flow/pdn.tcl,pdn,pdn)

$(PNR_DIR)/scan_stitch.odb: $(PNR_DIR)/scan_stitch.inputs | $(PNR_DIR)/pdn.odb
	$(call run_stage,flow/scan_stitch.tcl,scan_stitch,scan_stitch)

$(PNR_DIR)/placed.odb: $(PNR_DIR)/placed.inputs | $(PNR_DIR)/scan_stitch.odb
	$(call run_stage,flow/place.tcl,place,place)
	cat $(PNR_DIR)/placed_timing.txt

$(PNR_DIR)/placed.def $(PNR_DIR)/placed.v: $(PNR_DIR)/placed.odb

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.inputs | $(PNR_DIR)/placed.odb
	$(call run_stage,flow/cts.tcl,cts,cts)

$(PNR_DIR)/groute.odb: $(PNR_DIR)/groute.inputs | $(PNR_DIR)/cts.odb
	$(call run_stage,flow/route.tcl,route,route)

# ------------------------------------------------------------------------------
#  Picture and floorplan check
# ------------------------------------------------------------------------------

# The router draws no pictures, so OpenROAD renders the placed DEF offscreen.
$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

pnr-check: $(PNR_DIR)/placed.odb
	python3 scripts/check_floorplan.py --floorplan $(PNR_DIR)/scan_swap.def --placed $(PNR_DIR)/placed.def \
	  --kept $(PNR_DIR)/scan_kept.txt --flow flow
