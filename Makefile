SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN := snc_router
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PYTEST_PYTHON ?= /usr/bin/python3

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

.PHONY: help ci refmodel-test function early signoff

help:
	@echo "make ci          the checks that run on every landing (.ci/run)"
	@echo "make synth       synthesis of the RTL in design.json"
	@echo "make place       floorplan, grid, scan and placement"
	@echo "make model       the Murphi models (outside CI)"
	@echo "make signoff     every stage to GDS, then the sign-off command"

# REFERENCE MODEL
refmodel-test:
	$(PYTEST_PYTHON) -m pytest -q -p no:cacheprovider tests/test_refmodel.py

# FUNCTION
# Lock, design.json and every bench run on the RTL, then the mutants.
FUNCTION_CHECKS ?= lock,design,bench,mutants

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function
