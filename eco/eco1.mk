# ==============================================================================
#  eco1.mk : release 1.2, the first ECO on the release 1.1 layout
# ==============================================================================

# The patched sources form a copy of the project under ECO_SRC, in which the
# release's own targets run unchanged with their own build folder.
ECO_DIR      ?= build/eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/eco1_rtl.patch $(wildcard eco/eco1_bench.patch)
ECO_COPY     := Makefile design.json constraints eco flow macros model rtl scripts signoff tb tests tools
ECO_MAKE      = $(MAKE) --no-print-directory -C $(ECO_SRC)

.PHONY: eco1-src eco1-synth eco1-bench-probes eco1-bench-4state eco1-reset-sim eco1-clock-gates

# ------------------------------------------------------------------------------
#  Patched copy
# ------------------------------------------------------------------------------

# The copy is made afresh in a scratch folder and synchronised by content, so
# unchanged files keep their dates and the copy's own stages stay built.
eco1-src: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: FORCE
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

eco1-synth: eco1-src
	$(ECO_MAKE) synth

eco1-bench-probes: eco1-src
	$(ECO_MAKE) bench-probes

eco1-bench-4state: eco1-src
	$(ECO_MAKE) bench-4state

eco1-reset-sim: eco1-src
	$(ECO_MAKE) reset-sim

eco1-clock-gates: eco1-src
	$(ECO_MAKE) clock-gates
