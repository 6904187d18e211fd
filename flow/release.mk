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

R14_RESULTS = $(R14_DIR)/pnr

# SOURCES
$(eval $(call patched_sources,$(R14_SOURCE_DIR),$(R14_PATCHES)))

# SYNTHESIS, FUNCTION, LAYOUT AND SIGN-OFF
# The project's flow in a make of its own, with every folder under the release's. The maps take their reset
# one edge late, from a register, so the SRAM enable check holds them to that. The release's views and scan
# chain listing go to views/, held to the built ones.
R14_MAKE = $(MAKE) DESIGN_JSON=$(R14_DESIGN) TARGET_DESIGN=$(R14_DESIGN) \
    $(call product_flow,$(R14_DIR),snc_router,views) DOC_PICTURE=doc/layout.png SRAM_LATE_RESET=fakeram7_256x32

$(eval $(call product_rules,r14,R14))

.PHONY: r14-test-check-views r14-equivalence-placed

r14-test-check-views: r14-views
	$(R14_MAKE) test-check-views

# EQUIVALENCE OF THE PLACED NETLIST
r14-equivalence-placed: r14-place
	$(R14_MAKE) equivalence EQ_NETLIST=$(R14_RESULTS)/8_place.v EQ_NAME=placed EQ_DIR=$(R14_DIR)/equivalence/placed

# SATURATED COUNTERS
# The saturated-counter run of the bench on the release's RTL, with its bad case, as for the ECOs.
.PHONY: r14-bench-saturate
r14-bench-saturate:
	$(MAKE) bench-saturate test-bench-saturate SATURATE_DIR=$(R14_DIR)/saturate SATURATE_SOURCE_DIR=$(R14_SOURCE_DIR) \
	    SATURATE_DESIGN=$(R14_DESIGN) SATURATE_SOURCES=r14-sources
