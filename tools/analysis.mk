# ==============================================================================
#  analysis.mk  analyses of the layout that build nothing, run by laypnr
# ==============================================================================

# Kept apart from flow.mk, whose hash every layout stage carries, so that an
# analysis leaves the stages' inputs unchanged.

# ------------------------------------------------------------------------------
#  Replay of the ECO stage's hold repair
# ------------------------------------------------------------------------------

# flow/hold_replay.tcl repeats the ECO stage's repair on the routed database
# and prints the hold slack at REPLAY_PINS after each step. It writes only its
# log, and needs the routed stage of a layout build.
REPLAY_PINS ?= u_arbiter.u_near.rsp_data[419]$$_DFF_P_/D u_arbiter.u_near.rsp_data[445]$$_DFF_P_/D \
               u_arbiter.u_near.rsp_data[5]$$_DFF_P_/D
.PHONY: hold-replay

hold-replay:
	@test -s $(PNR_DIR)/routed.odb || { echo "hold_replay: FAIL $(PNR_DIR)/routed.odb is missing; run make pnr-droute"; exit 1; }
	$(PNR_ENV) REPLAY_PINS='$(REPLAY_PINS)' $(PNR_TOOL) -exit flow/hold_replay.tcl \
	  > $(PNR_DIR)/hold_replay.log 2>&1 || { tail -n 20 $(PNR_DIR)/hold_replay.log; exit 1; }
	@grep -h "^replay \|^hold_replay:\|RSZ-0046\|RSZ-0032\|RSZ-0132\|STA-3192" $(PNR_DIR)/hold_replay.log
	@grep -q "^hold_replay: done" $(PNR_DIR)/hold_replay.log
