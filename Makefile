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
include flow/release.mk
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
	@echo "make eco3        ECO 3 on the routed release 1.3 database, not taken for release 1.4"
	@echo "make r14-final   release 1.4, the RTL with the three ECO patches laid out anew (r14-synth, r14-views likewise)"
	@echo "make b10-final   the ten-bank derivative's layout (b10-synth, b10-place, b10-views likewise)"
	@echo "make signoff     release 1.4 and the derivative to GDS and views, then their sign-off"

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
# The sources that the run takes: the ECO's copies, or another product's (SATURATE_SOURCES names its rule)
SATURATE_SOURCE_DIR = $(ECO_SOURCE_DIR)
SATURATE_DESIGN = $(ECO_DESIGN)
SATURATE_SOURCES = eco-sources
SATURATE_BAD = tests/cases/saturate_bad
# The kit models of a source folder, then the RTL and bench files of a design.json
saturate_files = $(wildcard $(2)/tb/models/*.v) $(shell $(PYTHON) -c 'import json, sys; \
    design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $(1))
SATURATE_FILES = $(call saturate_files,$(SATURATE_DESIGN),$(SATURATE_SOURCE_DIR))
saturate_run = $(SIMULATE) --top snc_router_tb --files $(1)/files.f --threads $(TOOL_THREADS) +test=saturate \
    +period_ns=1.0 > $(1)/saturate.log 2>&1
# The run in folder 1 on the files 2, which passes only with BENCH PASS as its last line
saturate_check = mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f && \
    { $(call saturate_run,$(1)); status=$$?; tail -n 3 $(1)/saturate.log; \
      test $$status -eq 0 && test "$$(tail -n 1 $(1)/saturate.log)" = "BENCH PASS"; }

.PHONY: bench-saturate test-bench-saturate

bench-saturate: $(SATURATE_SOURCES)
	@$(call saturate_check,$(SATURATE_DIR),$(SATURATE_FILES))

test-bench-saturate: $(SATURATE_SOURCES)
	@rm -rf $(SATURATE_DIR)/bad && mkdir -p $(SATURATE_DIR)/bad
	@cp -r $(SATURATE_SOURCE_DIR)/rtl $(SATURATE_SOURCE_DIR)/tb $(SATURATE_DIR)/bad/
	@patch -p1 -s -d $(SATURATE_DIR)/bad < $(SATURATE_BAD)/counter_wraps.patch
	@printf '%s\n' $(patsubst $(SATURATE_SOURCE_DIR)/%,$(SATURATE_DIR)/bad/%,$(SATURATE_FILES)) > $(SATURATE_DIR)/bad/files.f
	@if $(call saturate_run,$(SATURATE_DIR)/bad) && test "$$(tail -n 1 $(SATURATE_DIR)/bad/saturate.log)" = "BENCH PASS"; then \
	    echo "bench-saturate: passed a counter that wraps"; exit 1; fi
	@while read -r expected; do \
	    grep -qF -- "$$expected" $(SATURATE_DIR)/bad/saturate.log \
	        || { echo "bench-saturate: the bad case did not report: $$expected"; exit 1; }; \
	done < $(SATURATE_BAD)/expected.txt
	@echo "bench-saturate: the counter that wraps was refused"

# MAP COPIES IN RESET AND THE RECALL QUEUE DEFECTS
# The resets run of release 1.4 with a harness beside the bench, which delays copy 1's map reset by 0.3 of
# a period, so that rst_n falls during a map write with the copies' resets on either side of the clk edge.
# The bench cannot reach inside the router, and its netlist runs would not build with such references, so
# the harness stays out of design.json. It must end with BENCH PASS. The same bench on the release 1.3 RTL
# must fail the walks, backpressure and resets runs (the harness's too) with the lines of each run's file in
# tests/cases/release13_defects.
HARNESS_DIR = $(R14_DIR)/harness
HARNESS_FILES = $(call saturate_files,$(R14_DESIGN),$(R14_SOURCE_DIR)) $(R14_SOURCE_DIR)/tb/snc_router_harness.sv
DEFECT_CASES = tests/cases/release13_defects
DEFECT_FILES = $(patsubst $(R14_SOURCE_DIR)/rtl/%,build/snc_router_eco2/src/rtl/%,$(HARNESS_FILES))
harness_run = $(SIMULATE) --top snc_router_tb --top snc_router_harness --files $(1)/files.f --threads $(TOOL_THREADS) \
    +test=$(2) $(if $(filter resets,$(2)),+harness) > $(1)/$(2).log 2>&1

.PHONY: harness test-release13-defects

harness: r14-sources
	@rm -rf $(HARNESS_DIR)/pass && mkdir -p $(HARNESS_DIR)/pass
	@printf '%s\n' $(HARNESS_FILES) > $(HARNESS_DIR)/pass/files.f
	@$(call harness_run,$(HARNESS_DIR)/pass,resets); status=$$?; tail -n 4 $(HARNESS_DIR)/pass/resets.log; \
	    test $$status -eq 0 && test "$$(tail -n 1 $(HARNESS_DIR)/pass/resets.log)" = "BENCH PASS"

test-release13-defects: r14-sources eco2-sources
	@rm -rf $(HARNESS_DIR)/release13 && mkdir -p $(HARNESS_DIR)/release13
	@printf '%s\n' $(DEFECT_FILES) > $(HARNESS_DIR)/release13/files.f
	@for run in walks backpressure resets; do \
	    if $(call harness_run,$(HARNESS_DIR)/release13,$$run) && \
	        test "$$(tail -n 1 $(HARNESS_DIR)/release13/$$run.log)" = "BENCH PASS"; then \
	        echo "release 1.3 defects: $$run passed on the release 1.3 RTL"; exit 1; fi; \
	    while read -r expected; do \
	        grep -qF -- "$$expected" $(HARNESS_DIR)/release13/$$run.log \
	        || { echo "release 1.3 defects: no '$$expected' in $(HARNESS_DIR)/release13/$$run.log"; exit 1; }; \
	    done < $(DEFECT_CASES)/$$run.txt; \
	    echo "release 1.3 defects: $$run fails on the release 1.3 RTL as expected"; \
	done

# EARLY SIGN-OFF
# Constraints, exceptions and taps in every mode and corner on the placed design.
early: $(RESULTS_DIR)/8_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/8_place.def --out build/signoff/early

# EQUIVALENCE OF THE PLACED NETLIST
equivalence-placed: $(RESULTS_DIR)/8_place.def
	$(MAKE) equivalence EQ_NETLIST=$(RESULTS_DIR)/8_place.v EQ_NAME=placed

# SIGN-OFF
# From a clean checkout: the products in force, release 1.4 and the ten-bank derivative, each from synthesis
# to GDS and views; the bad cases of the project's target scripts and view check; then for each product the
# target scripts and view check, the whole sign-off run and the IR maps. Release 1.0, 1.1 and 1.3 and the
# ECO layouts are not built or signed off again: the first two keep the decision queue defect, and all three
# the recall queue and map reset defects. The sign-off runs even when a target script fails, so that every
# set of figures stands. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_OUT = build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) r14-views b10-views
	@status=0; \
	$(MAKE) -k test-targets r14-test-check-views || status=1; \
	$(MAKE) r14-signoff || status=1; \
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
# Every landing: the model's tests, the function checks on the RTL of release 1.4 (three ECO patches) and of
# the derivative, the saturated-counter run on both with its bad case, the map reset harness on release 1.4
# and the defect runs on release 1.3, synthesis and the layout through placement of both products, the
# floorplan and scan check and the stage checks with their bad cases, equivalence of release 1.4's placed
# netlist with its RTL, and the early sign-off of both placed designs. The function checks and the two early
# runs go side by side. The ECO flows and the patch script's test stay outside (make test-eco-patch).
ci:
	$(MAKE) refmodel-test
	$(MAKE) -j 2 --output-sync=target r14-function b10-function
	$(MAKE) r14-bench-saturate b10-bench-saturate harness test-release13-defects
	$(MAKE) r14-place
	$(MAKE) b10-place
	$(R14_MAKE) check-floorplan test-check-floorplan test-flow-checks
	$(MAKE) b10-check-floorplan
	$(MAKE) r14-equivalence-placed
	$(MAKE) -j 2 --output-sync=target r14-early b10-early