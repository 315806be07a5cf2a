# ==========================================================================
# eco.mk: timing repair by threshold voltage on the routed layout of rsj
# ==========================================================================

# One pass takes the routed variant's 5_route.odb, extracts it, mends
# setup and hold by threshold voltage alone (no cell moves, no routing; the
# footprint changes were made at global route by grt_recover.tcl) and
# writes the 6_final files that sign-off, the views and the own checks
# read; the ORFS GDS step then streams them out. The routed variant's own
# final report is not needed for it.
RSJ_ECO_VARIANT = $(if $(filter base,$(RSJ_VARIANT)),eco,$(RSJ_VARIANT)_eco)
RSJ_ECO_RESULTS = $(RSJ_BUILD)/results/asap7/rsj/$(RSJ_ECO_VARIANT)
RSJ_ECO_SOURCE ?= $(RSJ_RESULTS)

RSJ_ECO_INPUTS = cat $(RSJ_STAMPS)/route flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_procs.tcl \
	flow/scripts/eco_vt.tcl flow/scripts/layer_rc.tcl; \
	echo $(RSJ_ECO_SOURCE)

rsj_eco_steps = FLOW_VARIANT=$(1) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract \
	RSJ_ECO_SOURCE=$(abspath $(2)) && \
	$(RSJ_ORFS) FLOW_VARIANT=$(1) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	RSJ_ECO_SOURCE=$(abspath $(2)) $(3) && \
	$(RSJ_ORFS) FLOW_VARIANT=$(1) do-gds

.PHONY: eco do-eco eco-dry route-split

eco: route
	@$(MAKE) --no-print-directory do-eco

# The pass alone, on whatever routed database RSJ_ECO_SOURCE names
do-eco:
	$(call rsj_stage,eco,$(RSJ_ECO_INPUTS),$(call rsj_eco_steps,$(RSJ_ECO_VARIANT),$(RSJ_ECO_SOURCE)),$(RSJ_ECO_RESULTS)/6_final.gds)
	$(call rsj_records,eco,$(RSJ_ECO_RESULTS)/6_final.odb,RSJ_SPEF=$(RSJ_ECO_RESULTS)/6_final.spef)

# The pass up to its repairs, without its results, in the variant
# RSJ_DRY_VARIANT, on whatever routed database RSJ_ECO_SOURCE names. Its
# database is 6_eco_dry.odb; it has no stamp and runs on every call.
RSJ_DRY_VARIANT ?= eco_dry
eco-dry:
	$(RSJ_ORFS) FLOW_VARIANT=$(RSJ_DRY_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract \
		RSJ_ECO_SOURCE=$(abspath $(RSJ_ECO_SOURCE))
	$(RSJ_ORFS) FLOW_VARIANT=$(RSJ_DRY_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		RSJ_ECO_SOURCE=$(abspath $(RSJ_ECO_SOURCE)) RSJ_ECO_DRY=1

# Hold buffers of the final layout by cause (scripts/hold_causes.py), in
# build/hold_causes; RSJ_HOLD_ODB and RSJ_HOLD_SPEF name another layout.
RSJ_HOLD_ODB  ?= $(RSJ_ECO_RESULTS)/6_final.odb
RSJ_HOLD_SPEF ?= $(RSJ_HOLD_ODB:.odb=.spef)
RSJ_HOLD_OUT  ?= build/hold_causes

.PHONY: hold-causes
hold-causes:
	RSJ_ODB=$(RSJ_HOLD_ODB) RSJ_SPEF=$(RSJ_HOLD_SPEF) RSJ_OUT=$(RSJ_HOLD_OUT) \
		openroad -no_splash -exit -threads 4 -log $(RSJ_HOLD_OUT).log scripts/hold_causes.tcl
	$(or $(PYTHON_EXE),python3) scripts/hold_causes.py $(RSJ_HOLD_OUT) --tsv $(RSJ_HOLD_OUT)/hold_causes.tsv \
		| tee $(RSJ_HOLD_OUT)/hold_causes.txt

# --------------------------------------------------------------------------
# Split of wide nets on the routed layout (tried on R16; not part of the flow)
# --------------------------------------------------------------------------

# flow/scripts/route_split.tcl reads the routed variant's 5_route.odb and
# its extraction, splits each signal net with more than 16 loads and a load
# over its slew limit by a copy of its driving buffer, routes the changed
# nets incrementally and writes 5_route.odb in the variant split. Neither
# make eco nor make signoff reads it: on R16 its detailed route ended with
# 213 M2 spacing markers between clock nets and the supply rails, after two
# stops on pins without access point (run record R16, section 6).
RSJ_SPLIT_VARIANT = $(if $(filter base,$(RSJ_VARIANT)),split,$(RSJ_VARIANT)_split)
RSJ_SPLIT_RESULTS = $(RSJ_BUILD)/results/asap7/rsj/$(RSJ_SPLIT_VARIANT)
RSJ_SPLIT_INPUTS = cat $(RSJ_STAMPS)/route flow/scripts/eco_extract.tcl flow/scripts/route_split.tcl flow/scripts/eco_procs.tcl \
	flow/scripts/route_layers.tcl
rsj_split_steps = FLOW_VARIANT=$(RSJ_SPLIT_VARIANT) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_split_extract \
	RSJ_ECO_SOURCE=$(abspath $(RSJ_RESULTS)) && \
	$(RSJ_ORFS) FLOW_VARIANT=$(RSJ_SPLIT_VARIANT) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/route_split.tcl RUN_LOG_NAME_STEM=5_4_split \
	RSJ_ECO_SOURCE=$(abspath $(RSJ_RESULTS))

route-split: route
	$(call rsj_stage,route-split,$(RSJ_SPLIT_INPUTS),$(rsj_split_steps),$(RSJ_SPLIT_RESULTS)/5_route.odb)
