# ==============================================================================
# tools.mk : synthesis, equivalence and four-state simulation targets
# ==============================================================================

# The including Makefile sets RTL_FILES in reading order, package first. The
# macros are read as Liberty cells, and their own models serve the simulation.

SYNTH_TOP        ?= norwood_pme
SYNTH_DIR        ?= build/syn
SYNTH_SDC        ?= constraints/func.sdc
SYNTH_THREADS    ?= 4
SYNTH_BLACKBOX   ?=
SYNTH_PARAMETERS ?= $(if $(MIGRATIONS),MIGRATIONS=$(MIGRATIONS))
SYNTH_NETLIST    := $(SYNTH_DIR)/$(SYNTH_TOP).v

# The constraints source a Tcl file of the signoff command, which lies beside it.
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)

ASAP7_DIR    = $(realpath $(FLOW_HOME))/platforms/asap7
ASAP7_LIBS   = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_, \
                 SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
                 OA_$(vt)_SS_nldm_211120.lib.gz))
MACRO_NAMES  = fakeram_256x64 fakeram_32x46 fakeregfile_64x64 fakeram7_64x256
MACRO_MODELS = $(addprefix macros/,$(addsuffix .v,$(MACRO_NAMES)))
MACRO_LIBS   = $(addprefix $(ASAP7_DIR)/lib/NLDM/,$(addsuffix .lib,$(MACRO_NAMES)))

SYNTH_ENV = SYNTH_TOP=$(SYNTH_TOP) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
            SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_BLACKBOX="$(SYNTH_BLACKBOX)" \
            SIGNOFF_HOME=$(SIGNOFF_HOME) SIGNOFF_SDC_HELPER=$(SIGNOFF_HOME)/sdc.tcl RTL_FILES="$(RTL_FILES)"

.PHONY: synth synth-modules equiv-synth equiv-placed reset-sim bench-4state FORCE

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

# Synthesis runs again only when the content of its inputs changes, since a
# fresh checkout gives every file a new date.
$(SYNTH_DIR)/synth.inputs: FORCE
	@mkdir -p $(SYNTH_DIR)
	@sha256sum $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl > $@.new
	@echo "parameters: $(SYNTH_PARAMETERS) blackbox: $(SYNTH_BLACKBOX) mclk: $(MCLK_PERIOD_PS) ps" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	$(if $(strip $(RTL_FILES)),,$(error RTL_FILES is empty))
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_DIR=$(SYNTH_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_HIERARCHY= \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/synth_counts.txt

# Counts by unit come from a second run that keeps the hierarchy and still
# optimises across it. Its netlist and timing are not used further, since the
# constraints name registers by their flat names.
synth-modules: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)/modules
	$(SYNTH_ENV) SYNTH_DIR=$(SYNTH_DIR)/modules SYNTH_STAGES= SYNTH_HIERARCHY=1 \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/modules/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/modules/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/modules/synth.log

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so
# it runs in the resolved folder with its inputs in in/. The scan outputs are
# taken off both designs because the layout stitches the chains to them.
#
# The macros are compared at their pins as Liberty cells, listed last for the
# units. The synthesis stages name them too, and without their views eqcheck
# drops the stages and cannot pair the placed registers. The box file of the
# reference is left out of the job, since eqcheck refuses a module that
# shadows a library cell.
PLACED_NETLIST ?= build/pnr/placed.v
EQUIV_WALL_S   ?= 300
EQUIV_LIBERTY   = [$(subst $(space),$(comma) ,$(patsubst %,'%',$(ASAP7_LIBS) $(MACRO_LIBS)))]

comma := ,
space := $(subst ,, )

define run_equiv
	$(if $(strip $(RTL_FILES)),,$(error RTL_FILES is empty))
	rm -rf $(SYNTH_DIR)/$(2)
	mkdir -p $(SYNTH_DIR)/$(2)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(ASAP7_LIBS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOX) $(MACRO_NAMES)) --boxes-by-parameters --remove-port scan_out \
	  --findings $(SYNTH_DIR)/$(2)/in/ref.findings -o $(SYNTH_DIR)/$(2)/in/ref.v $(RTL_FILES) $(MACRO_MODELS) \
	  > $(SYNTH_DIR)/$(2)/ref.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/$(2)/ref.log; exit 1; }
	perl -0777 -pe 's/(module\s+\S+\s*\()([^;]*?)\)\s*;/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . ");"/e; \
	  s/\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;/wire$$1 scan_out;/' $(1) > $(SYNTH_DIR)/$(2)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/$(2)/in/stages
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@WALL@|$(EQUIV_WALL_S)|g' -e 's|@THREADS@|$(SYNTH_THREADS)|g' \
	  -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/equiv.yaml.in > $(SYNTH_DIR)/$(2)/job.yaml
	cd $(realpath $(SYNTH_DIR))/$(2) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
endef

equiv-synth: $(SYNTH_NETLIST)
	$(call run_equiv,$(SYNTH_NETLIST),equiv_synth)

equiv-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call run_equiv,$(PLACED_NETLIST),equiv_placed)

# ------------------------------------------------------------------------------
# Four-state simulation after reset
# ------------------------------------------------------------------------------

RESET_SIM_DIR   ?= $(SYNTH_DIR)/reset_sim
RESET_SIM_BENCH ?= tests/reset_x/reset_x_tb.sv
RESET_SIM_SEED  ?= 1
KIT_MODELS       = $(wildcard $(addprefix $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_*.v INVBUF_RVT_TT_*.v SEQ_RVT_TT_*.v))

reset-sim: $(RTL_FILES) $(MACRO_MODELS) $(RESET_SIM_BENCH)
	$(if $(strip $(RTL_FILES)),,$(error RTL_FILES is empty))
	mkdir -p $(RESET_SIM_DIR)
	poppy sim --top reset_x_tb --timescale 1ps/1fs --seed $(RESET_SIM_SEED) --threads 1 \
	  $(addprefix -v ,$(KIT_MODELS)) $(MACRO_MODELS) $(RTL_FILES) $(RESET_SIM_BENCH) > $(RESET_SIM_DIR)/sim.log 2>&1; \
	  status=$$?; tail -n 5 $(RESET_SIM_DIR)/sim.log; exit $$status

# ------------------------------------------------------------------------------
# Bench with probes in the four-state simulator
# ------------------------------------------------------------------------------

# The same runs as bench-probes (tb/bench.mk), so the hit latency from the FIFO
# head is asserted in both simulators.
BENCH_4STATE_DIR ?= build/bench_4state

bench-4state: $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) tb/pme_probes.svh
	$(if $(strip $(KIT_MODELS)),,$(error KIT_MODELS is empty))
	mkdir -p $(BENCH_4STATE_DIR)
	@status=0; \
	for run in $(PROBE_RUNS); do \
	  log=$(BENCH_4STATE_DIR)/$$(echo $$run | tr -d + | tr ,= __).log; \
	  if poppy sim --top norwood_pme_tb --timescale 1ns/1ps --seed 1 --threads 2 +incdir+tb +incdir+model \
	       +define+BENCH_PROBES $(addprefix -v ,$(KIT_MODELS)) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	       $$(echo $$run | tr , ' ') +period_ns=$(PROBE_PERIOD) > $$log 2>&1 \
	     && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench-4state: PASS $$run"; \
	  else \
	    echo "bench-4state: FAIL $$run (see $$log)"; status=1; \
	    grep -h -m 1 "^ERROR" $$log | sed "s/^/bench-4state: first error: /"; \
	  fi; \
	  grep -h "^latency:" $$log; \
	done; \
	exit $$status
