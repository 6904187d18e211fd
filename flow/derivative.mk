# DERIVATIVE: TEN SHADOW BANKS
# The release 1.4 RTL with SHADOW_BANKS = 10 under its own top, snc_router_b10. Its sources are the frozen
# RTL and bench with the three ECO patches and then the derivative's own patch applied, in copies. The layout runs
# the project's flow in a make of its own, pointed at the derivative's folders and settings.
B10_NAME = snc_router_b10
B10_DIR = build/$(B10_NAME)
B10_PATCH = derivative/$(B10_NAME).patch
B10_DESIGN = derivative/design.json
B10_SOURCE_DIR = $(B10_DIR)/src
B10_SIGNOFF_CONFIG = signoff/$(B10_NAME).toml
B10_ECO_PATCHES = eco/snc_router_eco1.patch eco/snc_router_eco2.patch eco/snc_router_eco3.patch

.PHONY: b10-sources b10-synth b10-function b10-early

# SOURCES
$(eval $(call patched_sources,$(B10_SOURCE_DIR),$(B10_ECO_PATCHES) $(B10_PATCH)))

b10-sources: $(B10_SOURCE_DIR)/applied

# SYNTHESIS
b10-synth: b10-sources
	$(MAKE) synth DESIGN_JSON=$(B10_DESIGN) SYNTH_DIR=$(B10_DIR)/synth

# FUNCTION
b10-function: b10-sources
	signoff run $(B10_SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/$(B10_NAME)_function

# LAYOUT
# The project's flow in a make of its own, with the derivative's settings read after the block's and
# every folder under the derivative's.
B10_RESULTS = $(B10_DIR)/pnr
B10_FINAL = $(B10_DIR)/final
B10_KEPT_VIEWS = views/$(B10_NAME)
B10_MAKE = $(MAKE) DESIGN_JSON=$(B10_DESIGN) TARGET_DESIGN=$(B10_DESIGN) FLOW_SETTINGS_EXTRA=derivative/settings.mk \
    DESIGN_NAME=$(B10_NAME) $(call product_flow,$(B10_DIR),$(B10_NAME),$(B10_KEPT_VIEWS)) \
    DOC_PICTURE=doc/layout_b10.png SRAM_LATE_RESET=fakeram7_256x32

.PHONY: b10-floorplan b10-place b10-final b10-views b10-targets b10-check-views b10-views-update b10-check-floorplan \
    b10-signoff b10-doc-picture b10-scan-chains

b10-floorplan b10-place b10-final b10-views b10-targets b10-check-views b10-check-floorplan b10-scan-chains \
    b10-doc-picture: b10-sources
	$(B10_MAKE) $(patsubst b10-%,%,$@)

# The SRAM enable check on the derivative's RTL and netlist, which the sign-off fault check runs
.PHONY: b10-target-sram-enable
b10-target-sram-enable: b10-sources
	$(B10_MAKE) target-sram-enable

# The derivative's views and scan chain listing go to views/snc_router_b10/, held to the built ones.
b10-views-update: b10-views
	$(B10_MAKE) views-update scan-chains

# SIGN-OFF
# The target scripts and the view check on the derivative's layout, the sign-off command on its
# configuration, and its IR maps. The sign-off runs even when a target script fails.
b10-signoff: b10-views
	@status=0; \
	$(B10_MAKE) -k targets check-views || status=1; \
	signoff run $(B10_SIGNOFF_CONFIG) --out build/signoff/$(B10_NAME) $(SIGNOFF_FLAGS) || status=1; \
	$(B10_MAKE) -k ir-maps IR_MAP_DIR=$(B10_DIR)/ir || status=1; \
	exit $$status

# EARLY SIGN-OFF
b10-early: b10-place
	signoff run $(B10_SIGNOFF_CONFIG) --early $(B10_RESULTS)/8_place.def --out build/signoff/$(B10_NAME)_early

# SATURATED COUNTERS
# The saturated-counter run of the bench, as for the ECO, on the derivative's RTL.
B10_SATURATE_DIR = $(B10_DIR)/saturate

.PHONY: b10-bench-saturate

b10-bench-saturate: b10-sources
	@$(call saturate_check,$(B10_SATURATE_DIR),$(call saturate_files,$(B10_DESIGN),$(B10_SOURCE_DIR)))
