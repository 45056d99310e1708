# ==============================================================================
#  eco.mk : functional ECO on the release's final layout
# ==============================================================================

# ------------------------------------------------------------------------------
#  Settings of the change
# ------------------------------------------------------------------------------

# Every change names its own patches, the name patterns of its added
# registers, the frozen table of its sign-off configuration and the folder of
# its committed views, on the command line or in an include of its own.
ECO_PATCHES       ?=
ECO_FLOP_PATTERNS ?=
ECO_FROZEN        ?=
ECO_VIEW_DIR      ?=
ECO_DIR           ?= build/eco
ECO_PICTURE       ?= $(ECO_DIR)/layout.png

# A goal that needs a setting stops before any of its stages runs
eco_require = $(if $(strip $($(1))),,$(error $(1) is empty: $(2)))
ECO_PATCH_GOALS = eco-src eco-synth eco-cones eco-layout eco-views eco-views-update eco-picture \
                  eco-hold-cells eco-vt-share eco-clock-report eco-scan-flush eco-bench-probes \
                  eco-bench-4state eco-host-count eco-reset-sim eco-clock-gates eco-frozen-update

ifneq ($(filter $(ECO_PATCH_GOALS),$(MAKECMDGOALS)),)
$(call eco_require,ECO_PATCHES,give the change's patch files (make eco-src ECO_PATCHES=change.patch))
endif
ifneq ($(filter eco-frozen-update,$(MAKECMDGOALS)),)
$(call eco_require,ECO_FLOP_PATTERNS,give the name patterns of the added registers)
$(call eco_require,ECO_FROZEN,give the frozen table's path in signoff/)
endif
ifneq ($(filter eco-views-update,$(MAKECMDGOALS)),)
$(call eco_require,ECO_VIEW_DIR,give the folder of the committed views under views/)
endif

# The patched sources form a copy of the project under ECO_SRC, in which the
# release's own targets run unchanged with their own build folder. The
# exported mclk period reaches the copy's targets, so both netlists are
# synthesized at one grade.
ECO_SRC  := $(ECO_DIR)/src
ECO_COPY := Makefile design.json design_5200.json constraints eco flow m64 macros model rtl scripts signoff tb tests tools
ECO_MAKE  = $(MAKE) --no-print-directory -C $(ECO_SRC)

.PHONY: eco-src eco-synth eco-bench-probes eco-bench-4state eco-host-count eco-reset-sim eco-clock-gates

# ------------------------------------------------------------------------------
#  Patched copy
# ------------------------------------------------------------------------------

# The copy is made afresh in a scratch folder and synchronised by content, so
# unchanged files keep their dates and the copy's own stages stay built.
eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: FORCE
	$(call eco_require,ECO_PATCHES,give the change's patch files (make eco-src ECO_PATCHES=change.patch))
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)/build
	cp -r $(ECO_COPY) $(ECO_DIR)/src.new/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude /build $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
#  Synthesis and simulation of the patched copy
# ------------------------------------------------------------------------------

eco-synth: eco-src
	$(ECO_MAKE) synth

eco-bench-probes: eco-src
	$(ECO_MAKE) bench-probes

eco-bench-4state: eco-src
	$(ECO_MAKE) bench-4state

# Reads the logs of eco-bench-probes and eco-bench-4state
eco-host-count: eco-src
	$(ECO_MAKE) host-count

eco-reset-sim: eco-src
	$(ECO_MAKE) reset-sim

eco-clock-gates: eco-src
	$(ECO_MAKE) clock-gates

# ------------------------------------------------------------------------------
#  Changed cones
# ------------------------------------------------------------------------------

# The patched netlist is compared with the release's register by register, and
# the fan-in cones of every new or changed register go into the ECO.
ECO_PNR      ?= $(ECO_DIR)/pnr
ECO_NETLIST  := $(ECO_SRC)/build/syn/norwood_pme.v
ECO_START    := $(PNR_DIR)/final.odb
ECO_ENV       = BUILD_DIR=$(ECO_PNR) ECO_START=$(ECO_START) ECO_CONES=$(ECO_PNR)/cones.tcl \
                SDC_FILE=$(PNR_SDC) SCAN_SDC_FILE=$(SCAN_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
                FLOW_THREADS=$(PNR_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) ECO_HOOKS=$(ECO_HOOKS)
ECO_HOOKS    ?= tools/eco_hooks.tcl

.PHONY: eco-cones eco-layout eco-views eco-picture

eco-cones: $(ECO_PNR)/cones.json

# Stages run again when the content of their inputs changes, the release's
# final layout included, or when the grade's mclk period changes.
define eco_inputs
$(ECO_PNR)/$(1).inputs: $(3) FORCE
	@mkdir -p $(ECO_PNR)
	@sha256sum $(2) $(3) eco/eco.mk > $$@.new
	@echo "mclk: $(MCLK_PERIOD_PS) ps" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_inputs,cones,scripts/eco_cones.py scripts/json_dict.py,$(SYNTH_NETLIST) $(ECO_NETLIST)))
$(eval $(call eco_inputs,netlist,flow/eco_netlist.tcl flow/scan_rules.tcl $(FLOW_COMMON),$(ECO_PNR)/cones.inputs $(PNR_DIR)/final.def))
$(eval $(call eco_inputs,placed,flow/eco_place.tcl flow/scan_rules.tcl $(FLOW_COMMON),$(ECO_PNR)/netlist.inputs))
$(eval $(call eco_inputs,routed,flow/eco_route.tcl $(FLOW_COMMON),$(ECO_PNR)/placed.inputs))
$(eval $(call eco_inputs,final,flow/eco_final.tcl $(FLOW_COMMON) $(ECO_HOOKS) $(SHIFT_SDC),$(ECO_PNR)/routed.inputs))
$(eval $(call eco_inputs,gds,flow/gds_merge.py,$(ECO_PNR)/final.inputs))

$(ECO_NETLIST): eco-synth

$(ECO_PNR)/cones.json: $(ECO_PNR)/cones.inputs
	$(PYTHON) scripts/eco_cones.py --release $(SYNTH_NETLIST) --new $(ECO_NETLIST) \
	  --liberty $(ASAP7_LIBS) $(MACRO_LIBS) --out $@ \
	  > $(ECO_PNR)/cones.log 2>&1 || { tail -n 20 $(ECO_PNR)/cones.log; exit 1; }
	grep -h "^eco_cones:" $(ECO_PNR)/cones.log
	$(PYTHON) scripts/json_dict.py $@ --out $(ECO_PNR)/cones.tcl

# ------------------------------------------------------------------------------
#  Layout stages
# ------------------------------------------------------------------------------

define eco_stage
	$(ECO_ENV) $(PNR_TOOL) -exit $(1) > $(ECO_PNR)/$(2).log 2>&1 || { tail -n 30 $(ECO_PNR)/$(2).log; exit 1; }
	grep -h "^$(3):" $(ECO_PNR)/$(2).log || true
endef

eco-layout: $(ECO_PNR)/final.gds

$(ECO_PNR)/netlist.odb: $(ECO_PNR)/netlist.inputs | $(ECO_START) $(ECO_PNR)/cones.json
	$(call eco_stage,flow/eco_netlist.tcl,netlist,eco_netlist)

$(ECO_PNR)/placed.odb: $(ECO_PNR)/placed.inputs | $(ECO_PNR)/netlist.odb
	$(call eco_stage,flow/eco_place.tcl,placed,eco_place)

$(ECO_PNR)/routed.odb: $(ECO_PNR)/routed.inputs | $(ECO_PNR)/placed.odb
	$(call eco_stage,flow/eco_route.tcl,routed,eco_route)
	cat $(ECO_PNR)/routed_timing.txt

$(ECO_PNR)/final.odb: $(ECO_PNR)/final.inputs | $(ECO_PNR)/routed.odb
	$(call eco_stage,flow/eco_final.tcl,final,eco_final)
	cat $(ECO_PNR)/final_timing.txt

$(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.spef: $(ECO_PNR)/final.odb

$(ECO_PNR)/final.gds: $(ECO_PNR)/gds.inputs | $(ECO_PNR)/final.odb
	$(GDS_PYTHON) flow/gds_merge.py --def $(ECO_PNR)/final.def --top $(PNR_TOP) --allow-empty 'fake.*' \
	  --out $@ > $(ECO_PNR)/gds.log 2>&1 || { tail -n 20 $(ECO_PNR)/gds.log; exit 1; }
	grep -h "^gds_merge:" $(ECO_PNR)/gds.log

# ------------------------------------------------------------------------------
#  Views and picture
# ------------------------------------------------------------------------------

# The release's view rules serve the ECO layout, named as their source.
eco-views: $(ECO_PNR)/final.gds
	$(MAKE) --no-print-directory views VIEW_FROM=$(ECO_PNR)

eco-views-update: eco-views
	mkdir -p $(ECO_VIEW_DIR)
	cp $(ECO_PNR)/views/$(PNR_TOP).lef $(ECO_PNR)/views/$(PNR_TOP)_*.lib $(ECO_VIEW_DIR)/

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_PNR)/final.gds flow/picture.tcl
	PICTURE_DEF=$(ECO_PNR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit flow/picture.tcl > $(ECO_PNR)/readme_picture.log 2>&1 || { tail -n 20 $(ECO_PNR)/readme_picture.log; exit 1; }

# ------------------------------------------------------------------------------
#  Project checks on the ECO layout
# ------------------------------------------------------------------------------

# The release's hold cells are dated by the release's own stages.
ECO_CHECKS = -f tools/checks.mk CHECKS_DIR=$(ECO_DIR)/checks CHECKS_LAYOUT=$(ECO_PNR)/final.def \
             CHECKS_NETLIST=$(ECO_PNR)/final.v CHECKS_SPEF=$(ECO_PNR)/final.spef \
             CHECKS_CHAIN_LIST=$(ECO_PNR)/scan_chains.txt \
             CHECKS_HOLD_STAGES="cts=$(PNR_DIR)/cts.def groute=$(PNR_DIR)/groute.def"

.PHONY: eco-hold-cells eco-vt-share eco-clock-report eco-scan-flush eco-views-update

eco-hold-cells: $(ECO_PNR)/final.odb
	$(MAKE) --no-print-directory $(ECO_CHECKS) hold-cells

eco-vt-share: $(ECO_PNR)/final.odb
	$(MAKE) --no-print-directory $(ECO_CHECKS) vt-share

eco-clock-report: $(ECO_PNR)/final.odb
	$(MAKE) --no-print-directory $(ECO_CHECKS) clock-report

eco-scan-flush: $(ECO_PNR)/final.odb
	$(MAKE) --no-print-directory $(ECO_CHECKS) scan-flush

# ------------------------------------------------------------------------------
#  Frozen exceptions
# ------------------------------------------------------------------------------

# The sign-off configuration's list of added registers and removed cells is
# generated from the netlist stage's report and committed.
.PHONY: eco-frozen-update

eco-frozen-update: $(ECO_PNR)/netlist.odb
	$(PYTHON) scripts/eco_frozen.py $(ECO_PNR)/netlist.txt --flops $(ECO_FLOP_PATTERNS) \
	  --out $(ECO_FROZEN)
