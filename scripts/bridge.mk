# ==========================================================================
# bridge.mk: fabric reset check of the AHB bridge crossing
# ==========================================================================

RSJ_BRIDGE_SOURCE ?= rtl/rsj_ahb_bridge.sv
RSJ_BRIDGE_CHECK   = build/checks/bridge_reset
RSJ_BRIDGE_PY      = $(or $(PYTHON),python3)

.PHONY: check-bridge-reset

# --------------------------------------------------------------------------
# Bridge alone, crossing reads skewed within the 1,111 ps bound
# --------------------------------------------------------------------------

# The run passes only on its CHECK PASS line, so a crash or a time-out fails.
check-bridge-reset:
	@mkdir -p $(RSJ_BRIDGE_CHECK)
	$(RSJ_BRIDGE_PY) tb/bridge/skew_bridge.py $(RSJ_BRIDGE_SOURCE) $(RSJ_BRIDGE_CHECK)/skewed_bridge.sv
	iverilog -g2012 -Wall -Wno-timescale -o $(RSJ_BRIDGE_CHECK)/bridge_reset.vvp -s rsj_bridge_reset_tb \
	  tb/bridge/rsj_bridge_reset_tb.sv $(RSJ_BRIDGE_CHECK)/skewed_bridge.sv rtl/rsj_sync2.sv
	timeout 120 vvp -n $(RSJ_BRIDGE_CHECK)/bridge_reset.vvp > $(RSJ_BRIDGE_CHECK)/bridge_reset.log 2>&1; \
	  status=$$?; cat $(RSJ_BRIDGE_CHECK)/bridge_reset.log; \
	  test $$status -eq 0 && grep -q '^CHECK PASS$$' $(RSJ_BRIDGE_CHECK)/bridge_reset.log
