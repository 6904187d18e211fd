# ECO 1: FIRST-ERROR LOG
# A late change to the routed release 1.0 database. The RTL and testbench change is the patch in eco/,
# applied to copies in the ECO's build folder, and the layout stage edits the release's last checkpoint.
# ECO 2 runs these rules in a make of its own, with the variables of ECO2_MAKE below.
ECO_NAME = snc_router_eco1
ECO_DIR = build/$(ECO_NAME)
ECO_PATCH = eco/$(ECO_NAME).patch
ECO_PATCHES = $(ECO_PATCH)
ECO_DESIGN = eco/design.json
ECO_FROZEN_DESIGN = design.json
ECO_SOURCE_DIR = $(ECO_DIR)/src
ECO_RESULTS = $(ECO_DIR)/pnr
ECO_FINAL = $(ECO_DIR)/final
ECO_VIEWS = $(ECO_DIR)/views
ECO_STAGE = 12_eco
ECO_SIGNOFF_CONFIG = signoff/$(ECO_NAME).toml
ECO_SIGNOFF_OUT = build/signoff/$(ECO_NAME)

# The release's database, netlist and chains, by fixed paths, since the views and targets of the ECO run
# in a make that points the release's own variables at the ECO's folders.
RELEASE_NETLIST := build/snc_router/synth/synth.v
RELEASE_RESULTS := build/snc_router/pnr
RELEASE_FINAL := build/snc_router/final
ECO_START_DB = $(RELEASE_RESULTS)/11_finish.odb
ECO_START_CHAINS = $(RELEASE_RESULTS)/7_scan_stitch.chains
# The start layout's own netlist, whose cells a patch may reuse (none for ECO 1, which copies whole cones)
ECO_REUSE_NETLIST =
# Options of the patch script (ECO 3 has z3 compare the inputs that a truth table cannot)
ECO_PATCH_OPTIONS =
# Names of the patch's cells and nets, which must not meet those of an earlier ECO
export ECO_PREFIX = eco_
ECO_KEPT_VIEWS = views/release-1.1

# Clock leaves are shared out so that no leaf of the balanced tree takes more than this many new flops.
export ECO_LEAF_SINKS = 2
# Cells that the patched netlist may not use, beyond the release's own list
ECO_DONT_USE =

# Farthest place of a new flop from its leaf's buffer, in um (empty: the flop stays where placement put it)
export ECO_LEAF_REACH =

# Hook with the router's repair settings for the stage (empty: the repair's defaults)
export ECO_REPAIR_HOOK =

# What sign-off holds unchanged from the release's final layout, written with the exceptions into the
# ECO's frozen table
export ECO_FROZEN_START = build/snc_router/final/final.def
export ECO_FROZEN_KEEP = ports pins pin_order outline clock_tree placement
# What the frozen table's reason calls the new flops and the removed cells (ECO 1 hashes no such names)
export ECO_NEW_FLOPS = flops of the error log
export ECO_REMOVED_CELLS = cells of the old read multiplexer

.PHONY: eco eco-sources eco-synth eco-views eco-function eco-targets eco-check-views eco-views-update \
    eco-scan-chains eco-signoff eco-doc-picture

# SOURCES
# The copies are made again when the frozen sources or the patch change in content.
$(eval $(call patched_sources,$(ECO_SOURCE_DIR),$(ECO_PATCHES)))

eco-sources: $(ECO_SOURCE_DIR)/applied

# SYNTHESIS
# The patched RTL is synthesized with the release's script and settings; only the sources differ.
ECO_SYNTH_DIR = $(ECO_DIR)/synth

eco-synth: eco-sources
	$(MAKE) synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_DONT_USE_MORE='$(ECO_DONT_USE)'

# PATCH
# The changed and new registers and their cones, from the two synthesized netlists and the two RTL
# versions. The SRAMs and the cells that the RTL instantiates stand as black boxes in the RTL comparison.
ECO_BLACKBOXES = $(LIB_DIR_SLOW)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(LIB_DIR_SLOW)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $(LIB_DIR_SLOW)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $(LIB_DIR_SLOW)/$(BANK_MACRO).lib $(LIB_DIR_SLOW)/$(MAP_MACRO).lib
LIB_DIR_SLOW = $(PLATFORM_DIR)/lib/NLDM
ECO_FUNCTIONS = $(wildcard $(LIB_DIR_SLOW)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
FROZEN_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_FROZEN_DESIGN)"))["files"]))')

ECO_PATCH_INPUTS = $(ECO_SYNTH_DIR)/synth.v $(RELEASE_NETLIST) scripts/eco_patch.py $(FROZEN_RTL) $(ECO_RTL) \
    $(ECO_REUSE_NETLIST)

$(ECO_DIR)/patch.inputs: eco-synth $(RELEASE_NETLIST) FORCE
	@{ echo 'ECO_PREFIX=$(ECO_PREFIX)'; echo 'ECO_PATCH_OPTIONS=$(ECO_PATCH_OPTIONS)'; sha256sum $(ECO_PATCH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.inputs
	$(PYTHON) scripts/eco_patch.py --frozen $(RELEASE_NETLIST) --patched $(ECO_SYNTH_DIR)/synth.v \
	    --lef $(SC_LEF) $(MACRO_LEF) --frozen-rtl $(FROZEN_RTL) --patched-rtl $(ECO_RTL) \
	    --blackboxes $(ECO_BLACKBOXES) --work $(ECO_DIR)/compare --patch $@ --report $(ECO_DIR)/patch.txt \
	    $(if $(ECO_REUSE_NETLIST),--reuse $(ECO_REUSE_NETLIST) --functions $(ECO_FUNCTIONS) --prefix $(ECO_PREFIX)) \
	    $(ECO_PATCH_OPTIONS) \
	    || { rm -f $@; exit 1; }

# LAYOUT
# One stage on the release's routed checkpoint, redone when the content of its inputs changes.
ECO_INPUTS = $(ECO_DIR)/patch.tcl $(ECO_START_DB) $(RELEASE_FINAL)/final.spef \
    $(ECO_START_CHAINS) flow/eco.tcl $(FINISH_COMMON) $(ECO_REPAIR_HOOK)

$(ECO_RESULTS)/$(ECO_STAGE).inputs: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach name,$(FINISH_SETTINGS) ECO_LEAF_SINKS ECO_LEAF_REACH ECO_REPAIR_HOOK ECO_FROZEN_START ECO_FROZEN_KEEP PLATFORM_DIR ECO_PREFIX $(ECO_NOTES),'$(name)=$($(name))'); \
	   sha256sum $(ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/$(ECO_STAGE).odb $(ECO_FINAL)/final.def $(ECO_FINAL)/final.v $(ECO_FINAL)/final.spef &: \
    $(ECO_RESULTS)/$(ECO_STAGE).inputs
	@mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports $(ECO_FINAL)
	@echo "layout stage $(ECO_STAGE)"
	@RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_RESULTS)/reports FINAL_DIR=$(ECO_FINAL) FLOW_SDC=$(FINISH_SDC) \
	 FLOW_STAGE=$(ECO_STAGE) ECO_START=$(ECO_START_DB) ECO_START_SPEF=$(RELEASE_FINAL)/final.spef \
	 ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_PATCH=$(ECO_DIR)/patch.tcl \
	    $(call pnr_run,flow/eco.tcl) > $(ECO_RESULTS)/logs/$(ECO_STAGE).log 2>&1 \
	    || { rm -f $(ECO_RESULTS)/$(ECO_STAGE).odb; tail -n 25 $(ECO_RESULTS)/logs/$(ECO_STAGE).log; \
	         echo "layout stage $(ECO_STAGE) failed, see $(ECO_RESULTS)/logs/$(ECO_STAGE).log"; exit 1; }
	@grep -h "done in" $(ECO_RESULTS)/logs/$(ECO_STAGE).log
	@cat $(ECO_RESULTS)/reports/$(ECO_STAGE).rpt

$(ECO_FINAL)/final.gds: $(ECO_FINAL)/final.def flow/gds.py $(GDS_CELLS) $(GDS_LAYER_MAP)
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(GDS_LAYER_MAP) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	    --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO_RESULTS)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(ECO_RESULTS)/logs/gds.log; exit 1; }
	@tail -n 3 $(ECO_RESULTS)/logs/gds.log

# VIEWS, TARGETS AND CHECKS ON THE ECO LAYOUT
# The release's own rules, pointed at the ECO's folders.
ECO_MAKE = $(MAKE) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_RESULTS)/reports FINAL_DIR=$(ECO_FINAL) \
    FLOW_LOGS=$(ECO_RESULTS)/logs \
    VIEWS_DIR=$(ECO_VIEWS) VIEW_STAGE=$(ECO_STAGE) VIEW_CHECK_DIR=$(ECO_DIR)/views_check TARGET_DESIGN=$(ECO_DESIGN) \
    TARGETS_DIR=$(ECO_DIR)/targets TARGET_DEF=$(ECO_FINAL)/final.def TARGET_NETLIST=$(ECO_FINAL)/final.v \
    TARGET_SPEF=$(ECO_FINAL)/final.spef SCAN_CHAINS=$(ECO_RESULTS)/$(ECO_STAGE).chains \
    SCAN_LISTING=$(ECO_KEPT_VIEWS)/snc_router_scan_chains.csv KEPT_VIEWS_DIR=$(ECO_KEPT_VIEWS)

eco: $(ECO_FINAL)/final.gds
	$(ECO_MAKE) views

eco-views: eco
eco-targets eco-check-views eco-scan-chains eco-doc-picture: eco
	$(ECO_MAKE) $(patsubst eco-%,%,$@)

# The ECO's views go to views/, its frozen table to signoff/, and both are held to the built ones.
eco-views-update: eco
	$(ECO_MAKE) views-update scan-chains
	cp $(ECO_RESULTS)/$(ECO_STAGE).frozen.toml signoff/$(ECO_NAME).frozen.toml

# EGRESS ALONE
# The decision egress synthesized alone from the ECO's sources, for the cells that a change there needs
.PHONY: eco-egress-synth
eco-egress-synth: eco-sources
	$(MAKE) synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_TOP=snc_egress SYNTH_SDC=constraints/egress.sdc SYNTH_DIR=$(ECO_DIR)/egress

# The SRAM enable check on the patched RTL and the ECO's netlist, which the sign-off fault check runs
.PHONY: eco-target-sram-enable
eco-target-sram-enable: eco-sources
	$(ECO_MAKE) target-sram-enable

# The function checks on the patched RTL, as on the release's
eco-function: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/$(ECO_NAME)_function

# SIGN-OFF
eco-signoff: eco
	@status=0; \
	$(ECO_MAKE) -k targets check-views || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(ECO_MAKE) -k ir-maps IR_DIR=$(ECO_SIGNOFF_OUT)/ir IR_MAP_DIR=$(ECO_DIR)/ir || status=1; \
	exit $$status

# BAD INPUTS
# Every patched design in tests/cases/eco_patch_bad is held to the shared frozen one and must be refused
# with the lines of its expected.txt.
ECO_CASES = $(TARGET_CASES)/eco_patch_bad

expect_eco_refusal = mkdir -p $(TARGET_TESTS)/eco_patch_$(1) && \
    if $(PYTHON) scripts/eco_patch.py --frozen $(ECO_CASES)/frozen.v --patched $(ECO_CASES)/$(1)/patched.v \
        --lef $(SC_LEF) $(MACRO_LEF) --frozen-rtl $(ECO_CASES)/frozen.sv --patched-rtl $(ECO_CASES)/$(1)/patched.sv \
        --blackboxes $(ECO_BLACKBOXES) --work $(TARGET_TESTS)/eco_patch_$(1) \
        --patch $(TARGET_TESTS)/eco_patch_$(1)/patch.tcl --report $(TARGET_TESTS)/eco_patch_$(1)/patch.txt \
        > $(TARGET_TESTS)/eco_patch_$(1).txt 2>&1; \
    then echo "eco_patch $(1): passed a bad input"; exit 1; fi && \
    while read -r expected; do \
        grep -qF -- "$$expected" $(TARGET_TESTS)/eco_patch_$(1).txt \
        || { echo "eco_patch $(1): no '$$expected' in $(TARGET_TESTS)/eco_patch_$(1).txt"; exit 1; }; \
    done < $(ECO_CASES)/$(1)/expected.txt && \
    echo "eco_patch $(1): fails its bad input as expected"

# The ECO flows are outside make signoff and CI since release 1.4 was laid out anew; make test-eco-patch
# runs these bad cases and the patch script's test.
.PHONY: test-eco-patch
test-eco-patch: eco-patch-test
	@$(call expect_eco_refusal,output_port)
	@$(call expect_eco_refusal,new_clock_gate)
	@$(call expect_eco_refusal,gate_sinks)
	@$(call expect_eco_refusal,flop_gone)
	@$(call expect_eco_refusal,gate_enable)

# STARTS
# Release 1.0, ECO 1 and ECO 2 are rebuilt as the starts of ECO 3, and their final DEFs must be
# byte-identical to those of runs release-1.0, eco1 and eco2.
RELEASE_1_0_DEF_SHA256 = ca71fe561ba65bbc59b69c257516cf27cd2e4a8b277877d889ff881a67aa3931
RELEASE_1_1_DEF_SHA256 = 2f6f536ed30f2e74553342af746f22812f3ee6994d79ee0517d7e69ff3db1a9f
RELEASE_1_3_DEF_SHA256 = ae69915d7fd0f34639169ed69339f20b21167c295f2500161275e20c14d88630

.PHONY: check-starts
check-starts: eco eco2
	@echo "$(RELEASE_1_0_DEF_SHA256)  build/snc_router/final/final.def" | sha256sum -c -
	@echo "$(RELEASE_1_1_DEF_SHA256)  build/snc_router_eco1/final/final.def" | sha256sum -c -
	@echo "$(RELEASE_1_3_DEF_SHA256)  build/snc_router_eco2/final/final.def" | sha256sum -c -

# ECO 2: DECISION QUEUE FIX
# A second change, to the routed release 1.1 database, which ECO 1 builds. The eco-* rules run again in a
# make of their own, on release 1.1 as start and with both patches applied in order. Each copied cell that
# equals a cell of the start layout in function and inputs reuses that cell. The egress gates have few
# leaves near the new flops, and a flop hung on a leaf 28 to 58 um away broke the clock slew limit at its
# pin (92 ps, and 73 ps at four flops a leaf): each flop now takes the leaf with the nearest buffer and
# moves to within 12 um of it. The block's timing model leaves out the full adder's arc from CON to SN, so a
# port path through one reads optimistic in the Liberty view: the queue counts behind dec{p}_ready did, by
# 12.6 ps, and the patched netlist is mapped without full adders.
ECO2_NAME = snc_router_eco2
ECO2_MAKE = $(MAKE) ECO_NAME=$(ECO2_NAME) ECO_PATCHES="eco/snc_router_eco1.patch eco/$(ECO2_NAME).patch" \
    ECO_DESIGN=eco/design_eco2.json ECO_FROZEN_DESIGN=eco/design.json ECO_STAGE=13_eco \
    RELEASE_NETLIST=build/snc_router_eco1/synth/synth.v RELEASE_RESULTS=build/snc_router_eco1/pnr \
    RELEASE_FINAL=build/snc_router_eco1/final ECO_START_DB=build/snc_router_eco1/pnr/12_eco.odb \
    ECO_START_CHAINS=build/snc_router_eco1/pnr/12_eco.chains ECO_REUSE_NETLIST=build/snc_router_eco1/final/final.v \
    ECO_FROZEN_START=build/snc_router_eco1/final/final.def ECO_KEPT_VIEWS=views/release-1.3 ECO_PREFIX=eco2_ ECO_LEAF_SINKS=4 ECO_LEAF_REACH=12 ECO_DONT_USE='FAx1_ASAP7*' \
    ECO_NEW_FLOPS="flops of the decision queue wait masks" \
    ECO_REMOVED_CELLS="cells of the old queue pop, wait and mask logic" ECO_NOTES="ECO_NEW_FLOPS ECO_REMOVED_CELLS"

.PHONY: eco2 eco2-sources eco2-synth eco2-function eco2-target-sram-enable eco2-egress-synth eco2-bench-saturate eco2-views eco2-targets eco2-check-views \
    eco2-views-update eco2-scan-chains eco2-signoff eco2-doc-picture

eco2-sources eco2-synth eco2-function eco2-target-sram-enable eco2-egress-synth:
	$(ECO2_MAKE) $(patsubst eco2-%,eco-%,$@)

eco2-bench-saturate:
	$(ECO2_MAKE) bench-saturate test-bench-saturate

# The layout starts from the ECO 1 layout, which is built first in this make.
eco2: eco
	$(ECO2_MAKE) eco

eco2-views eco2-targets eco2-check-views eco2-views-update eco2-scan-chains eco2-signoff eco2-doc-picture: eco
	$(ECO2_MAKE) $(patsubst eco2-%,eco-%,$@)

# ECO 3: RECALL QUEUE, PORT GRANTS AND MAP COPIES IN RESET
# A third change, to the routed release 1.3 database, which ECO 2 builds. The eco-* rules run again in a
# make of their own, on release 1.3 as start and with the three patches applied in order. Its layout
# rerouted more nets than its goal allows, so release 1.4 is a new layout of the same sources instead
# (flow/release.mk, runs/eco3.rst); these rules stay outside make signoff and CI.
ECO3_NAME = snc_router_eco3
ECO3_MAKE = $(MAKE) ECO_NAME=$(ECO3_NAME) \
    ECO_PATCHES="eco/snc_router_eco1.patch eco/snc_router_eco2.patch eco/$(ECO3_NAME).patch" \
    ECO_DESIGN=eco/design_eco3.json ECO_FROZEN_DESIGN=eco/design_eco2.json ECO_STAGE=14_eco \
    RELEASE_NETLIST=build/snc_router_eco2/synth/synth.v RELEASE_RESULTS=build/snc_router_eco2/pnr \
    RELEASE_FINAL=build/snc_router_eco2/final ECO_START_DB=build/snc_router_eco2/pnr/13_eco.odb \
    ECO_START_CHAINS=build/snc_router_eco2/pnr/13_eco.chains ECO_REUSE_NETLIST=build/snc_router_eco2/final/final.v \
    ECO_FROZEN_START=build/snc_router_eco2/final/final.def ECO_KEPT_VIEWS=views ECO_PREFIX=eco3_ ECO_LEAF_SINKS=4 \
    ECO_LEAF_REACH=12 ECO_DONT_USE='FAx1_ASAP7*' SRAM_LATE_RESET=fakeram7_256x32 ECO_PATCH_OPTIONS=--prove-undecided \
    ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK_FILE) \
    ECO_NEW_FLOPS="flops of the recall order check and map reset" \
    ECO_REMOVED_CELLS="cells of the old recall release and order check" ECO_NOTES="ECO_NEW_FLOPS ECO_REMOVED_CELLS"

.PHONY: eco3 eco3-sources eco3-synth eco3-function eco3-target-sram-enable eco3-bench-saturate eco3-views eco3-targets \
    eco3-check-views eco3-views-update eco3-scan-chains eco3-signoff eco3-doc-picture

eco3-sources eco3-synth eco3-function eco3-target-sram-enable:
	$(ECO3_MAKE) $(patsubst eco3-%,eco-%,$@)

eco3-bench-saturate:
	$(ECO3_MAKE) bench-saturate test-bench-saturate

# The layout starts from the ECO 2 layout, which is built first in this make.
eco3: eco2
	$(ECO3_MAKE) eco

eco3-views eco3-targets eco3-check-views eco3-views-update eco3-scan-chains eco3-signoff eco3-doc-picture: eco2
	$(ECO3_MAKE) $(patsubst eco3-%,eco-%,$@)
