# INPUTS
SHELL := /bin/bash
TARGETS_DIR ?= build/snc_router/targets
TARGET_DEF ?= build/snc_router/final/final.def
TARGET_NETLIST ?= build/snc_router/final/final.v
TARGET_SPEF ?= build/snc_router/final/final.spef
TARGET_FAST_SPEF ?=
TARGET_SDC ?= constraints/func.sdc
TARGET_TOP ?= snc_router
SCAN_NETLIST ?= $(TARGET_NETLIST)
SCAN_CHAINS ?= build/snc_router/pnr/7_scan_stitch.chains
PYTHON ?= python3
SIMULATE ?= tools/simulate.sh

# KIT
TARGET_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TARGET_LEF = $(TARGET_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(TARGET_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(TARGET_PLATFORM)/lef/fakeram_256x64.lef $(TARGET_PLATFORM)/lef/fakeram7_256x32.lef
TARGET_LIB_DIR = $(TARGET_PLATFORM)/lib/NLDM
TARGET_MACRO_LIB = $(TARGET_LIB_DIR)/fakeram_256x64.lib $(TARGET_LIB_DIR)/fakeram7_256x32.lib
TARGET_CELL_SOURCES = $(foreach group,AO INVBUF OA SIMPLE, \
    $(TARGET_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
    $(TARGET_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TARGET_PLATFORM)/verilog/stdcell/empty.v
CELL_MODELS = $(TARGETS_DIR)/cells.v
SRAM_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v
GATE_MODELS = $(CELL_MODELS) $(SRAM_MODELS)

TARGET_DESIGN ?= design.json
design_files = $(shell $(PYTHON) -c 'import functools, json, sys; \
    print(" ".join(functools.reduce(lambda entry, key: entry[key], sys.argv[2:], json.load(open(sys.argv[1])))))' \
    $(TARGET_DESIGN) $(1))
RTL_FILES = $(call design_files,files)
RTL_INCLUDES = $(call design_files,inc)
BENCH_FILES = $(call design_files,bench files)

# With TARGET_SPEF empty, timing and power use placement estimates or no wires, for layouts not yet routed.
clock_parasitics = $(if $(TARGET_SPEF),--spef $(TARGET_SPEF) $(if $(TARGET_FAST_SPEF),--spef fast=$(TARGET_FAST_SPEF)), \
    --estimate --rc-script $(TARGET_PLATFORM)/setRC.tcl)
power_parasitics = $(if $(TARGET_SPEF),--spef $(TARGET_SPEF),--no-spef)

# TARGETS
# Each output is also kept in build/snc_router/targets/NAME.txt.
run_target = mkdir -p $(TARGETS_DIR) && set -o pipefail && $(PYTHON) $(1) 2>&1 | tee $(TARGETS_DIR)/$(2).txt

.PHONY: targets test-targets target-clock-tree target-vt-mix target-clock-gating target-power target-scan-shift \
    target-four-state target-sram-enable

targets: target-clock-tree target-vt-mix target-clock-gating target-power target-scan-shift target-four-state \
    target-sram-enable target-scan-capture

$(CELL_MODELS): scripts/cell_models.py $(TARGET_CELL_SOURCES)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/cell_models.py --models $(TARGET_CELL_SOURCES) --output $@

target-clock-tree:
	@$(call run_target,scripts/clock_tree.py --def $(TARGET_DEF) $(clock_parasitics) --sdc $(TARGET_SDC) \
	    --lef $(TARGET_LEF) --liberty-dir $(TARGET_LIB_DIR) --macro-liberty $(TARGET_MACRO_LIB) \
	    --work $(TARGETS_DIR)/clock_tree,clock_tree)

target-vt-mix:
	@$(call run_target,scripts/vt_mix.py --def $(TARGET_DEF) --lef $(TARGET_LEF),vt_mix)

target-clock-gating:
	@$(call run_target,scripts/clock_gating.py --def $(TARGET_DEF) --lef $(TARGET_LEF),clock_gating)

target-power: $(CELL_MODELS)
	@test -n "$(strip $(BENCH_FILES))" || { echo "power_ratios: design.json lists no bench files"; exit 1; }
	@$(call run_target,scripts/power_ratios.py --top $(TARGET_TOP) --netlist $(TARGET_NETLIST) $(power_parasitics) --sdc $(TARGET_SDC) \
	    --lef $(TARGET_LEF) --liberty-dir $(TARGET_LIB_DIR) --macro-liberty $(TARGET_MACRO_LIB) \
	    --bench $(BENCH_FILES) --models $(GATE_MODELS) --simulator $(SIMULATE) --work $(TARGETS_DIR)/power,power)

target-scan-shift: $(CELL_MODELS)
	@$(call run_target,scripts/scan_shift.py --top $(TARGET_TOP) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --models $(GATE_MODELS) --simulator $(SIMULATE) --work $(TARGETS_DIR)/scan_shift,scan_shift)

.PHONY: target-scan-capture
target-scan-capture: $(CELL_MODELS)
	@$(call run_target,scripts/scan_capture.py --top $(TARGET_TOP) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --models $(GATE_MODELS) --macros $(call design_files,macros) --simulator $(SIMULATE) \
	    --work $(TARGETS_DIR)/scan_capture,scan_capture)

target-four-state:
	@$(call run_target,scripts/four_state.py --top $(TARGET_TOP) --rtl $(RTL_FILES) --include $(RTL_INCLUDES) \
	    --models $(wildcard tb/models/*.v) --simulator $(SIMULATE) --work $(TARGETS_DIR)/four_state,four_state)

target-sram-enable: $(CELL_MODELS)
	@$(call run_target,scripts/sram_enable.py --rtl $(RTL_FILES) --include $(RTL_INCLUDES) \
	    --models $(wildcard tb/models/*.v) --bench $(BENCH_FILES) --macros $(call design_files,macros) \
	    $(if $(SRAM_LATE_RESET),--late-reset $(SRAM_LATE_RESET)) \
	    --netlist $(TARGET_NETLIST) --netlist-models $(GATE_MODELS) --simulator $(SIMULATE) \
	    --work $(TARGETS_DIR)/sram_enable,sram_enable)

# BAD INPUTS
# Every script must fail on its case in tests/cases and print the line in the case's expected.txt.
TARGET_CASES = tests/cases
TARGET_TESTS = $(TARGETS_DIR)/tests

expect_failure = mkdir -p $(TARGET_TESTS) && \
    if $(PYTHON) $(1) > $(TARGET_TESTS)/$(2).txt 2>&1; then echo "$(2): passed a bad input"; exit 1; fi && \
    while read -r expected; do \
        grep -qF -- "$$expected" $(TARGET_TESTS)/$(2).txt \
        || { echo "$(2): no '$$expected' in $(TARGET_TESTS)/$(2).txt"; exit 1; }; \
    done < $(TARGET_CASES)/$(2)_bad/expected.txt && \
    echo "$(2): fails its bad input as expected"

test-targets: $(CELL_MODELS)
	@$(call expect_failure,scripts/vt_mix.py --def $(TARGET_CASES)/vt_mix_bad/layout.def --lef $(TARGET_LEF),vt_mix)
	@$(call expect_failure,scripts/clock_gating.py --def $(TARGET_CASES)/clock_gating_bad/layout.def \
	    --lef $(TARGET_LEF),clock_gating)
	@$(call expect_failure,scripts/clock_tree.py --def $(TARGET_CASES)/clock_tree_bad/layout.def --estimate \
	    --rc-script $(TARGET_PLATFORM)/setRC.tcl --sdc $(TARGET_CASES)/clock_tree_bad/clock.sdc --lef $(TARGET_LEF) \
	    --liberty-dir $(TARGET_LIB_DIR) --work $(TARGET_TESTS)/clock_tree,clock_tree)
	@$(call expect_failure,scripts/scan_shift.py --netlist $(TARGET_CASES)/scan_shift_bad/netlist.v \
	    --chains $(TARGET_CASES)/scan_shift_bad/chains.tsv --top scan_case --models $(CELL_MODELS) \
	    --simulator $(SIMULATE) --work $(TARGET_TESTS)/scan_shift,scan_shift)
	@$(call expect_failure,scripts/scan_capture.py --netlist $(TARGET_CASES)/scan_capture_bad/netlist.v \
	    --chains $(TARGET_CASES)/scan_capture_bad/chains.tsv --top scan_case --models $(CELL_MODELS) \
	    --simulator $(SIMULATE) --work $(TARGET_TESTS)/scan_capture,scan_capture)
	@$(call expect_failure,scripts/scan_capture.py --netlist $(TARGET_CASES)/scan_capture_gating_bad/netlist.v \
	    --chains $(TARGET_CASES)/scan_capture_gating_bad/chains.tsv --top scan_case --models $(CELL_MODELS) \
	    --simulator $(SIMULATE) --work $(TARGET_TESTS)/scan_capture_gating,scan_capture_gating)
	@$(call expect_failure,scripts/scan_capture.py --netlist $(TARGET_CASES)/scan_capture_reset_bad/netlist.v \
	    --chains $(TARGET_CASES)/scan_capture_reset_bad/chains.tsv --top scan_case --models $(CELL_MODELS) \
	    --simulator $(SIMULATE) --work $(TARGET_TESTS)/scan_capture_reset,scan_capture_reset)
	@$(call expect_failure,scripts/four_state.py --rtl $(TARGET_CASES)/four_state_bad/snc_router.sv \
	    --simulator $(SIMULATE) --work $(TARGET_TESTS)/four_state,four_state)
	@$(call expect_failure,scripts/power_ratios.py --netlist $(TARGET_CASES)/power_bad/netlist.v --no-spef \
	    --top power_case --sdc $(TARGET_CASES)/power_bad/clock.sdc --lef $(TARGET_LEF) --liberty-dir $(TARGET_LIB_DIR) \
	    --bench $(TARGET_CASES)/power_bad/bench.sv --bench-top power_case_tb --models $(CELL_MODELS) \
	    --simulator $(SIMULATE) --work $(TARGET_TESTS)/power,power)
	@$(call expect_failure,scripts/sram_enable.py --rtl $(TARGET_CASES)/sram_enable_bad/design.sv \
	    --bench $(TARGET_CASES)/sram_enable_bad/bench.sv --bench-top sram_case_tb --macros fakeram_256x64 --runs idle \
	    --simulator $(SIMULATE) --work $(TARGET_TESTS)/sram_enable,sram_enable)
	@$(call expect_failure,scripts/sram_enable.py --rtl $(TARGET_CASES)/sram_enable_bad/design.sv \
	    --bench $(TARGET_CASES)/sram_enable_bad/bench.sv --bench-top sram_case_tb --macros fakeram_256x64 --runs idle \
	    --late-reset fakeram_256x64 --simulator $(SIMULATE) --work $(TARGET_TESTS)/sram_enable_late,sram_enable_late)

# SCAN CHAIN LISTING
# The chains in scan order for chip-level pattern generation, committed in views/ with the integration notes.
SCAN_LISTING ?= views/release-1.0/snc_router_scan_chains.csv

.PHONY: scan-chains test-scan-chains
test-targets: test-scan-chains

scan-chains:
	$(PYTHON) scripts/scan_chains.py --top $(TARGET_TOP) --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --lef $(TARGET_LEF) \
	    --output $(SCAN_LISTING)

test-scan-chains:
	@$(call expect_failure,scripts/scan_chains.py --chains $(TARGET_CASES)/scan_chains_bad/chains.tsv \
	    --netlist $(TARGET_CASES)/scan_chains_bad/netlist.v --top scan_case --lef $(TARGET_LEF) \
	    --output $(TARGET_TESTS)/scan_chains.csv,scan_chains)

# POWER BY UNIT
# POWER_RUN names the layout's run in the table's first line, and BREAKDOWN_TABLE=doc/power_breakdown.rst
# renews the committed table. With POWER_RATIOS=$(TARGETS_DIR)/power.txt the totals are also held to that
# output of target-power on the same netlist.
POWER_RUN ?=
POWER_RATIOS ?=
BREAKDOWN_TABLE ?= $(TARGETS_DIR)/power_breakdown.rst

.PHONY: power-breakdown test-power-breakdown
test-targets: test-power-breakdown

power-breakdown: $(CELL_MODELS)
	@test -n "$(strip $(BENCH_FILES))" || { echo "power_breakdown: design.json lists no bench files"; exit 1; }
	@$(call run_target,scripts/power_breakdown.py --netlist $(TARGET_NETLIST) $(power_parasitics) \
	    --sdc $(TARGET_SDC) --lef $(TARGET_LEF) --liberty-dir $(TARGET_LIB_DIR) --macro-liberty $(TARGET_MACRO_LIB) \
	    --bench $(BENCH_FILES) --models $(GATE_MODELS) --simulator $(SIMULATE) --work $(TARGETS_DIR)/power_breakdown \
	    $(if $(POWER_RATIOS),--ratios $(POWER_RATIOS)) \
	    --table $(BREAKDOWN_TABLE) $(if $(POWER_RUN),--run $(POWER_RUN)),power_breakdown)

test-power-breakdown: $(CELL_MODELS)
	@$(call expect_failure,scripts/power_breakdown.py --netlist $(TARGET_CASES)/power_bad/netlist.v --no-spef \
	    --top power_case --sdc $(TARGET_CASES)/power_bad/clock.sdc --lef $(TARGET_LEF) --liberty-dir $(TARGET_LIB_DIR) \
	    --bench $(TARGET_CASES)/power_bad/bench.sv --bench-top power_case_tb --models $(CELL_MODELS) \
	    --simulator $(SIMULATE) --ratios $(TARGET_CASES)/power_breakdown_bad/ratios.txt \
	    --work $(TARGET_TESTS)/power_breakdown,power_breakdown)

include scripts/congestion.mk
