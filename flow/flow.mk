# ==========================================================================
# flow.mk: synthesis, floorplan and placement of rsj
# ==========================================================================

# A stage is redone when the hash of its inputs changes, not their dates.
# Each stamp holds the hash of the stage's inputs, the previous stamp included.

RSJ_BUILD    = build/flow
PARENT_SLOTS ?= 96
NUM_CORES    ?= 8
RSJ_VARIANT  = $(if $(filter 96,$(PARENT_SLOTS)),base,slots$(PARENT_SLOTS))
RSJ_RESULTS  = $(RSJ_BUILD)/results/asap7/rsj/$(RSJ_VARIANT)
RSJ_STAMPS   = $(RSJ_BUILD)/stamps/$(RSJ_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin.
RSJ_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

RSJ_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(RSJ_BUILD) \
	FLOW_VARIANT=$(RSJ_VARIANT) \
	PARENT_SLOTS=$(PARENT_SLOTS) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(RSJ_DONT_USE)'

RSJ_RTL = $(shell $(or $(PYTHON_EXE),python3) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis reads only these settings of config.mk, so a change of the
# floorplan or placement settings keeps the netlist.
RSJ_SYNTH_SETTINGS = DESIGN_NAME|PLATFORM|VERILOG_FILES|SYNTH_[A-Z_]+|VERILOG_TOP_PARAMS|SDC_FILE|ABC_[A-Z_]+|ADDER_MAP_FILE|ASAP7_USE_VT|CORNER|ADDITIONAL_LIBS|ADDITIONAL_LEFS

RSJ_SYNTH_INPUTS     = grep -E '^export +($(RSJ_SYNTH_SETTINGS)) ' flow/config.mk; \
	cat $(RSJ_RTL) design.json
# Settings of the clock tree, routing and finish stages are left out of the
# floorplan's inputs, so a change there keeps the placed database.
RSJ_LATE_SETTINGS = [A-Z_]*CTS[A-Z_]*|[A-Z_]*ROUTE[A-Z_]*|SKIP_INCREMENTAL_REPAIR|[A-Z_]*FINAL[A-Z_]*|[A-Z_]*FILL[A-Z_]*|[A-Z_]*ANTENNA[A-Z_]*|GDS_[A-Z_]+

RSJ_FLOORPLAN_INPUTS = cat $(RSJ_STAMPS)/synth constraints/rsj.sdc constraints/rsj_flow.sdc \
	flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl; \
	grep -v -E '^ *(\#|$$)' flow/config.mk | grep -v -E '^export +($(RSJ_LATE_SETTINGS)) '
RSJ_PLACE_INPUTS     = cat $(RSJ_STAMPS)/floorplan flow/scripts/pins.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/place_repair.tcl

# --------------------------------------------------------------------------
# Stage rule: name, command that prints the inputs, ORFS targets, product
# --------------------------------------------------------------------------

define rsj_stage
	@mkdir -p $(RSJ_STAMPS)
	@hash=$$( ( $(2); echo "$(PARENT_SLOTS) $(NUM_CORES) $(RSJ_DONT_USE)") | sha256sum | cut -c1-64); \
	if [ -f $(RSJ_STAMPS)/$(1) ] && [ -f $(4) ] && [ "$$(cat $(RSJ_STAMPS)/$(1))" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(RSJ_STAMPS)/$(1) && $(RSJ_ORFS) $(3) && echo $$hash > $(RSJ_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan global-place place bumps ir-estimate check-floorplan

synth:
	$(call rsj_stage,synth,$(RSJ_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(RSJ_RESULTS)/1_synth.odb)

floorplan: synth
	$(call rsj_stage,floorplan,$(RSJ_FLOORPLAN_INPUTS),do-floorplan,$(RSJ_RESULTS)/2_floorplan.odb)

global-place: floorplan
	$(call rsj_stage,global-place,$(RSJ_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(RSJ_RESULTS)/3_3_place_gp.odb)

place: floorplan
	$(call rsj_stage,place,$(RSJ_PLACE_INPUTS),do-place,$(RSJ_RESULTS)/3_place.odb)
	@mkdir -p $(RSJ_BUILD)/reports
	RSJ_ODB=$(RSJ_RESULTS)/3_place.odb RSJ_REPORT=$(RSJ_BUILD)/reports/place_$(RSJ_VARIANT).txt QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit -threads 4 -log $(RSJ_BUILD)/logs/report_place_$(RSJ_VARIANT).log \
		flow/scripts/report_place.tcl

# --------------------------------------------------------------------------
# Floorplan checks
# --------------------------------------------------------------------------

bumps: floorplan
	openroad -no_splash -exit -python flow/scripts/bumps.py $(RSJ_RESULTS)/2_floorplan.odb signoff/rsj_bumps.toml

ir-estimate: bumps
	RSJ_ROOT=$(CURDIR) RSJ_SOURCES=signoff/rsj_bumps.toml RSJ_ODB=$(RSJ_RESULTS)/2_floorplan.odb \
		RSJ_OUT=$(RSJ_BUILD)/ir_estimate openroad -no_splash -exit -threads 4 flow/scripts/ir_estimate.tcl

check-floorplan: place
	openroad -no_splash -exit -python scripts/check_floorplan.py $(RSJ_RESULTS)/3_place.odb

# --------------------------------------------------------------------------
# Clock tree, routing and finish
# --------------------------------------------------------------------------

# Each later stage also hashes its own settings of config.mk.
rsj_settings = grep -E '^export +($(1)) ' flow/config.mk || true

RSJ_CTS_INPUTS    = cat $(RSJ_STAMPS)/place flow/scripts/cts_tree.tcl flow/scripts/scan_reorder.tcl flow/scripts/post_cts.tcl; \
	$(call rsj_settings,[A-Z_]*CTS[A-Z_]*)
RSJ_GRT_INPUTS    = cat $(RSJ_STAMPS)/cts flow/scripts/route_layers.tcl flow/scripts/grt_recover.tcl \
	flow/scripts/eco_procs.tcl flow/scripts/route_gate.tcl; \
	$(call rsj_settings,GLOBAL_ROUTE[A-Z_]*|[A-Z_]*ANTENNA[A-Z_]*|SKIP_INCREMENTAL_REPAIR)
RSJ_ROUTE_INPUTS  = cat $(RSJ_STAMPS)/global-route; \
	$(call rsj_settings,DETAILED_ROUTE[A-Z_]*|[A-Z_]*FILL[A-Z_]*)
RSJ_FINISH_INPUTS = cat $(RSJ_STAMPS)/route flow/scripts/layer_rc.tcl flow/scripts/finish_corners.tcl; \
	$(call rsj_settings,[A-Z_]*FINAL[A-Z_]*|GDS_[A-Z_]+)

RSJ_RECORDS = $(RSJ_BUILD)/reports/records_$(RSJ_VARIANT).txt

# Slack and area of a stage, functional mode, SS setup and FF hold
define rsj_records
	@mkdir -p $(RSJ_BUILD)/reports
	for corner in slow fast; do \
		RSJ_ODB=$(2) RSJ_STAGE=$(1) RSJ_CORNER=$$corner RSJ_REPORT=$(RSJ_RECORDS) $(3) QT_QPA_PLATFORM=offscreen \
			openroad -no_splash -exit -threads 4 -log $(RSJ_BUILD)/logs/records_$(1)_$${corner}_$(RSJ_VARIANT).log \
			flow/scripts/finish_records.tcl & \
	done; wait
endef

.PHONY: cts global-route route finish records-cts check-clock-tree

cts: place
	$(call rsj_stage,cts,$(RSJ_CTS_INPUTS),do-cts,$(RSJ_RESULTS)/4_cts.odb)

# Detailed routing starts from a saved global route, which takes about half
# an hour at this size.
global-route: cts
	$(call rsj_stage,global-route,$(RSJ_GRT_INPUTS),do-5_1_grt,$(RSJ_RESULTS)/5_1_grt.odb)

route: global-route
	$(call rsj_stage,route,$(RSJ_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(RSJ_RESULTS)/5_route.odb)

finish: route
	$(call rsj_stage,finish,$(RSJ_FINISH_INPUTS),do-finish do-gds,$(RSJ_RESULTS)/6_final.gds)
	$(call rsj_records,final,$(RSJ_RESULTS)/6_final.odb,RSJ_SPEF=$(RSJ_RESULTS)/6_final.spef RSJ_IMAGE=$(RSJ_BUILD)/reports/route_$(RSJ_VARIANT).png)

# The tree's figures, read while routing runs
records-cts:
	$(call rsj_records,cts,$(RSJ_RESULTS)/4_cts.odb)

# The tree is judged on the layout that sign-off reads, after the ECO stage.
# On the ECO variant's results; make eco or make signoff builds them.
check-clock-tree:
	RSJ_ODB=$(RSJ_ECO_RESULTS)/6_final.odb RSJ_SPEF=$(RSJ_ECO_RESULTS)/6_final.spef \
		openroad -no_splash -exit -threads 4 scripts/check_clock_tree.tcl
