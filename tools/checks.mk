# ==============================================================================
#  checks.mk  project checks on the final layout
# ==============================================================================

# ASAP7 has one set of extraction rules, so one SPEF serves every corner unless
# a corner's own is given (CHECKS_SPEF_SS, _TT, _FF).
CHECKS_DIR         ?= build/checks
CHECKS_LAYOUT      ?= build/pnr/final.def
CHECKS_NETLIST     ?= build/pnr/final.v
CHECKS_SPEF        ?= build/pnr/final.spef
CHECKS_CHAIN_LIST  ?= build/pnr/scan_chains.txt
CHECKS_SDC_func    ?= constraints/func.sdc constraints/func_scan.sdc
CHECKS_SDC_shift   ?= constraints/shift.sdc
CHECKS_CLOCK_PORTS ?= mclk cclk hclk
CHECKS_SPARES_USED ?=
CHECKS_TIMER       ?= openroad
CHECKS_THREADS     ?= 4
CHECKS_SIMULATOR   ?= poppy
CHECKS_MACRO_MODELS ?= $(wildcard macros/*.v)

CHECKS_CORNERS := SS TT FF
CHECKS_MODES   := func shift
CHECKS_SPEF_SS ?= $(CHECKS_SPEF)
CHECKS_SPEF_TT ?= $(CHECKS_SPEF)
CHECKS_SPEF_FF ?= $(CHECKS_SPEF)

.PHONY: own-checks own-checks-cases hold-cells hold-cells-session vt-share clock-report clock-report-session scan-flush

own-checks:
	@status=0; \
	for target in hold-cells vt-share clock-report scan-flush; do \
	  $(MAKE) --no-print-directory -f tools/checks.mk $$target || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
#  Hold cells
# ------------------------------------------------------------------------------

# One timer session a corner and mode, because with several corners loaded a
# fast corner can take the slow corner's clock latency.
define timer_session
	CHECK_LAYOUT=$(CHECKS_LAYOUT) CHECK_SPEF=$(CHECKS_SPEF_$(2)) CHECK_SDC="$(CHECKS_SDC_$(3))" CHECK_LIBERTY_DIR=$(CHECKS_LIBERTY_DIR) \
	CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_OUT=$(4) CHECK_CLOCK_PORTS="$(CHECKS_CLOCK_PORTS)" CHECK_SPARES_USED="$(CHECKS_SPARES_USED)" \
	  $(CHECKS_TIMER) -threads $(CHECKS_THREADS) -exit scripts/$(1).tcl > $(4).log 2>&1
endef

# Each session reads the sequential libraries from run-time copies whose clock
# gates pass every clock edge, as sign-off does: with the kit's files, scan
# shift clocks no register behind a clock gate (scripts/liberty_gates.py).
CHECKS_LIB_DIR     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LIBERTY_DIR  = $(CHECKS_DIR)/liberty
CHECKS_GATE_LIBS    = $(foreach corner,$(CHECKS_CORNERS),$(foreach vt,RVT LVT SLVT,\
                      $(CHECKS_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(CHECKS_LIBERTY_DIR)/%.lib: $(CHECKS_LIB_DIR)/%.lib scripts/liberty_gates.py
	@mkdir -p $(@D)
	python3 scripts/liberty_gates.py $< --out $@

# The strings of hold cells are traced once in the netlist, and each session
# reads only their slack. Earlier stage layouts, where present, date each cell.
# Sign-off's own extraction of a corner (CHECKS_HOLD_COMPARE_SPEF_SS, _TT, _FF)
# adds the slack difference of the two extractions at the strings' sinks.
CHECKS_LEF_DIR       ?= $(FLOW_HOME)/platforms/asap7/lef
CHECKS_HOLD_LEFS     ?= $(addprefix $(CHECKS_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                        asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_32x46.lef fakeregfile_64x64.lef \
                        fakeram7_64x256.lef)
CHECKS_HOLD_STAGES   ?= $(foreach stage,cts groute,$(if $(wildcard $(dir $(CHECKS_LAYOUT))$(stage).def),\
                        $(stage)=$(dir $(CHECKS_LAYOUT))$(stage).def))
CHECKS_HOLD_DIR       = $(CHECKS_DIR)/hold_cells

# Sessions run two at a time on two threads each, which keeps the whole report
# within the check's thread count.
CHECKS_HOLD_JOBS     ?= 2
CHECKS_HOLD_THREADS  ?= 2
# The hold margin of the ECO stage's repair (flow/eco.tcl), against which the
# report also counts the cells that no corner or mode needs
CHECKS_HOLD_MARGIN   ?= 8

hold-cells: $(CHECKS_GATE_LIBS)
	rm -rf $(CHECKS_HOLD_DIR)
	mkdir -p $(CHECKS_HOLD_DIR)
	@test -s $(CHECKS_LAYOUT) || { echo "hold_cells: FAIL CHECK_LAYOUT $(CHECKS_LAYOUT) is missing or empty"; exit 1; }
	python3 scripts/hold_strings.py $(CHECKS_NETLIST) --lef $(CHECKS_HOLD_LEFS) --stage $(CHECKS_HOLD_STAGES) \
	  --final-stage eco --out $(CHECKS_HOLD_DIR)/strings.tsv
	@printf '%s\n' $(foreach corner,$(CHECKS_CORNERS),$(foreach mode,$(CHECKS_MODES),"$(corner) $(mode)")) | \
	  xargs -P $(CHECKS_HOLD_JOBS) -L 1 sh -c '$(MAKE) --no-print-directory -f tools/checks.mk hold-cells-session \
	    CHECKS_CORNER=$$0 CHECKS_MODE=$$1 CHECKS_THREADS=$(CHECKS_HOLD_THREADS)' \
	  || { echo "hold_cells: FAIL a timer session failed"; exit 1; }
	python3 scripts/hold_cells.py $(CHECKS_HOLD_DIR)/strings.tsv $(CHECKS_HOLD_DIR)/slack_*.tsv \
	  --report $(CHECKS_HOLD_DIR)/report.txt --details $(CHECKS_HOLD_DIR)/causes.tsv --spare $(CHECKS_HOLD_DIR)/spare.txt \
	  --margin $(CHECKS_HOLD_MARGIN)

hold-cells-session: $(CHECKS_GATE_LIBS)
	@mkdir -p $(CHECKS_HOLD_DIR)
	FLOW_THREADS=$(CHECKS_THREADS) CHECK_STRINGS=$(CHECKS_HOLD_DIR)/strings.tsv \
	CHECK_COMPARE_SPEF=$(CHECKS_HOLD_COMPARE_SPEF_$(CHECKS_CORNER)) \
	$(call timer_session,hold_cells,$(CHECKS_CORNER),$(CHECKS_MODE),$(CHECKS_HOLD_DIR)/slack_$(CHECKS_CORNER)_$(CHECKS_MODE).tsv) \
	  || { grep -h "^hold_cells:" $(CHECKS_HOLD_DIR)/slack_$(CHECKS_CORNER)_$(CHECKS_MODE).tsv.log || tail -n 20 $(CHECKS_HOLD_DIR)/slack_$(CHECKS_CORNER)_$(CHECKS_MODE).tsv.log; exit 1; }
	@grep -h "^hold_cells:" $(CHECKS_HOLD_DIR)/slack_$(CHECKS_CORNER)_$(CHECKS_MODE).tsv.log

# ------------------------------------------------------------------------------
#  Threshold-voltage share
# ------------------------------------------------------------------------------

vt-share:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/vt_share.py $(CHECKS_LAYOUT) --report $(CHECKS_DIR)/vt_share.txt

# ------------------------------------------------------------------------------
#  Skew, insertion delay and clock slew
# ------------------------------------------------------------------------------

clock-report: $(CHECKS_GATE_LIBS)
	rm -rf $(CHECKS_DIR)/clock_report
	mkdir -p $(CHECKS_DIR)/clock_report
	@status=0; \
	for corner in $(CHECKS_CORNERS); do for mode in $(CHECKS_MODES); do \
	  $(MAKE) --no-print-directory -f tools/checks.mk clock-report-session CHECKS_CORNER=$$corner CHECKS_MODE=$$mode || status=1; \
	done; done; \
	exit $$status

clock-report-session: $(CHECKS_GATE_LIBS)
	@mkdir -p $(CHECKS_DIR)/clock_report
	$(call timer_session,clock_report,$(CHECKS_CORNER),$(CHECKS_MODE),$(CHECKS_DIR)/clock_report/$(CHECKS_MODE)_$(CHECKS_CORNER).txt) \
	  || { grep -h "^clock_report:" $(CHECKS_DIR)/clock_report/$(CHECKS_MODE)_$(CHECKS_CORNER).txt.log || tail -n 20 $(CHECKS_DIR)/clock_report/$(CHECKS_MODE)_$(CHECKS_CORNER).txt.log; exit 1; }
	@grep -h "^clock_report:" $(CHECKS_DIR)/clock_report/$(CHECKS_MODE)_$(CHECKS_CORNER).txt.log

# ------------------------------------------------------------------------------
#  Scan shift simulation
# ------------------------------------------------------------------------------

# The kit ships RVT models only. The LVT and SLVT copies are renamed at run
# time and leave out the shared primitives, which the RVT files define once.
CHECKS_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
CHECKS_MODEL_DIR  = $(CHECKS_DIR)/models

$(CHECKS_MODEL_DIR)/models.f: $(CHECKS_KIT_MODELS)
	$(if $(strip $(FLOW_HOME)),,$(error FLOW_HOME is not set))
	rm -rf $(CHECKS_MODEL_DIR)
	mkdir -p $(CHECKS_MODEL_DIR)
	for model in $(CHECKS_KIT_MODELS); do \
	  name=$$(basename $$model .v); \
	  cp $$model $(CHECKS_MODEL_DIR)/$$name.v; \
	  echo "-v $(CHECKS_MODEL_DIR)/$$name.v" >> $@.new; \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      > $(CHECKS_MODEL_DIR)/$${name}_$$vt.v; \
	    echo "-v $(CHECKS_MODEL_DIR)/$${name}_$$vt.v" >> $@.new; \
	  done; \
	done
	mv $@.new $@

scan-flush: $(CHECKS_MODEL_DIR)/models.f
	mkdir -p $(CHECKS_DIR)/scan_flush
	python3 scripts/scan_chains.py $(CHECKS_NETLIST) --held-low "$(CHECKS_CLOCK_PORTS)" \
	  $(if $(CHECKS_CHAIN_LIST),--chain-list $(CHECKS_CHAIN_LIST)) \
	  --bench $(CHECKS_DIR)/scan_flush --report $(CHECKS_DIR)/scan_flush/chains.txt
	$(CHECKS_SIMULATOR) sim --top scan_flush_tb --timescale 1ns/1ps -nospecify --threads $(CHECKS_THREADS) --seed 1 \
	  +incdir+$(CHECKS_DIR)/scan_flush -f $(CHECKS_MODEL_DIR)/models.f $(addprefix -v ,$(CHECKS_MACRO_MODELS)) \
	  $(CHECKS_NETLIST) tests/scan_flush/scan_flush_tb.sv > $(CHECKS_DIR)/scan_flush/sim.log 2>&1; \
	  status=$$?; grep -h "^scan_flush:" $(CHECKS_DIR)/scan_flush/sim.log | tail -n 20; \
	  if [ $$status -ne 0 ] || ! grep -q "^scan_flush: PASS" $(CHECKS_DIR)/scan_flush/sim.log; then \
	    tail -n 5 $(CHECKS_DIR)/scan_flush/sim.log; echo "scan_flush: FAIL"; exit 1; fi

# ------------------------------------------------------------------------------
#  Checks on small cases
# ------------------------------------------------------------------------------

# A small stitched netlist is laid out twice: once to pass every check, and once
# with a large hold margin and a clock detour. Each check must pass on the first
# and fail, for the reason given, on a faulty input.
CASES_DIR = $(CHECKS_DIR)/cases
CASE_GOOD = $(CASES_DIR)/good
CASE_BAD  = $(CASES_DIR)/bad
CASE_SETTINGS = CHECKS_CLOCK_PORTS="mclk cclk" CHECKS_SDC_func=tests/cases/checks_tiny_func.sdc \
                CHECKS_SDC_shift=tests/cases/checks_tiny_shift.sdc CHECKS_CHAIN_LIST=tests/cases/checks_tiny_chains.txt
CASE_LAYOUT_FILES = tests/cases/checks_tiny.v tests/cases/checks_tiny_layout.tcl tests/cases/checks_tiny_func.sdc

$(CASE_GOOD)/checks_tiny.def: $(CASE_LAYOUT_FILES)
	mkdir -p $(@D)
	CASE_OUT=$(@D) $(CHECKS_TIMER) -threads $(CHECKS_THREADS) -exit tests/cases/checks_tiny_layout.tcl > $(@D)/layout.log 2>&1 \
	  || { tail -n 20 $(@D)/layout.log; exit 1; }

$(CASE_BAD)/checks_tiny.def: $(CASE_LAYOUT_FILES)
	mkdir -p $(@D)
	CASE_OUT=$(@D) CASE_HOLD_MARGIN=40 CASE_CLOCK_DETOUR=3 \
	  $(CHECKS_TIMER) -threads $(CHECKS_THREADS) -exit tests/cases/checks_tiny_layout.tcl > $(@D)/layout.log 2>&1 \
	  || { tail -n 20 $(@D)/layout.log; exit 1; }

$(CASE_BAD)/inputs: $(CASE_GOOD)/checks_tiny.def $(CASE_BAD)/checks_tiny.def tests/cases/checks_tiny_chains.txt
	mkdir -p $@
	sed -e 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(CASE_GOOD)/checks_tiny.def > $@/slvt.def
	awk '/^COMPONENTS/ { end = NR + 20 } end && NR > end { exit } { print }' $(CASE_GOOD)/checks_tiny.def > $@/truncated.def
	sed -e 's/set_max_transition 100/set_max_transition 10/' tests/cases/checks_tiny_func.sdc > $@/tight_func.sdc
	sed -e 's/set_max_transition 100/set_max_transition 10/' tests/cases/checks_tiny_shift.sdc > $@/tight_shift.sdc
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(CASE_GOOD)/checks_tiny.spef > $@/missing_net.spef
	sed -e 's/^chain 2 length 3/chain 2 length 4/' tests/cases/checks_tiny_chains.txt > $@/long_chain.txt
	sed -e 's/\.SI(m1_qn)/.SI(m0_qn)/' -e '/ m1 (/s/\.SI(m0_qn)/.SI(low)/' tests/cases/checks_tiny.v > $@/skipped_flop.v
	sed -e '/ c5 (/s/\.SE(scan_en)/.SE(low)/' tests/cases/checks_tiny.v > $@/enable_low.v

# Runs one check that must fail and looks for its reason in the output.
define expect_failure
	@echo "own_checks_cases: $(1) on $(2)"
	@if $(MAKE) --no-print-directory -f tools/checks.mk $(1) $(CASE_SETTINGS) CHECKS_DIR=$(CASE_BAD)/run $(3) \
	    > $(CASE_BAD)/last.log 2>&1; then \
	  echo "own_checks_cases: FAIL $(1) passed on $(2)"; exit 1; fi
	@if ! grep -q "$(4)" $(CASE_BAD)/last.log; then \
	  tail -n 10 $(CASE_BAD)/last.log; echo "own_checks_cases: FAIL $(1) failed on $(2) without '$(4)'"; exit 1; fi
	@grep -h "FAIL" $(CASE_BAD)/last.log | tail -n 1
endef

own-checks-cases: $(CASE_GOOD)/checks_tiny.def $(CASE_BAD)/inputs
	$(MAKE) --no-print-directory -f tools/checks.mk own-checks $(CASE_SETTINGS) CHECKS_DIR=$(CASE_GOOD)/run \
	  CHECKS_LAYOUT=$(CASE_GOOD)/checks_tiny.def CHECKS_SPEF=$(CASE_GOOD)/checks_tiny.spef \
	  CHECKS_NETLIST=$(CASE_GOOD)/checks_tiny.v
	$(call expect_failure,hold-cells,the layout repaired at a 40 ps margin,\
	  CHECKS_LAYOUT=$(CASE_BAD)/checks_tiny.def CHECKS_SPEF=$(CASE_BAD)/checks_tiny.spef \
	  CHECKS_NETLIST=$(CASE_BAD)/checks_tiny.v,hold_cells: FAIL hold cells are)
	$(call expect_failure,hold-cells,a missing layout,\
	  CHECKS_LAYOUT=$(CASE_BAD)/absent.def CHECKS_SPEF=$(CASE_BAD)/checks_tiny.spef,CHECK_LAYOUT .* is missing)
	$(call expect_failure,clock-report,the layout with a clock detour,\
	  CHECKS_LAYOUT=$(CASE_BAD)/checks_tiny.def CHECKS_SPEF=$(CASE_BAD)/checks_tiny.spef,ps of skew or)
	$(call expect_failure,clock-report,constraints with a 10 ps clock slew limit,\
	  CHECKS_LAYOUT=$(CASE_GOOD)/checks_tiny.def CHECKS_SPEF=$(CASE_GOOD)/checks_tiny.spef \
	  CHECKS_SDC_func=$(CASE_BAD)/inputs/tight_func.sdc CHECKS_SDC_shift=$(CASE_BAD)/inputs/tight_shift.sdc,over the clock-path slew limit)
	$(call expect_failure,clock-report,missing parasitics,\
	  CHECKS_LAYOUT=$(CASE_GOOD)/checks_tiny.def CHECKS_SPEF=$(CASE_BAD)/absent.spef,CHECK_SPEF .* is missing)
	$(call expect_failure,clock-report,parasitics without one net,\
	  CHECKS_LAYOUT=$(CASE_GOOD)/checks_tiny.def CHECKS_SPEF=$(CASE_BAD)/inputs/missing_net.spef,loaded drivers unannotated)
	$(call expect_failure,vt-share,a layout of SLVT cells,CHECKS_LAYOUT=$(CASE_BAD)/inputs/slvt.def,vt_share: FAIL SLVT is)
	$(call expect_failure,vt-share,a truncated DEF,CHECKS_LAYOUT=$(CASE_BAD)/inputs/truncated.def,no COMPONENTS section\|COMPONENTS declares)
	$(call expect_failure,scan-flush,a chain list with a longer chain,\
	  CHECKS_NETLIST=$(CASE_GOOD)/checks_tiny.v CHECKS_CHAIN_LIST=$(CASE_BAD)/inputs/long_chain.txt,chain 2 has 3 flops in the netlist)
	$(call expect_failure,scan-flush,a netlist whose chain skips a flop,\
	  CHECKS_NETLIST=$(CASE_BAD)/inputs/skipped_flop.v CHECKS_CHAIN_LIST=,scan flops are in no chain)
	$(call expect_failure,scan-flush,a netlist with one scan enable held low,\
	  CHECKS_NETLIST=$(CASE_BAD)/inputs/enable_low.v CHECKS_CHAIN_LIST=,scan_flush: FAIL 1 of 8 chains)
	@echo "own_checks_cases: PASS every check passed on the good case and failed on each faulty input"
