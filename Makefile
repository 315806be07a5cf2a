# ==========================================================================
# Makefile: model, bench, flow and sign-off targets of rsj
# ==========================================================================

SHELL  := /bin/bash
PYTHON ?= python3

.PHONY: all test model model-test bench mutants early check-floorplan clean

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

clean:
	rm -rf build/*
