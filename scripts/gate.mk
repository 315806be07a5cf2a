# ==========================================================================
# gate.mk: gate-level scan flush and X propagation checks
# ==========================================================================

RSJ_NETLIST ?= build/flow/results/asap7/rsj/eco/6_final.v
RSJ_GATE     = build/gate
RSJ_GATE_PY  = $(or $(PYTHON),python3)

.PHONY: check-scan-flush check-xprop

# --------------------------------------------------------------------------
# Checks on RSJ_NETLIST
# --------------------------------------------------------------------------

check-scan-flush:
	$(RSJ_GATE_PY) scripts/check_scan_flush.py $(RSJ_NETLIST) --out $(RSJ_GATE)/scan_flush

check-xprop:
	$(RSJ_GATE_PY) scripts/check_xprop.py $(RSJ_NETLIST) --out $(RSJ_GATE)/xprop

# --------------------------------------------------------------------------
# Netlist of the clock-tree database
# --------------------------------------------------------------------------

# Usable before the final netlist exists: RSJ_NETLIST=build/gate/4_cts.v
$(RSJ_GATE)/4_cts.v: build/flow/results/asap7/rsj/base/4_cts.odb
	@mkdir -p $(RSJ_GATE)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(RSJ_GATE)/write_cts_netlist.tcl
	openroad -no_splash -threads 4 -exit $(RSJ_GATE)/write_cts_netlist.tcl
