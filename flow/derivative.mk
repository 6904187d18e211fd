# DERIVATIVE: TEN SHADOW BANKS
# The release 1.4 RTL with SHADOW_BANKS = 10 under its own top, snc_router_b10. Its sources are the frozen
# RTL and bench with release 1.4's patches and then the derivative's own patch applied, in copies. The layout runs
# the project's flow in a make of its own, pointed at the derivative's folders and settings.
B10_NAME = snc_router_b10
B10_DIR = build/$(B10_NAME)
B10_PATCH = derivative/$(B10_NAME).patch
B10_DESIGN = derivative/design.json
B10_SOURCE_DIR = $(B10_DIR)/src
B10_SIGNOFF_CONFIG = signoff/$(B10_NAME).toml

B10_RESULTS = $(B10_DIR)/pnr
B10_KEPT_VIEWS = views/$(B10_NAME)

# SOURCES
$(eval $(call patched_sources,$(B10_SOURCE_DIR),$(R14_PATCHES) $(B10_PATCH)))

# SYNTHESIS, FUNCTION, LAYOUT AND SIGN-OFF
# The project's flow in a make of its own, with the derivative's settings read after the block's and
# every folder under the derivative's. Its views and scan chain listing go to views/snc_router_b10/, held to
# the built ones.
B10_MAKE = $(MAKE) DESIGN_JSON=$(B10_DESIGN) TARGET_DESIGN=$(B10_DESIGN) FLOW_SETTINGS_EXTRA=derivative/settings.mk \
    DESIGN_NAME=$(B10_NAME) $(call product_flow,$(B10_DIR),$(B10_NAME),$(B10_KEPT_VIEWS)) \
    DOC_PICTURE=doc/layout_b10.png SRAM_LATE_RESET=fakeram7_256x32

$(eval $(call product_rules,b10,B10))

# SATURATED COUNTERS
# The saturated-counter run of the bench, as for the ECO, on the derivative's RTL.
B10_SATURATE_DIR = $(B10_DIR)/saturate

.PHONY: b10-bench-saturate

b10-bench-saturate: b10-sources
	@$(call saturate_check,$(B10_SATURATE_DIR),$(call saturate_files,$(B10_DESIGN),$(B10_SOURCE_DIR)))
