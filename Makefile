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
RSJ_SIGNOFF_VIEWS = "$(MAKE) --no-print-directory views"
RSJ_SIGNOFF_RUN = \
	"signoff run signoff/rsj.toml -j 8 --out build/signoff/full > build/signoff/full.log 2>&1; cat build/signoff/full.log; grep -q '^SIGNOFF PASS' build/signoff/full.log" \
	"$(MAKE) --no-print-directory ir-map-virus"
RSJ_SIGNOFF_MODEL = "$(MAKE) --no-print-directory check-timing-model"
RSJ_SIGNOFF_OWN = \
	"openroad -no_splash -exit -python scripts/check_floorplan.py $(RSJ_ECO_RESULTS)/6_final.odb" \
	"$(MAKE) --no-print-directory check-clock-tree" \
	"$(MAKE) --no-print-directory check-scan-flush" \
	"$(MAKE) --no-print-directory check-xprop" \
	"$(MAKE) --no-print-directory ir-sustained"
RSJ_SIGNOFF_STEPS = 9

define rsj_lane
	for check in $(2); do \
		echo "== $$check"; \
		if eval "$$check"; then echo "signoff-step PASS: $$check"; \
		else echo "signoff-step FAIL: $$check"; fi; \
	done > build/signoff/make_signoff_$(1).log 2>&1
endef

.PHONY: signoff
signoff: eco-hold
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
# Continuous integration: function beside the flow through global placement
# --------------------------------------------------------------------------

# The function checks need no layout, so they run beside synthesis and
# placement, with 6 threads against the flow's 8. Their log is printed once
# both have ended, and either failure fails the target.
ci: model-test
	@mkdir -p build/signoff
	signoff run signoff/rsj.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci \
		> build/signoff/ci.log 2>&1 & function=$$!; \
	$(MAKE) global-place NUM_CORES=8; place=$$?; \
	wait $$function; checks=$$?; \
	cat build/signoff/ci.log; \
	echo "ci: function checks exit $$checks, flow exit $$place"; \
	[ $$checks -eq 0 ] && [ $$place -eq 0 ]
	signoff run signoff/rsj.toml --early $(RSJ_RESULTS)/3_3_place_gp.odb -j 8 --out build/signoff/ci-early
	openroad -no_splash -exit -python scripts/check_floorplan.py $(RSJ_RESULTS)/3_3_place_gp.odb

clean:
	rm -rf build/*
