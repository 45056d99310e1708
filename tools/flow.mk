# ==============================================================================
#  flow.mk  layout stages run by laypnr
# ==============================================================================

PNR_DIR      ?= build/pnr
PNR_NETLIST  ?= build/syn/norwood_pme.v
PNR_SDC      ?= constraints/func.sdc
PNR_THREADS  := 4
PNR_TOOL     ?= laypnr
PICTURE_TOOL ?= openroad
GDS_PYTHON   ?= python3
PNR_TOP      ?= norwood_pme
SHIFT_SDC    ?= constraints/shift.sdc
SCAN_SDC     ?= constraints/func_scan.sdc
VIEW_CORNERS ?= SS TT FF

FLOW_HOOKS   ?= tools/hooks.tcl

# Stage scripts and the settings files that they read. A derivative part
# names its own where a stage differs from the base part's.
FLOORPLAN_TCL   ?= flow/floorplan.tcl
SCAN_SWAP_TCL   ?= flow/scan_swap.tcl
MACROS_TCL      ?= flow/macros.tcl
PINS_TCL        ?= flow/pins.tcl
PINS_FILES      ?= flow/pin_positions.txt
PDN_TCL         ?= flow/pdn.tcl
PDN_FILES       ?=
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
PLACE_TCL       ?= flow/place.tcl
PLACE_FILES     ?= flow/spares.tcl
CTS_TCL         ?= flow/cts.tcl
CTS_FILES       ?=
ROUTE_TCL       ?= flow/route.tcl
DROUTE_TCL      ?= flow/droute.tcl
ECO_TCL         ?= flow/eco.tcl
ECO_FILES       ?=
PICTURE_TCL     ?= flow/picture.tcl
VIEWS_TCL       ?= flow/views.tcl
VIEWS_PY        ?= flow/views.py

PNR_ENV = NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SCAN_SDC_FILE=$(SCAN_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) BUILD_DIR=$(PNR_DIR) \
          FLOW_THREADS=$(PNR_THREADS) FLOW_HOOKS=$(FLOW_HOOKS)

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-route pnr-droute pnr-eco pnr-gds pnr-check pnr-picture views FORCE

pnr-floorplan: $(PNR_DIR)/pdn.odb
pnr-place:     $(PNR_DIR)/placed.odb $(PNR_DIR)/placed.png
pnr-cts:       $(PNR_DIR)/cts.odb
pnr-route:     $(PNR_DIR)/groute.odb
pnr-droute:    $(PNR_DIR)/routed.odb
pnr-eco:       $(PNR_DIR)/final.odb
pnr-gds:       $(PNR_DIR)/final.gds $(PNR_DIR)/final.png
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
	@echo "mclk: $(MCLK_PERIOD_PS) ps" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON = flow/kit.tcl $(FLOW_HOOKS)

$(eval $(call stage_inputs,floorplan,   $(FLOORPLAN_TCL) flow/scan_rules.tcl $(FLOW_COMMON) $(PNR_NETLIST) $(PNR_SDC),$(PNR_NETLIST)))
$(eval $(call stage_inputs,scan_swap,   $(SCAN_SWAP_TCL) flow/scan_rules.tcl $(FLOW_COMMON),$(PNR_DIR)/floorplan.inputs))
$(eval $(call stage_inputs,macros,      $(MACROS_TCL) $(FLOW_COMMON),$(PNR_DIR)/scan_swap.inputs))
$(eval $(call stage_inputs,pins,        $(PINS_TCL) $(PINS_FILES) $(FLOW_COMMON),$(PNR_DIR)/macros.inputs))
$(eval $(call stage_inputs,pdn,         $(PDN_TCL) $(PDN_FILES) $(FLOW_COMMON),$(PNR_DIR)/pins.inputs))
$(eval $(call stage_inputs,scan_stitch, $(SCAN_STITCH_TCL) flow/scan_rules.tcl $(FLOW_COMMON),$(PNR_DIR)/pdn.inputs))
$(eval $(call stage_inputs,placed,      $(PLACE_TCL) $(PLACE_FILES) $(FLOW_COMMON) $(SCAN_SDC),$(PNR_DIR)/scan_stitch.inputs))
$(eval $(call stage_inputs,cts,         $(CTS_TCL) $(CTS_FILES) flow/scan_rules.tcl $(FLOW_COMMON) $(SHIFT_SDC),$(PNR_DIR)/placed.inputs))
$(eval $(call stage_inputs,groute,      $(ROUTE_TCL) $(FLOW_COMMON),$(PNR_DIR)/cts.inputs))
$(eval $(call stage_inputs,routed,      $(DROUTE_TCL) $(FLOW_COMMON),$(PNR_DIR)/groute.inputs))
$(eval $(call stage_inputs,final,       $(ECO_TCL) $(ECO_FILES) $(FLOW_COMMON),$(PNR_DIR)/routed.inputs))
$(eval $(call stage_inputs,gds,         flow/gds_merge.py,$(PNR_DIR)/final.inputs))

# ------------------------------------------------------------------------------
#  Stages
# ------------------------------------------------------------------------------

define run_stage
	$(PNR_ENV) $(PNR_TOOL) -exit $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(2).log; exit 1; }
	grep -h "^$(3):" $(PNR_DIR)/$(2).log || true
endef

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs
	$(call run_stage,$(FLOORPLAN_TCL),floorplan,floorplan)

$(PNR_DIR)/scan_swap.odb: $(PNR_DIR)/scan_swap.inputs | $(PNR_DIR)/floorplan.odb
	$(call run_stage,$(SCAN_SWAP_TCL),scan_swap,scan_swap)

$(PNR_DIR)/macros.odb: $(PNR_DIR)/macros.inputs | $(PNR_DIR)/scan_swap.odb
	$(call run_stage,$(MACROS_TCL),macros,macros)

$(PNR_DIR)/pins.odb: $(PNR_DIR)/pins.inputs | $(PNR_DIR)/macros.odb
	$(call run_stage,$(PINS_TCL),pins,pins)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.inputs | $(PNR_DIR)/pins.odb
	$(call run_stage,$(PDN_TCL),pdn,pdn)

$(PNR_DIR)/scan_stitch.odb: $(PNR_DIR)/scan_stitch.inputs | $(PNR_DIR)/pdn.odb
	$(call run_stage,$(SCAN_STITCH_TCL),scan_stitch,scan_stitch)

$(PNR_DIR)/placed.odb: $(PNR_DIR)/placed.inputs | $(PNR_DIR)/scan_stitch.odb
	$(call run_stage,$(PLACE_TCL),place,place)
	cat $(PNR_DIR)/placed_timing.txt

$(PNR_DIR)/placed.def $(PNR_DIR)/placed.v: $(PNR_DIR)/placed.odb

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.inputs | $(PNR_DIR)/placed.odb
	$(call run_stage,$(CTS_TCL),cts,cts)
	cat $(PNR_DIR)/cts_timing.txt $(PNR_DIR)/cts_shift_timing.txt

$(PNR_DIR)/groute.odb: $(PNR_DIR)/groute.inputs | $(PNR_DIR)/cts.odb
	$(call run_stage,$(ROUTE_TCL),route,route)
	cat $(PNR_DIR)/groute_timing.txt

# Global route stops on overflow, so detailed routing starts only from a
# complete set of guides.
$(PNR_DIR)/routed.odb: $(PNR_DIR)/routed.inputs | $(PNR_DIR)/groute.odb
	$(call run_stage,$(DROUTE_TCL),droute,droute)
	cat $(PNR_DIR)/routed_timing.txt

$(PNR_DIR)/routed.def $(PNR_DIR)/routed.v $(PNR_DIR)/routed.spef: $(PNR_DIR)/routed.odb

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.inputs | $(PNR_DIR)/routed.odb
	$(call run_stage,$(ECO_TCL),eco,eco)
	cat $(PNR_DIR)/final_timing.txt

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb

# ------------------------------------------------------------------------------
#  GDS
# ------------------------------------------------------------------------------

# The kit ships no layout for the SRAMs, so they stay black boxes holding only
# their outline.
$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.inputs | $(PNR_DIR)/final.odb
	$(GDS_PYTHON) flow/gds_merge.py --def $(PNR_DIR)/final.def --top $(PNR_TOP) --allow-empty 'fake.*' \
	  --out $@ > $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; exit 1; }
	grep -h "^gds_merge:" $(PNR_DIR)/gds.log

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb $(PICTURE_TCL)
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit $(PICTURE_TCL) > $(PNR_DIR)/final_picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/final_picture.log; exit 1; }

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------

# The views come from the final database in VIEW_FROM, which is the layout
# build unless a copy of its final files is named instead. Only for the layout
# build do they wait on the stages before them.
VIEW_FROM  ?= $(PNR_DIR)
VIEW_DIR   ?= $(VIEW_FROM)/views
VIEW_MODES ?= func shift
VIEW_LIBS   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(PNR_TOP)_$(mode)_$(corner).lib))
VIEW_FILES  = $(VIEW_DIR)/$(PNR_TOP).lef $(VIEW_LIBS) $(VIEW_DIR)/$(PNR_TOP).v $(VIEW_DIR)/$(PNR_TOP).spef \
              $(VIEW_DIR)/$(PNR_TOP).gds $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(PNR_TOP)_$(mode).sdc)

# The timing views come from constraints without the driving cells, because a
# view would count the clock port's driver into every arc.
VIEW_SDC_func  = $(VIEW_DIR)/raw/func.sdc $(SCAN_SDC)
VIEW_SDC_shift = $(VIEW_DIR)/raw/shift.sdc
VIEW_SESSION   = BUILD_DIR=$(VIEW_FROM) FLOW_THREADS=$(PNR_THREADS)

.PHONY: views-update

views: $(VIEW_FILES)

# The committed LEF and Liberty are copies of a build of the final layout.
views-update: views
	mkdir -p views
	cp $(VIEW_DIR)/$(PNR_TOP).lef $(VIEW_LIBS) views/

$(VIEW_DIR)/views.inputs: FORCE
	@mkdir -p $(VIEW_DIR)/raw
	@sha256sum $(VIEWS_TCL) $(VIEWS_PY) $(FLOW_COMMON) $(PNR_SDC) $(SCAN_SDC) $(SHIFT_SDC) tools/flow.mk > $@.new
	@echo "mclk: $(MCLK_PERIOD_PS) ps" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW_DIR)/raw/%.sdc: $(VIEW_DIR)/views.inputs
	sed '/set_driving_cell/d' $(if $(filter shift,$*),$(SHIFT_SDC),$(PNR_SDC)) > $@

# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow corner's clock to output.
$(VIEW_DIR)/$(PNR_TOP)_%.lib: $(VIEW_DIR)/views.inputs $(VIEW_DIR)/raw/func.sdc $(VIEW_DIR)/raw/shift.sdc \
                              $(VIEW_FROM)/final.odb $(VIEW_FROM)/final.spef
	$(VIEW_SESSION) CORNER=$(word 2,$(subst _, ,$*)) VIEW_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEW_SDC="$(VIEW_SDC_$(word 1,$(subst _, ,$*)))" VIEW_LIB=$(VIEW_DIR)/raw/$*.lib \
	  $(PNR_TOOL) -exit $(VIEWS_TCL) > $(VIEW_DIR)/raw/$*.log 2>&1 || { tail -n 30 $(VIEW_DIR)/raw/$*.log; exit 1; }
	$(GDS_PYTHON) $(VIEWS_PY) lib --raw $(VIEW_DIR)/raw/$*.lib --corner $(word 2,$(subst _, ,$*)) \
	  --mode $(word 1,$(subst _, ,$*)) --out $@

$(VIEW_DIR)/$(PNR_TOP).lef: $(VIEW_DIR)/views.inputs $(VIEW_DIR)/raw/func.sdc $(VIEW_FROM)/final.odb $(VIEW_FROM)/final.spef
	$(VIEW_SESSION) CORNER=TT VIEW_MODE=func VIEW_SDC="$(VIEW_SDC_func)" VIEW_LEF=$(VIEW_DIR)/raw/abstract.lef \
	  $(PNR_TOOL) -exit $(VIEWS_TCL) > $(VIEW_DIR)/raw/abstract.log 2>&1 || { tail -n 30 $(VIEW_DIR)/raw/abstract.log; exit 1; }
	$(GDS_PYTHON) $(VIEWS_PY) lef --raw $(VIEW_DIR)/raw/abstract.lef --def $(VIEW_FROM)/final.def --out $@

# Constraints of each mode as the chip reads them, resolved against the layout
$(VIEW_DIR)/$(PNR_TOP)_%.sdc: $(VIEW_DIR)/views.inputs $(VIEW_DIR)/raw/func.sdc $(VIEW_DIR)/raw/shift.sdc \
                              $(VIEW_FROM)/final.odb $(VIEW_FROM)/final.spef
	$(VIEW_SESSION) CORNER=SS VIEW_MODE=$* VIEW_SDC="$(VIEW_SDC_$*)" VIEW_CONSTRAINTS=$(VIEW_DIR)/raw/$*_chip.sdc \
	  $(PNR_TOOL) -exit $(VIEWS_TCL) > $(VIEW_DIR)/raw/$*_chip.log 2>&1 || { tail -n 30 $(VIEW_DIR)/raw/$*_chip.log; exit 1; }
	$(GDS_PYTHON) $(VIEWS_PY) sdc --raw $(VIEW_DIR)/raw/$*_chip.sdc --mode $* --out $@

$(VIEW_DIR)/$(PNR_TOP).v: $(VIEW_FROM)/final.v $(VIEW_DIR)/views.inputs
	cp $< $@

$(VIEW_DIR)/$(PNR_TOP).spef: $(VIEW_FROM)/final.spef $(VIEW_DIR)/views.inputs
	cp $< $@

$(VIEW_DIR)/$(PNR_TOP).gds: $(VIEW_FROM)/final.gds $(VIEW_DIR)/views.inputs
	cp $< $@

# ------------------------------------------------------------------------------
#  Picture and floorplan check
# ------------------------------------------------------------------------------

# The router draws no pictures, so OpenROAD renders the placed DEF offscreen.
$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.odb $(PICTURE_TCL)
	PICTURE_DEF=$(PNR_DIR)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit $(PICTURE_TCL) > $(PNR_DIR)/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

pnr-check: $(PNR_DIR)/placed.odb
	python3 scripts/check_floorplan.py --floorplan $(PNR_DIR)/scan_swap.def --placed $(PNR_DIR)/placed.def \
	  --kept $(PNR_DIR)/scan_kept.txt --flow flow
