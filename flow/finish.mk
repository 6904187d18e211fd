include flow/finish_settings.mk

# FOLDERS
FINAL_DIR = build/snc_router/final
VIEWS_DIR = build/snc_router/views
PYTHON_EXE ?= python3

# STAGES
# The same rule as the stages up to placement: each stage reads the checkpoint before it and is redone when
# the sums of its inputs change.
FINISH_STAGES = 9_cts 10_route 11_finish
finish_script_9_cts = cts
finish_script_10_route = route
finish_script_11_finish = finish
finish_input_9_cts = 8_place
finish_input_10_route = 9_cts
finish_input_11_finish = 10_route
FINISH_COMMON = flow/setup.tcl flow/timing.tcl flow/settings.mk flow/finish_settings.mk $(FLOW_SETTINGS_EXTRA) \
    $(FLOW_SDC_FILES) $(PNR_HOOK) $(ROUTE_HOOK)
FINISH_SETTINGS = $(shell sed -n 's/^export \([A-Z0-9_]*\) *=.*/\1/p' flow/settings.mk flow/finish_settings.mk \
    $(FLOW_SETTINGS_EXTRA) | awk '!seen[$$0]++')

define finish_stage
$(RESULTS_DIR)/$(1).inputs: $(RESULTS_DIR)/$(2).odb flow/$(finish_script_$(1)).tcl $(FINISH_COMMON) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(call pnr_run,flow/$(finish_script_$(1)).tcl)'; \
	   printf '%s\n' $$(foreach name,$$(FINISH_SETTINGS) PLATFORM_DIR,'$$(name)=$$($$(name))'); \
	   sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(RESULTS_DIR)/$(1).odb $(RESULTS_DIR)/$(1).def &: $(RESULTS_DIR)/$(1).inputs
	@mkdir -p $(FLOW_LOGS) $(FINAL_DIR)
	@echo "layout stage $(1)"
	@rm -f $(RESULTS_DIR)/$(1).odb $(RESULTS_DIR)/$(1).def
	@FLOW_SDC=$(FINISH_SDC) FINAL_DIR=$(FINAL_DIR) FLOW_STAGE=$(1) FLOW_INPUT=$(2) \
	    $$(call pnr_run,flow/$(finish_script_$(1)).tcl) > $(FLOW_LOGS)/$(1).log 2>&1 \
	    || { rm -f $(RESULTS_DIR)/$(1).odb $(RESULTS_DIR)/$(1).def; tail -n 25 $(FLOW_LOGS)/$(1).log; \
	         echo "layout stage $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }
	@grep -h "done in" $(FLOW_LOGS)/$(1).log
endef
$(foreach stage,$(FINISH_STAGES),$(eval $(call finish_stage,$(stage),$(finish_input_$(stage)))))

# The final database, DEF, netlist and parasitics are written by the last stage beside its checkpoint. An
# ECO names its own last stage.
VIEW_STAGE ?= 11_finish

$(FINAL_DIR)/final.def $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.v &: $(RESULTS_DIR)/$(VIEW_STAGE).odb
	@test -s $(FINAL_DIR)/final.def && test -s $(FINAL_DIR)/final.odb && test -s $(FINAL_DIR)/final.v

# LAYOUT
GDS_CELLS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.def flow/gds.py $(GDS_CELLS) $(GDS_LAYER_MAP)
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(GDS_LAYER_MAP) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	    --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(FLOW_LOGS)/gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(FLOW_LOGS)/gds.log; exit 1; }
	@tail -n 3 $(FLOW_LOGS)/gds.log

# VIEWS
# Each Liberty model is written in a session that holds only its own corner, since a session with both
# gives the fast model the slow clock-to-output times. Those sessions read a copy of the constraints
# without set_driving_cell.
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
view_libs_slow = $(LIB_FILES)
view_libs_fast = $(FAST_LIB_FILES)
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEW_INPUTS = $(RESULTS_DIR)/$(VIEW_STAGE).odb flow/views.tcl $(FINISH_COMMON) $(VIEW_HOOK)

$(VIEWS_DIR)/constraints/$(notdir $(VIEW_SDC)): $(FLOW_SDC_FILES)
	@mkdir -p $(@D)
	for file in $^; do sed '/^set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef &: $(VIEW_INPUTS) $(VIEWS_DIR)/constraints/$(notdir $(VIEW_SDC))
	@mkdir -p $(FLOW_LOGS)
	LIB_FILES='$(view_libs_$*)' FLOW_SDC=$(VIEWS_DIR)/constraints/$(notdir $(VIEW_SDC)) VIEWS_DIR=$(VIEWS_DIR) \
	VIEW_CORNER=$* VIEW_MODE= FLOW_STAGE=views_$* FLOW_INPUT=$(VIEW_STAGE) $(call pnr_run,flow/views.tcl) \
	    > $(FLOW_LOGS)/views_$*.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/views_$*.log; exit 1; }

# The constraints of each mode are written with both corners' parasitics, which the model sessions extract.
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc $(VIEW_INPUTS) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
	@mkdir -p $(FLOW_LOGS)
	LIB_FILES= VIEW_SLOW_LIBS='$(view_libs_slow)' VIEW_FAST_LIBS='$(view_libs_fast)' FLOW_SDC=$< \
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER= VIEW_MODE=$* FLOW_STAGE=views_$* FLOW_INPUT=$(VIEW_STAGE) \
	    $(call pnr_run,flow/views.tcl) > $(FLOW_LOGS)/views_$*.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/views_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v &: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR) $(FLOW_LOGS)
	FLOW_SDC=$(VIEW_SDC) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER= VIEW_MODE= FLOW_STAGE=views FLOW_INPUT=$(VIEW_STAGE) \
	    $(call pnr_run,flow/views.tcl) > $(FLOW_LOGS)/views.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/views.log; exit 1; }

# COMMITTED VIEWS
# The abstract, the models and the constraints are kept in views/. Sign-off holds them equal to the views
# just built, so they are renewed by make views-update whenever the layout changes.
KEPT_VIEWS = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)

.PHONY: views-update check-views test-check-views

KEPT_VIEWS_DIR ?= views/release-1.0

views-update: $(KEPT_VIEWS)
	@mkdir -p $(KEPT_VIEWS_DIR)
	cp $^ $(KEPT_VIEWS_DIR)/

# VIEW CHECK
# The abstract against the routed DEF, and each corner's model in a wrapper against flat timing of the
# same ports.
VIEW_CHECK_DIR ?= build/snc_router/views_check
VIEW_CHECK_CASE = tests/cases/views_bad
VIEW_CHECK_KIT = --kit-lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --libraries slow $(view_libs_slow) \
    --libraries fast $(view_libs_fast) --sdc $(VIEW_SDC)

check-views: $(VIEW_FILES) $(FINAL_DIR)/final.def
	@mkdir -p $(VIEW_CHECK_DIR)
	$(PYTHON_EXE) scripts/check_views.py --top $(DESIGN_NAME) --def $(FINAL_DIR)/final.def --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef \
	    $(foreach corner,$(VIEW_CORNERS),--model $(corner) $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib \
	    $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) --view-sdc $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEW_CHECK_KIT) \
	    --work $(VIEW_CHECK_DIR) 2>&1 | tee $(VIEW_CHECK_DIR).txt; exit $${PIPESTATUS[0]}

# The bad case alters the built views by sed and must fail with each line of its expected.txt. A view
# that cannot be read, or is missing, must stop the check.
VIEW_BAD_DIR = build/snc_router/tests/views_bad

test-check-views: $(VIEW_FILES) $(FINAL_DIR)/final.def
	@mkdir -p $(VIEW_BAD_DIR)
	@rm -f $(VIEW_BAD_DIR)/missing.lef
	sed -f $(VIEW_CHECK_CASE)/lef.sed $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(VIEW_BAD_DIR)/$(DESIGN_NAME).lef
	sed -f $(VIEW_CHECK_CASE)/lib.sed $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib > $(VIEW_BAD_DIR)/$(DESIGN_NAME)_slow.lib
	sed -f $(VIEW_CHECK_CASE)/unreadable.sed $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(VIEW_BAD_DIR)/unreadable.lef
	@if $(PYTHON_EXE) scripts/check_views.py --top $(DESIGN_NAME) --def $(FINAL_DIR)/final.def --lef $(VIEW_BAD_DIR)/$(DESIGN_NAME).lef \
	    --model slow $(VIEW_BAD_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEW_CHECK_KIT) \
	    --work $(VIEW_BAD_DIR)/work > $(VIEW_BAD_DIR)/altered.txt 2>&1; then \
	    echo "check_views: passed altered views"; exit 1; fi
	@if $(PYTHON_EXE) scripts/check_views.py --top $(DESIGN_NAME) --def $(FINAL_DIR)/final.def --lef $(VIEW_BAD_DIR)/unreadable.lef \
	    --model slow $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEW_CHECK_KIT) \
	    --work $(VIEW_BAD_DIR)/work > $(VIEW_BAD_DIR)/unreadable.txt 2>&1; then \
	    echo "check_views: passed an unreadable abstract"; exit 1; fi
	@if $(PYTHON_EXE) scripts/check_views.py --top $(DESIGN_NAME) --def $(FINAL_DIR)/final.def --lef $(VIEW_BAD_DIR)/missing.lef \
	    --model slow $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEW_CHECK_KIT) \
	    --work $(VIEW_BAD_DIR)/work > $(VIEW_BAD_DIR)/missing.txt 2>&1; then \
	    echo "check_views: passed a missing abstract"; exit 1; fi
	@cat $(VIEW_BAD_DIR)/altered.txt $(VIEW_BAD_DIR)/unreadable.txt $(VIEW_BAD_DIR)/missing.txt \
	    > $(VIEW_BAD_DIR)/all.txt
	@while read -r expected; do \
	    grep -qF -- "$$expected" $(VIEW_BAD_DIR)/all.txt \
	    || { echo "check_views: no '$$expected' in $(VIEW_BAD_DIR)/*.txt"; exit 1; }; \
	done < $(VIEW_CHECK_CASE)/expected.txt
	@echo "check_views: fails its bad inputs as expected"

# PICTURE
# The picture in doc/ is kept small by cutting it to 16 colours.
DOC_PICTURE = doc/layout.png

$(REPORTS_DIR)/final.png: $(FINAL_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_PICTURE=$@ openroad -no_splash -exit flow/picture.tcl \
	    > $(FLOW_LOGS)/final_picture.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/final_picture.log; exit 1; }
	@test -s $@

doc-picture: $(REPORTS_DIR)/final.png
	convert $< -colors 16 PNG8:$(DOC_PICTURE)
	@ls -l $(DOC_PICTURE)

# TARGETS
.PHONY: cts route final gds views doc-picture

cts: $(RESULTS_DIR)/9_cts.odb

route: $(RESULTS_DIR)/10_route.odb

final: $(FINAL_DIR)/final.def

gds: $(FINAL_DIR)/final.gds

views: $(VIEW_FILES) $(FINAL_DIR)/final.gds

# TIMING COMPARISON
# The flow's slack at sign-off's worst endpoints, from a session that times the final database as the last
# stage does. COMPARE_SIGNOFF names a sign-off run that holds timing, such as one of --only slack.
COMPARE_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
COMPARE_DIR = build/snc_router/timing_compare
COMPARE_CORNERS = --corner slow=SS --corner fast=FF

.PHONY: timing-compare test-timing-compare

timing-compare: NUM_CORES = 4
timing-compare:
	@mkdir -p $(COMPARE_DIR)
	FLOW_SDC=$(FINISH_SDC) FLOW_STAGE=timing_compare FLOW_INPUT=final RESULTS_DIR=$(FINAL_DIR) REPORTS_DIR=$(COMPARE_DIR) \
	    $(PYTHON) scripts/timing_compare.py --signoff $(COMPARE_SIGNOFF) $(COMPARE_CORNERS) --session '$(call pnr_run,)' \
	    --spef $(FINAL_DIR)/final.spef --out $(COMPARE_DIR)

# The bad case lacks a report, has a line that cannot be read and an endpoint that the flow does not time.
test-timing-compare:
	@$(call expect_failure,scripts/timing_compare.py --signoff $(TARGET_CASES)/timing_compare_bad/signoff \
	    $(COMPARE_CORNERS) --flow-slacks $(TARGET_CASES)/timing_compare_bad/flow_slacks.tsv \
	    --out $(TARGET_TESTS)/timing_compare,timing_compare)

test-targets: test-timing-compare
