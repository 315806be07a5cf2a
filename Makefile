# ==========================================================================
# Makefile: model, bench, flow and sign-off targets of rsj
# ==========================================================================

SHELL  := /bin/bash
PYTHON ?= python3

.PHONY: all ci model model-test vectors bench mutants clean

all: place

# --------------------------------------------------------------------------
# Reference and protocol models
# --------------------------------------------------------------------------

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model

vectors:
	$(PYTHON) model/gen_directed.py

# Murphi models run outside CI; each is cut off after five minutes
model:
	bash model/murphi/run.sh

# --------------------------------------------------------------------------
# Function (the sign-off tool judges the bench, coverage and mutants)
# --------------------------------------------------------------------------

bench:
	signoff run signoff/rsj.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/rsj.toml --only lock,design,bench,mutants --out build/signoff/mutants

# --------------------------------------------------------------------------
# Implementation
# --------------------------------------------------------------------------

include flow/flow.mk
include flow/eco.mk
include flow/picture.mk
include flow/ir.mk
include scripts/gate.mk
include scripts/bridge.mk
include flow/views.mk

# --------------------------------------------------------------------------
# Sign-off: the routed layout, the sign-off command and the own checks
# --------------------------------------------------------------------------

# Every check runs even after one has failed, and the target fails at the
# end if any did. The sign-off step passes only on SIGNOFF PASS. The
# views come first, since sign-off's rebuilt check and the timing-model
# check read them; then three lanes run side by side (about 16 threads in
# all): the sign-off run and the virus IR map that reads its ir output; the
# timing-model check; the other own checks. Each lane writes
# build/signoff/make_signoff_LANE.log, and make_signoff.log joins them.
# RSJ_SIGNOFF_FLAGS=--release (make release) holds the run to the release
# bars, so that one clean build gives both.
# The plotting library of the IR maps is installed or checked first (make
# tools), before the flow.
RSJ_SIGNOFF_FLAGS ?=
RSJ_SIGNOFF_VIEWS = "$(MAKE) --no-print-directory views"
RSJ_SIGNOFF_RUN = \
	"signoff run signoff/rsj.toml $(RSJ_SIGNOFF_FLAGS) -j 8 --out build/signoff/full > build/signoff/full.log 2>&1; cat build/signoff/full.log; grep -q '^SIGNOFF PASS' build/signoff/full.log" \
	"$(MAKE) --no-print-directory ir-map-virus"
RSJ_SIGNOFF_MODEL = "$(MAKE) --no-print-directory check-timing-model"
RSJ_SIGNOFF_OWN = \
	"openroad -no_splash -exit -python scripts/check_floorplan.py $(RSJ_ECO_RESULTS)/6_final.odb" \
	"$(MAKE) --no-print-directory check-clock-tree" \
	"$(MAKE) --no-print-directory check-scan-flush" \
	"$(MAKE) --no-print-directory check-xprop" \
	"$(MAKE) --no-print-directory check-bridge-reset" \
	"$(MAKE) --no-print-directory ir-sustained"
RSJ_SIGNOFF_STEPS = 10

# Each step's wall time and peak memory go to its lane's log.
define rsj_lane
	for check in $(2); do \
		echo "== $$check"; \
		if /usr/bin/time -f "signoff-step time: %e s, peak %M KB" bash -c "$$check"; then echo "signoff-step PASS: $$check"; \
		else echo "signoff-step FAIL: $$check"; fi; \
	done > build/signoff/make_signoff_$(1).log 2>&1
endef

.PHONY: signoff release
release:
	@$(MAKE) --no-print-directory signoff RSJ_SIGNOFF_FLAGS=--release

signoff: tools eco
	@mkdir -p build/signoff
	@$(call rsj_lane,views,$(RSJ_SIGNOFF_VIEWS)); \
	$(call rsj_lane,run,$(RSJ_SIGNOFF_RUN)) & \
	$(call rsj_lane,model,$(RSJ_SIGNOFF_MODEL)) & \
	$(call rsj_lane,own,$(RSJ_SIGNOFF_OWN)) & \
	wait; \
	cat $(foreach lane,views run model own,build/signoff/make_signoff_$(lane).log) > build/signoff/make_signoff.log; \
	grep '^signoff-step\|^SIGNOFF' build/signoff/make_signoff.log; \
	[ $$(grep -c '^signoff-step PASS' build/signoff/make_signoff.log) -eq $(RSJ_SIGNOFF_STEPS) ]

# --------------------------------------------------------------------------
# Continuous integration: function beside the flow through pin placement
# --------------------------------------------------------------------------

# CI's flow ends at pin placement, since the timing- and routability-driven
# global placement took 16 minutes of R09's flow. scripts/ci_stitch.tcl
# makes that stage's netlist edits and scan chains on a copy of the
# pin-placed database, and the early check and check_floorplan.py read the
# copy. Its cells stand where placement without ports left them, and it
# lacks the repair buffers and sizes of timing-driven placement (2.9% of
# the cell area on R09).
RSJ_CI        = build/ci
RSJ_CI_ODB    = $(RSJ_CI)/stitched.odb
RSJ_CI_TIMES  = $(RSJ_CI)/times.txt
RSJ_CI_CHECKS = lock,design,bench,coverage,mutants

# Wall time of a part since $start, printed and kept for the summary table
ci_time = echo "ci-time $(1) $$(( $$(date +%s) - start ))" | tee -a $(RSJ_CI_TIMES)

.PHONY: ci-flow

# The function checks need no layout, so they run beside the flow, with 6
# threads against its 8. Their log is printed once both have ended, and
# either failure fails the target.
ci:
	@mkdir -p build/signoff $(RSJ_CI) && : > $(RSJ_CI_TIMES)
	start=$$(date +%s); $(MAKE) --no-print-directory model-test; status=$$?; $(call ci_time,model-test); [ $$status -eq 0 ]
	start=$$(date +%s); $(MAKE) --no-print-directory map-test; status=$$?; $(call ci_time,map-test); [ $$status -eq 0 ]
	( start=$$(date +%s); \
		signoff run signoff/rsj.toml --only $(RSJ_CI_CHECKS) -j 6 --out build/signoff/ci > build/signoff/ci.log 2>&1; \
		status=$$?; $(call ci_time,function); exit $$status ) & function=$$!; \
	$(MAKE) --no-print-directory ci-flow NUM_CORES=8; flow=$$?; \
	wait $$function; checks=$$?; \
	cat build/signoff/ci.log; \
	echo "ci: function checks exit $$checks, flow exit $$flow"; \
	[ $$checks -eq 0 ] && [ $$flow -eq 0 ]
	start=$$(date +%s); \
	signoff run signoff/rsj.toml --early $(RSJ_CI_ODB) -j 8 --out build/signoff/ci-early; \
	status=$$?; $(call ci_time,early); [ $$status -eq 0 ]
	start=$$(date +%s); \
	openroad -no_splash -exit -python scripts/check_floorplan.py $(RSJ_CI_ODB); \
	status=$$?; $(call ci_time,check_floorplan); [ $$status -eq 0 ]

# The pin-placement steps have no stamp and are redone on every call.
ci-flow:
	start=$$(date +%s); $(MAKE) --no-print-directory synth; status=$$?; $(call ci_time,synth); [ $$status -eq 0 ]
	start=$$(date +%s); $(MAKE) --no-print-directory floorplan; status=$$?; $(call ci_time,floorplan); [ $$status -eq 0 ]
	start=$$(date +%s); $(RSJ_ORFS) do-3_1_place_gp_skip_io; status=$$?; $(call ci_time,3_1_place_gp_skip_io); [ $$status -eq 0 ]
	start=$$(date +%s); $(RSJ_ORFS) do-3_2_place_iop; status=$$?; $(call ci_time,3_2_place_iop); [ $$status -eq 0 ]
	start=$$(date +%s); \
	RSJ_CI_DIR=$(CURDIR)/$(RSJ_CI) $(RSJ_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ci_stitch.tcl RUN_LOG_NAME_STEM=ci_stitch; \
	status=$$?; $(call ci_time,ci_stitch); [ $$status -eq 0 ]

clean:
	rm -rf build/*
