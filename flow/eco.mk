# ==========================================================================
# eco.mk: timing and slew repair on the routed layout of rsj
# ==========================================================================

# The ECO variant takes the routed variant's 6_final.odb and .spef, and its
# own 6_1_fill.odb goes through the ORFS final report and GDS steps, which
# write the 6_final files that sign-off reads.
RSJ_ECO_VARIANT = $(if $(filter base,$(RSJ_VARIANT)),eco,$(RSJ_VARIANT)_eco)
RSJ_ECO_RESULTS = $(RSJ_BUILD)/results/asap7/rsj/$(RSJ_ECO_VARIANT)
RSJ_ECO_SOURCE ?= $(RSJ_RESULTS)

RSJ_ECO_INPUTS = cat $(RSJ_STAMPS)/finish flow/scripts/eco.tcl flow/scripts/eco_procs.tcl; \
	echo $(RSJ_ECO_SOURCE)

RSJ_ECO_STEPS = FLOW_VARIANT=$(RSJ_ECO_VARIANT) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	RSJ_ECO_SOURCE=$(abspath $(RSJ_ECO_SOURCE)) && \
	$(RSJ_ORFS) FLOW_VARIANT=$(RSJ_ECO_VARIANT) do-6_report do-gds

.PHONY: eco do-eco

eco: finish
	@$(MAKE) --no-print-directory do-eco

# The stage alone, on whatever routed database RSJ_ECO_SOURCE names
do-eco:
	$(call rsj_stage,eco,$(RSJ_ECO_INPUTS),$(RSJ_ECO_STEPS),$(RSJ_ECO_RESULTS)/6_final.gds)
	$(call rsj_records,eco,$(RSJ_ECO_RESULTS)/6_final.odb,RSJ_SPEF=$(RSJ_ECO_RESULTS)/6_final.spef)
