# RELEASE 1.4: NEW LAYOUT OF THE EIGHT-BANK BLOCK
# The frozen RTL and bench with the three ECO patches applied in copies, laid out anew by the project's flow
# with the block's own settings, so the outline, pins and pin order are those of release 1.0. The change of
# ECO 3 reaches into the port grants of every request and the recall engine's order check, and as an ECO on
# the release 1.3 database it rerouted more nets than that ECO's goal allows (runs/eco3.rst).
R14_NAME = snc_router_r14
R14_DIR = build/$(R14_NAME)
R14_DESIGN = release/design.json
R14_SOURCE_DIR = $(R14_DIR)/src
R14_SIGNOFF_CONFIG = signoff/$(R14_NAME).toml
R14_PATCHES = eco/snc_router_eco1.patch eco/snc_router_eco2.patch eco/snc_router_eco3.patch

.PHONY: r14-sources r14-synth r14-function r14-early

# SOURCES
$(eval $(call patched_sources,$(R14_SOURCE_DIR),$(R14_PATCHES)))

r14-sources: $(R14_SOURCE_DIR)/applied

# SYNTHESIS
r14-synth: r14-sources
	$(MAKE) synth DESIGN_JSON=$(R14_DESIGN) SYNTH_DIR=$(R14_DIR)/synth

# FUNCTION
r14-function: r14-sources
	signoff run $(R14_SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/$(R14_NAME)_function

# LAYOUT
# The project's flow in a make of its own, with every folder under the release's. The maps take their reset
# one edge late, from a register, so the SRAM enable check holds them to that.
R14_RESULTS = $(R14_DIR)/pnr
R14_FINAL = $(R14_DIR)/final
R14_MAKE = $(MAKE) DESIGN_JSON=$(R14_DESIGN) TARGET_DESIGN=$(R14_DESIGN) SYNTH_DIR=$(R14_DIR)/synth \
    $(call product_flow,$(R14_DIR),snc_router,views) DOC_PICTURE=doc/layout.png SRAM_LATE_RESET=fakeram7_256x32

.PHONY: r14-floorplan r14-place r14-final r14-views r14-targets r14-check-views r14-views-update r14-check-floorplan \
    r14-signoff r14-doc-picture r14-scan-chains r14-test-check-views r14-equivalence-placed r14-target-sram-enable

r14-floorplan r14-place r14-final r14-views r14-targets r14-check-views r14-check-floorplan r14-scan-chains \
    r14-doc-picture r14-target-sram-enable: r14-sources
	$(R14_MAKE) $(patsubst r14-%,%,$@)

r14-test-check-views: r14-views
	$(R14_MAKE) test-check-views

# The release's views and scan chain listing go to views/, held to the built ones.
r14-views-update: r14-views
	$(R14_MAKE) views-update scan-chains

# SIGN-OFF
# The target scripts and the view check on the release's layout, the sign-off command on its configuration,
# and its IR maps. The sign-off runs even when a target script fails.
r14-signoff: r14-views
	@status=0; \
	$(R14_MAKE) -k targets check-views || status=1; \
	signoff run $(R14_SIGNOFF_CONFIG) --out build/signoff/$(R14_NAME) $(SIGNOFF_FLAGS) || status=1; \
	$(R14_MAKE) -k ir-maps IR_DIR=build/signoff/$(R14_NAME)/ir IR_MAP_DIR=$(R14_DIR)/ir || status=1; \
	exit $$status

# EARLY SIGN-OFF AND EQUIVALENCE OF THE PLACED NETLIST
r14-early: r14-place
	signoff run $(R14_SIGNOFF_CONFIG) --early $(R14_RESULTS)/8_place.def --out build/signoff/$(R14_NAME)_early

r14-equivalence-placed: r14-place
	$(R14_MAKE) equivalence EQ_NETLIST=$(R14_RESULTS)/8_place.v EQ_NAME=placed EQ_DIR=$(R14_DIR)/equivalence/placed

# SATURATED COUNTERS
# The saturated-counter run of the bench on the release's RTL, with its bad case, as for the ECOs.
.PHONY: r14-bench-saturate
r14-bench-saturate:
	$(MAKE) bench-saturate test-bench-saturate SATURATE_DIR=$(R14_DIR)/saturate SATURATE_SOURCE_DIR=$(R14_SOURCE_DIR) \
	    SATURATE_DESIGN=$(R14_DESIGN) SATURATE_SOURCES=r14-sources
