# ==========================================================================
# eco.mk: timing and slew repair on the routed layout of rsj
# ==========================================================================

# The first pass takes the routed variant's 6_final.odb and .spef, and its
# own 6_1_fill.odb goes through the ORFS final report and GDS steps, which
# write the 6_final files. The second pass repairs hold on the first pass's
# extraction in the same way, and its 6_final files are the ones that
# sign-off reads.
RSJ_ECO_VARIANT = $(if $(filter base,$(RSJ_VARIANT)),eco,$(RSJ_VARIANT)_eco)
RSJ_ECO_FIRST   = $(RSJ_BUILD)/results/asap7/rsj/$(RSJ_ECO_VARIANT)
RSJ_ECO_SOURCE ?= $(RSJ_RESULTS)

RSJ_HOLD_VARIANT = $(RSJ_ECO_VARIANT)_hold
RSJ_ECO_RESULTS  = $(RSJ_BUILD)/results/asap7/rsj/$(RSJ_HOLD_VARIANT)

RSJ_ECO_INPUTS = cat $(RSJ_STAMPS)/finish flow/scripts/eco.tcl flow/scripts/eco_procs.tcl; \
	echo $(RSJ_ECO_SOURCE)
RSJ_HOLD_INPUTS = cat $(RSJ_STAMPS)/eco flow/scripts/eco.tcl flow/scripts/eco_procs.tcl

rsj_eco_steps = FLOW_VARIANT=$(1) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	RSJ_ECO_SOURCE=$(abspath $(2)) RSJ_ECO_PASS=$(3) && \
	$(RSJ_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds

.PHONY: eco do-eco eco-hold do-eco-hold

eco: finish
	@$(MAKE) --no-print-directory do-eco

eco-hold: eco
	@$(MAKE) --no-print-directory do-eco-hold

# Each pass alone, on whatever routed database RSJ_ECO_SOURCE names
do-eco:
	$(call rsj_stage,eco,$(RSJ_ECO_INPUTS),$(call rsj_eco_steps,$(RSJ_ECO_VARIANT),$(RSJ_ECO_SOURCE),first),$(RSJ_ECO_FIRST)/6_final.gds)
	$(call rsj_records,eco,$(RSJ_ECO_FIRST)/6_final.odb,RSJ_SPEF=$(RSJ_ECO_FIRST)/6_final.spef)

do-eco-hold:
	$(call rsj_stage,eco-hold,$(RSJ_HOLD_INPUTS),$(call rsj_eco_steps,$(RSJ_HOLD_VARIANT),$(RSJ_ECO_FIRST),hold),$(RSJ_ECO_RESULTS)/6_final.gds)
	$(call rsj_records,eco-hold,$(RSJ_ECO_RESULTS)/6_final.odb,RSJ_SPEF=$(RSJ_ECO_RESULTS)/6_final.spef)
