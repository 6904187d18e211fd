# CONGESTION MAP
# Routed wire density and the global route's gcells over capacity, drawn from the routing stage.
# doc/congestion.png is this map of a routed layout, written with CONGESTION_MAP=doc/congestion.png.
CONGESTION_DEF ?= $(RESULTS_DIR)/10_route.def
CONGESTION_REPORT ?= $(REPORTS_DIR)/10_route.congestion.rpt
CONGESTION_MAP ?= $(REPORTS_DIR)/congestion.png
CONGESTION_LEF = $(TECH_LEF) $(MACRO_LEF)

.PHONY: congestion-map test-congestion-map
test-targets: test-congestion-map

congestion-map:
	$(PYTHON) scripts/congestion_map.py --def $(CONGESTION_DEF) --congestion $(CONGESTION_REPORT) \
	    --lef $(CONGESTION_LEF) --layers $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) --out $(CONGESTION_MAP)
	@ls -l $(CONGESTION_MAP)

test-congestion-map:
	@$(call expect_failure,scripts/congestion_map.py --def $(TARGET_CASES)/congestion_map_bad/layout.def \
	    --congestion $(TARGET_CASES)/congestion_map_bad/congestion.rpt --lef $(CONGESTION_LEF) \
	    --out $(TARGET_TESTS)/congestion_map.png,congestion_map)
