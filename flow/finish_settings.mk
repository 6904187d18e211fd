# CORNERS
# The fast corner (FF, 0.77 V, 0 C) is read beside the slow one from the clock tree on. The SRAMs have one
# view, which serves both.
export FAST_LIB_FILES = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2[12]*.lib*)) \
                        $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/$(MAP_MACRO).lib
# scan_en and test_mode are left free after placement, so that hold is also repaired on the shift paths.
export FINISH_SDC = constraints/flow.sdc

# CLOCK TREE
# Distance in um within which the unit clock gates stand from their clock pin
export CTS_ROOT_GATE_REACH = 15
export CTS_MAX_SKEW = 50
# The tree is built of LVT buffers, which are about a fifth faster than RVT at the slow corner. The Vt
# mix limits only SLVT.
export CTS_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
# Leaf nets are estimated on M5, whose resistance is about a third of the platform's clock wire value.
export CTS_WIRE_LAYER = M5
# Every clock net above the leaf level is routed on M6 and M7 at the least width and double spacing.
# Sign-off extracts a net of a non-default rule at the layer's own width, so a wider trunk is timed there
# with three times the resistance that the flow gives it, and the skew between the bank trunks moved by
# 12 ps between the two.
export CTS_TRUNK_LAYERS = M6-M7
export CTS_TRUNK_WIDTH = 0.032
export CTS_TRUNK_SPACING = 0.064
# Shortest span in um, width plus height, of a clock net that is routed as a trunk
export CTS_TRUNK_MIN_SPAN = 20
# Ports left out when the registers at ports are held to the mean clock arrival
export TEST_PORTS = scan_en test_mode scan_in* scan_out*

# TIMING REPAIR
# Hold is repaired to a margin at the fast corner. The flow reads hold as sign-off does, within about a
# picosecond, so the margin is what the block keeps at sign-off: 10 ps, and 2 ps for the difference
# between the two timers.
export HOLD_MARGIN = 12
export SETUP_MARGIN = 0

# ROUTING
# Share of each layer's global routing capacity kept back for the detailed router, as on the platform
export ROUTE_LAYER_ADJUSTMENT = 0.25
# Largest setup miss on global routes, in ps, with which detailed routing still starts
export ROUTE_START_SETUP_MISS = 20
export ROUTE_DRC_ITERATIONS = 64

# FINISH
# Fill goes in after routing, so it has no metal beyond the rails: the decap cells are left out. A gap
# takes the fill of its neighbours' flavour.
export FILL_CELLS = $(foreach flavour,R L SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# VIEWS
# The hand-off views describe the functional mode.
export VIEW_SDC = constraints/func.sdc

# LAYOUT
# The SRAM abstracts have no layout, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
