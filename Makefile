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

# --------------------------------------------------------------------------
# Continuous integration: function, then the flow through global placement
# --------------------------------------------------------------------------

ci: model-test
	signoff run signoff/rsj.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
	$(MAKE) global-place
	signoff run signoff/rsj.toml --early $(RSJ_RESULTS)/3_3_place_gp.odb -j 8 --out build/signoff/ci-early
	openroad -no_splash -exit -python scripts/check_floorplan.py $(RSJ_RESULTS)/3_3_place_gp.odb

clean:
	rm -rf build/*
