include flow/settings.mk
# A derivative's own settings are read after the block's and take their place.
FLOW_SETTINGS_EXTRA ?=
ifneq ($(FLOW_SETTINGS_EXTRA),)
include $(FLOW_SETTINGS_EXTRA)
endif

# INPUTS
export DESIGN_NAME = snc_router
export FLOW_NETLIST ?= build/snc_router/synth/synth.v
export FLOW_SDC ?= constraints/func.sdc
FLOW_SDC_FILES = $(wildcard constraints/*.sdc)

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export MACRO_LEF = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef $(PLATFORM_DIR)/lef/$(MAP_MACRO).lef
export LIB_FILES = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
                   $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/$(MAP_MACRO).lib

export RESULTS_DIR = build/snc_router/pnr
export REPORTS_DIR = build/snc_router/pnr/reports
FLOW_LOGS = build/snc_router/pnr/logs
export PNR_HOOK

# STAGES
# Each stage reads the checkpoint of the one before. A stage is redone when the content of its inputs
# changes: the sums of its inputs are kept in a file that is only rewritten when they differ.
FLOW_STAGES = 1_floorplan 2_pins 3_taps 4_grid 5_scan_swap 6_global_place 7_scan_stitch 8_place
flow_script_1_floorplan = floorplan
flow_script_2_pins = pins
flow_script_3_taps = taps
flow_script_4_grid = grid
flow_script_5_scan_swap = scan_swap
flow_script_6_global_place = global_place
flow_script_7_scan_stitch = scan_stitch
flow_script_8_place = place
flow_input_2_pins = 1_floorplan
flow_input_3_taps = 2_pins
flow_input_4_grid = 3_taps
flow_input_5_scan_swap = 4_grid
flow_input_6_global_place = 5_scan_swap
flow_input_7_scan_stitch = 6_global_place
flow_input_8_place = 7_scan_stitch
FLOW_COMMON = flow/setup.tcl flow/pin_plan.tcl flow/settings.mk $(FLOW_SETTINGS_EXTRA) flow/pin_order.tsv $(FLOW_SDC_FILES) \
    $(PNR_HOOK)
FLOW_SETTINGS = $(shell sed -n 's/^export \([A-Z0-9_]*\) *=.*/\1/p' flow/settings.mk $(FLOW_SETTINGS_EXTRA) | awk '!seen[$$0]++')

.PHONY: FORCE
FORCE:

flow_extra_4_grid = $(wildcard $(POWER_SOURCES))

define flow_stage
$(RESULTS_DIR)/$(1).inputs: $(if $(2),$(RESULTS_DIR)/$(2).odb,$(FLOW_NETLIST)) flow/$(flow_script_$(1)).tcl $(FLOW_COMMON) \
    $(flow_extra_$(1)) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(call pnr_run,flow/$(flow_script_$(1)).tcl)'; \
	   printf '%s\n' $$(foreach name,$$(FLOW_SETTINGS) FLOW_NETLIST FLOW_SDC PLATFORM_DIR,'$$(name)=$$($$(name))'); \
	   sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(RESULTS_DIR)/$(1).odb $(RESULTS_DIR)/$(1).def &: $(RESULTS_DIR)/$(1).inputs
	@mkdir -p $(FLOW_LOGS)
	@echo "layout stage $(1)"
	@rm -f $(RESULTS_DIR)/$(1).odb $(RESULTS_DIR)/$(1).def
	@FLOW_STAGE=$(1) FLOW_INPUT=$(2) $$(call pnr_run,flow/$(flow_script_$(1)).tcl) > $(FLOW_LOGS)/$(1).log 2>&1 \
	    || { rm -f $(RESULTS_DIR)/$(1).odb $(RESULTS_DIR)/$(1).def; tail -n 25 $(FLOW_LOGS)/$(1).log; \
	         echo "layout stage $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }
	@grep -h "done in" $(FLOW_LOGS)/$(1).log
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage),$(flow_input_$(stage)))))

# TARGETS
.PHONY: floorplan place-global place layout-picture check-floorplan test-check-floorplan test-flow-checks

floorplan: $(RESULTS_DIR)/4_grid.odb

# Through global placement and the scan chains stitched by location.
place-global: $(RESULTS_DIR)/7_scan_stitch.odb

place: $(RESULTS_DIR)/8_place.odb

layout-picture: $(REPORTS_DIR)/8_place.png

$(REPORTS_DIR)/8_place.png: $(RESULTS_DIR)/8_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_PICTURE=$@ openroad -no_splash -exit flow/picture.tcl \
	    > $(FLOW_LOGS)/picture.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/picture.log; exit 1; }
	@test -s $@

# CHECKS
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk $(FLOW_SETTINGS_EXTRA) \
    --pin-order flow/pin_order.tsv \
    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)
PYTHON ?= python3

# The placed design is the legal one after detailed placement, since global placement still lets cells
# overlap the halos.
check-floorplan: $(RESULTS_DIR)/1_floorplan.def $(RESULTS_DIR)/8_place.def
	$(FLOORPLAN_CHECK) --floorplan $(RESULTS_DIR)/1_floorplan.def --placed $(RESULTS_DIR)/8_place.def \
	    --netlist $(RESULTS_DIR)/8_place.v

# The check must fail on a layout with a flipped bank, a pin off its edge and chains over their length.
test-check-floorplan: $(RESULTS_DIR)/1_floorplan.def $(RESULTS_DIR)/8_place.def
	@mkdir -p build/snc_router/tests
	sed -f tests/cases/floorplan_bad/placed.sed $(RESULTS_DIR)/8_place.def > build/snc_router/tests/bad_placed.def
	sed -f tests/cases/floorplan_bad/settings.sed flow/settings.mk > build/snc_router/tests/bad_settings.mk
	@if $(PYTHON) scripts/check_floorplan.py --settings build/snc_router/tests/bad_settings.mk --pin-order flow/pin_order.tsv \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --floorplan $(RESULTS_DIR)/1_floorplan.def \
	    --placed build/snc_router/tests/bad_placed.def --netlist $(RESULTS_DIR)/8_place.v \
	    > build/snc_router/tests/bad_floorplan.txt 2>&1; then \
	    echo "check_floorplan passed a bad layout"; exit 1; fi
	@while read -r expected; do \
	    grep -qF -- "$$expected" build/snc_router/tests/bad_floorplan.txt \
	    || { echo "check_floorplan did not report: $$expected"; cat build/snc_router/tests/bad_floorplan.txt; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "check_floorplan fails the bad layout as expected"

# Each stage check must stop the flow on a bad input: a constraint that names nothing, an unconstrained
# endpoint, a map outside its offset range, an outline too short for the east pairs and an open supply pin.
FLOW_TEST_DIR = build/snc_router/tests/flow

test-flow-checks: $(FLOW_NETLIST) $(RESULTS_DIR)/5_scan_swap.odb
	@mkdir -p $(FLOW_TEST_DIR)
	@run() { \
	    name=$$1; shift; \
	    if env FLOW_STAGE=1_floorplan RESULTS_DIR=$(FLOW_TEST_DIR) REPORTS_DIR=$(FLOW_TEST_DIR) "$$@" \
	        > $(FLOW_TEST_DIR)/$$name.log 2>&1; then echo "$$name: the flow went on"; return 1; fi; \
	    expected=$$(grep "^$$name	" tests/cases/flow_bad/expected.txt | cut -f2); \
	    grep -qF -- "$$expected" $(FLOW_TEST_DIR)/$$name.log \
	        || { echo "$$name: no '$$expected' in $(FLOW_TEST_DIR)/$$name.log"; return 1; }; \
	    echo "$$name: stopped on '$$expected'"; \
	}; \
	run unmatched FLOW_SDC=tests/cases/flow_bad/unmatched.sdc $(call pnr_run,flow/floorplan.tcl) && \
	run unconstrained FLOW_SDC=tests/cases/flow_bad/unconstrained.sdc $(call pnr_run,flow/floorplan.tcl) && \
	run map_offset MAP_OFFSET=20 $(call pnr_run,flow/floorplan.tcl) && \
	run outline CORE_HEIGHT=100 $(call pnr_run,flow/floorplan.tcl) && \
	run open_supply FLOW_INPUT=5_scan_swap RESULTS_DIR=$(RESULTS_DIR) $(call pnr_run,tests/cases/flow_bad/open_supply.tcl)

# PRODUCTS FROM PATCHED SOURCES
# The frozen RTL and bench copied into folder 1 with the patches 2 applied in order, made again when the
# content of the sources or the patches changes.
define patched_sources
$(1)/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $$(sort $$(wildcard rtl/*.sv tb/*.sv tb/models/*.v)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/applied: $(1)/inputs.sha256
	rm -rf $(1)/rtl $(1)/tb
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -p1 -s --no-backup-if-mismatch -d $(1) < $$$$patch || exit 1; done
	@touch $$@
endef

# The flow's folders under a product's folder 1, for its top 2, with its views kept in folder 3
product_flow = SYNTH_DIR=$(1)/synth FLOW_NETLIST=$(1)/synth/synth.v RESULTS_DIR=$(1)/pnr REPORTS_DIR=$(1)/pnr/reports \
    FLOW_LOGS=$(1)/pnr/logs FINAL_DIR=$(1)/final VIEWS_DIR=$(1)/views VIEW_CHECK_DIR=$(1)/views_check \
    COMPARE_DIR=$(1)/timing_compare TARGET_TOP=$(2) TARGETS_DIR=$(1)/targets TARGET_DEF=$(1)/final/final.def \
    TARGET_NETLIST=$(1)/final/final.v TARGET_SPEF=$(1)/final/final.spef \
    SCAN_CHAINS=$(1)/pnr/7_scan_stitch.chains SCAN_LISTING=$(3)/$(2)_scan_chains.csv KEPT_VIEWS_DIR=$(3) \
    SIGNOFF_OUT=build/signoff/$(notdir $(1))

# The make rules that every product laid out anew has, for its target prefix 1 and variable prefix 2. The
# product's file sets 2_NAME, 2_DIR, 2_DESIGN, 2_SOURCE_DIR, 2_SIGNOFF_CONFIG, 2_RESULTS and 2_MAKE, its
# flow make, ahead of the call. The sign-off runs even when a target script fails.
product_steps = floorplan place final views targets check-views check-floorplan scan-chains doc-picture \
    target-sram-enable

define product_rules
.PHONY: $(1)-sources $(1)-synth $(1)-function $(1)-views-update $(1)-signoff $(1)-early \
    $(addprefix $(1)-,$(product_steps))

$(1)-sources: $$($(2)_SOURCE_DIR)/applied

$(1)-synth: $(1)-sources
	$$(MAKE) synth DESIGN_JSON=$$($(2)_DESIGN) SYNTH_DIR=$$($(2)_DIR)/synth

$(1)-function: $(1)-sources
	signoff run $$($(2)_SIGNOFF_CONFIG) --only $$(FUNCTION_CHECKS) --out build/signoff/$$($(2)_NAME)_function

$(addprefix $(1)-,$(product_steps)): $(1)-sources
	$$($(2)_MAKE) $$(patsubst $(1)-%,%,$$@)

$(1)-views-update: $(1)-views
	$$($(2)_MAKE) views-update scan-chains

$(1)-signoff: $(1)-views
	@status=0; \
	$$($(2)_MAKE) -k targets check-views || status=1; \
	signoff run $$($(2)_SIGNOFF_CONFIG) --out build/signoff/$$($(2)_NAME) $$(SIGNOFF_FLAGS) || status=1; \
	$$($(2)_MAKE) -k ir-maps IR_MAP_DIR=$$($(2)_DIR)/ir || status=1; \
	exit $$$$status

$(1)-early: $(1)-place
	signoff run $$($(2)_SIGNOFF_CONFIG) --early $$($(2)_RESULTS)/8_place.def --out build/signoff/$$($(2)_NAME)_early
endef
