# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
TOOL_THREADS ?= 8
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# KIT
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIGNOFF_SDC_DIR ?= /opt/signoff

# Slow corner (SS, 0.63 V, 100 C) in every flavour that synthesis may pick
SYNTH_FLAVOURS ?= LVT RVT SLVT
SYNTH_LIBERTY := $(foreach flavour,$(SYNTH_FLAVOURS), \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBERTY := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# DESIGN
DESIGN_JSON ?= design.json

# One key of design.json as words; a map gives NAME=VALUE, a list of clocks their ports.
design_key = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
    value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else [value] if isinstance(value, str) else value; \
    print(" ".join(item["port"] if isinstance(item, dict) else str(item) for item in value))' $(DESIGN_JSON) $(1))

ifndef SYNTH_TOP
SYNTH_TOP := $(call design_key,top)
endif
ifndef SYNTH_SOURCES
SYNTH_SOURCES := $(call design_key,files)
endif
ifndef SYNTH_INCLUDES
SYNTH_INCLUDES := $(call design_key,inc)
endif
ifndef SYNTH_DEFINES
SYNTH_DEFINES := $(call design_key,defines)
endif
ifndef DESIGN_CLOCKS
DESIGN_CLOCKS := $(call design_key,clocks)
endif
SYNTH_PARAMETERS ?=

# SYNTHESIS
SYNTH_DIR ?= build/$(SYNTH_TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
SYNTH_SDC ?= constraints/func.sdc
SYNTH_SCRIPT ?= $(TOOLS_DIR)/synth.tcl
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_EFFORT ?= high
SYNTH_DONT_USE_MORE ?=

SYNTH_SETTINGS = top=$(SYNTH_TOP) sdc=$(SYNTH_SDC) defines=$(SYNTH_DEFINES) parameters=$(SYNTH_PARAMETERS) \
    flavours=$(SYNTH_FLAVOURS) leak_price=$(SYNTH_LEAK_PRICE) effort=$(SYNTH_EFFORT) \
    $(if $(strip $(SYNTH_DONT_USE_MORE)),dont_use=$(SYNTH_DONT_USE_MORE))
SYNTH_INPUTS = $(SYNTH_SOURCES) $(foreach folder,$(SYNTH_INCLUDES),$(wildcard $(folder)/*)) \
    $(wildcard $(dir $(SYNTH_SDC))*.sdc) $(SYNTH_SCRIPT) $(SYNTH_LIBERTY) $(SYNTH_MACRO_LIBERTY)

.PHONY: synth eqcheck equivalence tools_always

synth: $(SYNTH_NETLIST)

# The checkout is laid anew each time while build/ stays, so the netlist depends on a hash of its inputs,
# which is rewritten only when it changes.
$(SYNTH_DIR)/inputs.sha256: tools_always
	@test -n "$(strip $(SYNTH_SOURCES))" || { echo "synthesis: $(DESIGN_JSON) lists no RTL files" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ $(GATESYN) --version && echo '$(SYNTH_SETTINGS)' && sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_TOP='$(SYNTH_TOP)' SYNTH_OUT='$(SYNTH_DIR)' SYNTH_THREADS='$(TOOL_THREADS)' \
	SYNTH_LIBERTY='$(strip $(SYNTH_LIBERTY))' SYNTH_MACRO_LIBERTY='$(SYNTH_MACRO_LIBERTY)' \
	SYNTH_SOURCES='$(SYNTH_SOURCES)' SYNTH_INCLUDES='$(SYNTH_INCLUDES)' SYNTH_DEFINES='$(SYNTH_DEFINES)' \
	SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_DONT_USE_MORE='$(SYNTH_DONT_USE_MORE)' \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_summary.txt

# EQUIVALENCE
# make eqcheck EQ_NETLIST=path proves any netlist of the top against the RTL, with the scan outputs taken off
# both and scan_en held at 0. The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder behind build/ with its inputs in in/.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR ?= build/$(SYNTH_TOP)/eqcheck/$(EQ_NAME)
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_REMOVED_PORTS ?= scan_out
EQ_CONSTANTS ?= scan_en: 0
EQ_IGNORED_CELLS ?=
EQ_GOLDEN_X ?= free
EQ_BUDGET_S ?= 3600

comma := ,
quoted_list = [$(subst $() ,$(comma) ,$(foreach word,$(1),'$(word)'))]

# The name the rest of the project uses for this step.
equivalence: eqcheck

eqcheck: $(EQ_NETLIST)
	@test -f $(EQ_HINTS)/hints.lec || { echo "eqcheck: no synthesis hints in $(EQ_HINTS)" >&2; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBERTY) $(SYNTH_MACRO_LIBERTY)) \
	    $(addprefix -I ,$(SYNTH_INCLUDES)) $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	    $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --threads $(TOOL_THREADS) \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_SOURCES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) $(TOOLS_DIR)/remove_ports.py --top $(SYNTH_TOP) $(addprefix --port ,$(EQ_REMOVED_PORTS)) \
	    $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -rL $(EQ_HINTS) $(EQ_DIR)/in/hints
	@grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings \
	    && echo "eqcheck: the RTL leaves values open (see $(EQ_DIR)/in/ref.findings); EQ_GOLDEN_X=dont_care lets any value pass there" \
	    || true
	sed -e "s|@TOP@|$(SYNTH_TOP)|g" -e "s|@LIBERTY@|$(call quoted_list,$(strip $(SYNTH_LIBERTY) $(SYNTH_MACRO_LIBERTY)))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(DESIGN_CLOCKS))|" -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" \
	    -e "s|@GOLDEN_X@|$(EQ_GOLDEN_X)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    $(TOOLS_DIR)/eqcheck.yaml > $(EQ_DIR)/job.yaml
	$(if $(strip $(EQ_IGNORED_CELLS)),echo "ignored_cells: $(call quoted_list,$(EQ_IGNORED_CELLS))" >> $(EQ_DIR)/job.yaml)
	real=$$(realpath $(EQ_DIR)) && cd $$real && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out || tail -n 20 eqcheck.out; exit $$status; }

tools_always:

# PLACE AND ROUTE
# The layout stages of flow/ run in laypnr, one session a stage, at the flow's pinned thread count.
# Its own commands, which the stages leave out, come from the hook that every stage sources after
# reading the constraints.
PNR_HOOK = $(TOOLS_DIR)/pnr_hooks.tcl
pnr_run = $(LAYPNR) -threads $(NUM_CORES) -no_splash -exit $(1)

# CLOCK TREE AND ROUTING
# The stages from the clock tree on take the router's own commands and options from this hook, by proc.
export ROUTE_HOOK = $(TOOLS_DIR)/route_hooks.tcl

# ECO REPAIR
# An ECO stage whose make names this hook takes the router's own repair settings from it, by proc.
ECO_REPAIR_HOOK_FILE = $(TOOLS_DIR)/eco_hooks.tcl

# VIEWS
# The hand-off views take the router's own commands from this hook, by proc. It is kept apart from the
# route hook, whose sums the layout stages hold, so that a change to the views redoes only the views.
export VIEW_HOOK = $(TOOLS_DIR)/view_hooks.tcl
