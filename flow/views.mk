# ==========================================================================
# views.mk: hand-off views of rsj and their check
# ==========================================================================

# Views are written from the database that sign-off reads, unless
# RSJ_VIEWS_ODB names another one. The GDS is the one beside it.
RSJ_VIEWS_ODB   ?= $(shell sed -n 's/^odb *= *"\(.*\)"/\1/p' signoff/rsj.toml)
RSJ_VIEWS_GDS   ?= $(basename $(RSJ_VIEWS_ODB)).gds
RSJ_VIEWS_BUILD ?= build/views
RSJ_VIEWS_DIR   ?= views
RSJ_VIEWS_JOBS  ?= 5

RSJ_VIEWS_CORNERS = SS TT FF
RSJ_VIEWS_MODES   = func shift

# --------------------------------------------------------------------------
# Cell libraries of each corner
# --------------------------------------------------------------------------

# The platform's slow, typical and fast lists for the flow's threshold
# voltages. The register file has only a typical view, and the SDC derates
# it twice as much as the cells.
rsj_platform_list = $(shell $(RSJ_ORFS) print-$(1) | sed 's/^[A-Z_]*: //')
RSJ_VIEWS_MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

RSJ_VIEWS_LIBS_SS = $(call rsj_platform_list,WC_NLDM_LIB_FILES) $(RSJ_VIEWS_MACRO_LIB)
RSJ_VIEWS_LIBS_TT = $(call rsj_platform_list,TC_NLDM_LIB_FILES) $(RSJ_VIEWS_MACRO_LIB)
RSJ_VIEWS_LIBS_FF = $(call rsj_platform_list,BC_NLDM_LIB_FILES) $(RSJ_VIEWS_MACRO_LIB)

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Like a flow stage, the views are redone when the hash of their inputs
# changes: the database and GDS, the scripts, the constraints, the helper
# that rsj.sdc sources, and the names of the cell libraries.
RSJ_VIEWS_STAMP  = $(RSJ_VIEWS_BUILD)/views.stamp
RSJ_VIEWS_INPUTS = cat $(RSJ_VIEWS_ODB) $(RSJ_VIEWS_GDS) flow/views.mk flow/scripts/views_layout.tcl \
	flow/scripts/views_model.tcl flow/scripts/views_early.tcl flow/scripts/views_sdc.tcl constraints/rsj.sdc constraints/rsj_views.sdc \
	$(foreach mode,$(RSJ_VIEWS_MODES),constraints/rsj_$(mode).sdc) /opt/signoff/sdc.tcl; \
	echo "$(RSJ_VIEWS_LIBS_SS) $(RSJ_VIEWS_LIBS_TT) $(RSJ_VIEWS_LIBS_FF)"
RSJ_VIEWS_PRODUCTS = $(RSJ_VIEWS_BUILD)/rsj.odb $(RSJ_VIEWS_BUILD)/rsj.gds $(RSJ_VIEWS_BUILD)/rsj.v $(RSJ_VIEWS_BUILD)/rsj.spef \
	$(RSJ_VIEWS_BUILD)/rsj.lef $(foreach corner,$(RSJ_VIEWS_CORNERS),$(RSJ_VIEWS_BUILD)/rsj_$(corner).lib $(RSJ_VIEWS_BUILD)/rsj_$(corner)_early.lib) \
	$(foreach mode,$(RSJ_VIEWS_MODES),$(RSJ_VIEWS_BUILD)/rsj_$(mode).sdc)

RSJ_VIEWS_SESSION = QT_QPA_PLATFORM=offscreen RSJ_VIEWS_ODB=$(RSJ_VIEWS_ODB) RSJ_VIEWS_SPEF=$(RSJ_VIEWS_BUILD)/rsj.spef \
	openroad -no_splash -exit -threads 1

.PHONY: views views-update check-timing-model

views:
	@mkdir -p $(RSJ_VIEWS_BUILD)/logs
	@test -f $(RSJ_VIEWS_ODB) && test -f $(RSJ_VIEWS_GDS) || { echo "views: $(RSJ_VIEWS_ODB) or $(RSJ_VIEWS_GDS) is missing"; exit 1; }
	@hash=$$( ( $(RSJ_VIEWS_INPUTS) ) | sha256sum | cut -c1-64); \
	if [ -f $(RSJ_VIEWS_STAMP) ] && [ "$$(cat $(RSJ_VIEWS_STAMP))" = "$$hash" ] && ls $(RSJ_VIEWS_PRODUCTS) >/dev/null 2>&1; then \
		echo "views: inputs unchanged"; \
	else \
		rm -f $(RSJ_VIEWS_STAMP) && \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(RSJ_VIEWS_JOBS) views-sessions RSJ_VIEWS_ODB=$(RSJ_VIEWS_ODB) \
			RSJ_VIEWS_LIBS_SS='$(RSJ_VIEWS_LIBS_SS)' RSJ_VIEWS_LIBS_TT='$(RSJ_VIEWS_LIBS_TT)' RSJ_VIEWS_LIBS_FF='$(RSJ_VIEWS_LIBS_FF)' && \
		cp $(RSJ_VIEWS_ODB) $(RSJ_VIEWS_BUILD)/rsj.odb && \
		cp $(RSJ_VIEWS_GDS) $(RSJ_VIEWS_BUILD)/rsj.gds && \
		ls $(RSJ_VIEWS_PRODUCTS) >/dev/null && \
		echo $$hash > $(RSJ_VIEWS_STAMP); \
	fi

# The committed LEF and Liberty files are replaced only by hand, so that
# sign-off's rebuilt check compares them with every new build.
views-update: views
	@mkdir -p $(RSJ_VIEWS_DIR)
	cp $(RSJ_VIEWS_BUILD)/rsj.lef $(foreach corner,$(RSJ_VIEWS_CORNERS),$(RSJ_VIEWS_BUILD)/rsj_$(corner).lib $(RSJ_VIEWS_BUILD)/rsj_$(corner)_early.lib) \
		$(RSJ_VIEWS_DIR)/

# --------------------------------------------------------------------------
# Sessions: layout first, then one a corner and one a mode
# --------------------------------------------------------------------------

RSJ_VIEWS_MODELS = $(addprefix views-model-,$(RSJ_VIEWS_CORNERS))
RSJ_VIEWS_SDCS   = $(addprefix views-sdc-,$(RSJ_VIEWS_MODES))

.PHONY: views-sessions views-layout $(RSJ_VIEWS_MODELS) $(RSJ_VIEWS_SDCS)

views-sessions: $(RSJ_VIEWS_MODELS) $(RSJ_VIEWS_SDCS)

views-layout:
	RSJ_VIEWS_OUT=$(RSJ_VIEWS_BUILD) RSJ_VIEWS_LEF=$(RSJ_VIEWS_BUILD)/rsj.lef \
		$(RSJ_VIEWS_SESSION) flow/scripts/views_layout.tcl > $(RSJ_VIEWS_BUILD)/logs/layout.log 2>&1

# The early model is derived from the late one in a session of its own.
$(RSJ_VIEWS_MODELS): views-model-%: views-layout
	RSJ_VIEWS_CORNER=$* RSJ_VIEWS_LIBS='$(RSJ_VIEWS_LIBS_$*)' RSJ_VIEWS_LIB=$(RSJ_VIEWS_BUILD)/rsj_$*.lib \
		$(RSJ_VIEWS_SESSION) flow/scripts/views_model.tcl > $(RSJ_VIEWS_BUILD)/logs/model_$*.log 2>&1
	RSJ_VIEWS_CORNER=$* RSJ_VIEWS_LIBS='$(RSJ_VIEWS_LIBS_$*)' RSJ_VIEWS_LIB=$(RSJ_VIEWS_BUILD)/rsj_$*.lib \
		RSJ_VIEWS_EARLY_LIB=$(RSJ_VIEWS_BUILD)/rsj_$*_early.lib \
		$(RSJ_VIEWS_SESSION) flow/scripts/views_early.tcl > $(RSJ_VIEWS_BUILD)/logs/early_$*.log 2>&1

# The reference registers of the port budgets are picked at the typical corner.
$(RSJ_VIEWS_SDCS): views-sdc-%: views-layout
	RSJ_VIEWS_MODE=$* RSJ_VIEWS_LIBS='$(RSJ_VIEWS_LIBS_TT)' RSJ_VIEWS_OUT=$(RSJ_VIEWS_BUILD) \
		$(RSJ_VIEWS_SESSION) flow/scripts/views_sdc.tcl > $(RSJ_VIEWS_BUILD)/logs/sdc_$*.log 2>&1

# --------------------------------------------------------------------------
# Check of the timing models
# --------------------------------------------------------------------------

# Reads the committed models against flat timing of the database that they
# were written from. It does not run make views first, so that it judges the
# files as they stand.
RSJ_VIEWS_CHECK_CORNERS ?= $(RSJ_VIEWS_CORNERS)

check-timing-model:
	RSJ_CORNERS='$(RSJ_VIEWS_CHECK_CORNERS)' RSJ_ODB=$(RSJ_VIEWS_BUILD)/rsj.odb RSJ_SPEF=$(RSJ_VIEWS_BUILD)/rsj.spef RSJ_MODELS=$(RSJ_VIEWS_DIR) \
		RSJ_LIBS_SS='$(RSJ_VIEWS_LIBS_SS)' RSJ_LIBS_TT='$(RSJ_VIEWS_LIBS_TT)' RSJ_LIBS_FF='$(RSJ_VIEWS_LIBS_FF)' \
		openroad -no_splash -exit scripts/check_timing_model.tcl
