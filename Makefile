SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN := snc_router
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PYTEST_PYTHON ?= /usr/bin/python3

include tools/tools.mk
include flow/flow.mk
include flow/finish.mk
include scripts/targets.mk
include flow/eco.mk
include flow/derivative.mk
include model/model.mk

.PHONY: help ci refmodel-test function early equivalence-placed signoff ir-maps

help:
	@echo "make ci          the checks that run on every landing (.ci/run)"
	@echo "make synth       synthesis of the RTL in design.json"
	@echo "make place       floorplan, grid, scan and placement"
	@echo "make model       the Murphi models (outside CI)"
	@echo "make eco         ECO 1 on the routed release 1.0 database (release 1.1), with its GDS and views"
	@echo "make eco2        ECO 2 on the routed release 1.1 database (release 1.3), with its GDS and views"
	@echo "make b10-final   the ten-bank derivative's layout (b10-synth, b10-place, b10-views likewise)"
	@echo "make signoff     every stage to GDS, both ECOs and the derivative, then sign-off of release 1.3 and the derivative"

# REFERENCE MODEL
refmodel-test:
	$(PYTEST_PYTHON) -m pytest -q -p no:cacheprovider tests/test_refmodel.py

# PATCH TOOL
# The proof of functional twins, on a pair of nets that random simulation cannot tell apart (needs z3)
.PHONY: eco-patch-test
eco-patch-test:
	FLOW_HOME=$(FLOW_HOME) $(PYTEST_PYTHON) -m pytest -q -p no:cacheprovider tests/test_eco_patch.py

# FUNCTION
# Lock, design.json and every bench run on the RTL, the mutants, and line and branch coverage, which joined
# at RTL freeze.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

# SATURATED COUNTERS
# The ECO's bench run that takes SEC_COUNT and DED_COUNT to 0xFFFF, about 70,000 cycles, on the patched RTL
# in the simulator. It stands apart from the twelve runs of design.json so that they keep their length. It
# passes only when its last line is BENCH PASS, and the same run on a copy whose SEC_COUNT wraps must fail
# with the lines in the case's expected.txt.
SATURATE_DIR = build/$(ECO_NAME)/saturate
SATURATE_BAD = tests/cases/saturate_bad
# The kit models of a source folder, then the RTL and bench files of a design.json
saturate_files = $(wildcard $(2)/tb/models/*.v) $(shell $(PYTHON) -c 'import json, sys; \
    design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $(1))
SATURATE_FILES = $(call saturate_files,$(ECO_DESIGN),$(ECO_SOURCE_DIR))
saturate_run = $(SIMULATE) --top snc_router_tb --files $(1)/files.f --threads $(TOOL_THREADS) +test=saturate \
    +period_ns=1.0 > $(1)/saturate.log 2>&1
# The run in folder 1 on the files 2, which passes only with BENCH PASS as its last line
saturate_check = mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f && \
    { $(call saturate_run,$(1)); status=$$?; tail -n 3 $(1)/saturate.log; \
      test $$status -eq 0 && test "$$(tail -n 1 $(1)/saturate.log)" = "BENCH PASS"; }

.PHONY: bench-saturate test-bench-saturate

bench-saturate: eco-sources
	@$(call saturate_check,$(SATURATE_DIR),$(SATURATE_FILES))

test-bench-saturate: eco-sources
	@rm -rf $(SATURATE_DIR)/bad && mkdir -p $(SATURATE_DIR)/bad
	@cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb $(SATURATE_DIR)/bad/
	@patch -p1 -s -d $(SATURATE_DIR)/bad < $(SATURATE_BAD)/counter_wraps.patch
	@printf '%s\n' $(patsubst $(ECO_SOURCE_DIR)/%,$(SATURATE_DIR)/bad/%,$(SATURATE_FILES)) > $(SATURATE_DIR)/bad/files.f
	@if $(call saturate_run,$(SATURATE_DIR)/bad) && test "$$(tail -n 1 $(SATURATE_DIR)/bad/saturate.log)" = "BENCH PASS"; then \
	    echo "bench-saturate: passed a counter that wraps"; exit 1; fi
	@while read -r expected; do \
	    grep -qF -- "$$expected" $(SATURATE_DIR)/bad/saturate.log \
	        || { echo "bench-saturate: the bad case did not report: $$expected"; exit 1; }; \
	done < $(SATURATE_BAD)/expected.txt
	@echo "bench-saturate: the counter that wraps was refused"

# EARLY SIGN-OFF
# Constraints, exceptions and taps in every mode and corner on the placed design.
early: $(RESULTS_DIR)/8_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/8_place.def --out build/signoff/early

# EQUIVALENCE OF THE PLACED NETLIST
equivalence-placed: $(RESULTS_DIR)/8_place.def
	$(MAKE) equivalence EQ_NETLIST=$(RESULTS_DIR)/8_place.v EQ_NAME=placed

# SIGN-OFF
# From a clean checkout: release 1.0 to GDS and ECO 1 on it, both held byte-identical to their runs as the
# starts of ECO 2, and the bad cases of the project's target scripts and view check; then for each product in
# force, release 1.3 (ECO 2) and the ten-bank derivative, its layout and views, the target scripts and view
# check, the whole sign-off run and the IR maps. Release 1.0 and 1.1 are not signed off again: both keep the
# decision queue defect. The sign-off runs even when a target script fails, so that every set of figures
# stands. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_OUT = build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) views check-starts
	@status=0; \
	$(MAKE) -k test-targets test-check-views || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	$(MAKE) b10-signoff || status=1; \
	exit $$status

# IR MAPS
# The static drop of each rail from the sign-off run's IR check, at the typical corner's 0.7 V.
IR_DIR = $(SIGNOFF_OUT)/ir
IR_MAP_DIR = build/snc_router/ir

ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	$(PYTHON) scripts/ir_map.py --voltages $(IR_DIR)/VDD.voltage.csv --supply 0.7 --out $(IR_MAP_DIR)/VDD.png
	$(PYTHON) scripts/ir_map.py --voltages $(IR_DIR)/VSS.voltage.csv --supply 0.7 --ground --out $(IR_MAP_DIR)/VSS.png

# CI
# Every landing: the model's and the patch script's tests, the function checks on the RTL of release 1.3
# (both ECO patches) and of the derivative, and on the superseded RTL of release 1.0 and 1.1, the
# saturated-counter run on release 1.3 and the derivative with its bad case, synthesis and the layout
# through placement of the block and of the derivative, the floorplan and scan check and the stage checks
# with their bad cases, equivalence of the placed netlist with the RTL, and the early sign-off of both
# placed designs. The function checks and the two early runs go side by side.
ci:
	$(MAKE) refmodel-test eco-patch-test
	$(MAKE) -j 4 --output-sync=target eco2-function b10-function function eco-function
	$(MAKE) eco2-bench-saturate b10-bench-saturate
	$(MAKE) place
	$(MAKE) b10-place
	$(MAKE) check-floorplan test-check-floorplan test-flow-checks b10-check-floorplan
	$(MAKE) equivalence-placed
	$(MAKE) -j 2 --output-sync=target early b10-early
