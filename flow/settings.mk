# FLOORPLAN
# The outline is frozen with the RTL. It is the core that 54% starting utilization (cells with their scan
# flops plus the macros, over the core) gave the synthesized netlist at 8 banks, 1.5 times as wide as tall.
# 432 sites by 230 rows.
export CORE_WIDTH = 186.624
export CORE_HEIGHT = 124.200
export CORE_UTILIZATION = 54
# A netlist that moves the starting utilization further than this from 54% calls for a new outline.
export CORE_UTILIZATION_DRIFT = 1.5
export CORE_ASPECT_RATIO = 0.666667
export CORE_MARGIN = 1.08

export BANK_MACRO = fakeram_256x64
export MAP_MACRO = fakeram7_256x32
# Keep-out around every macro, x then y. No row is left in it.
export MACRO_PLACE_HALO = 2.16 2.16
# The channel is 17 um, not 20, so that the maps and three north pairs with the gaps between them fit
# a core of 54%. The apron below each pair takes the logic that the channel loses.
export BANK_CHANNEL = 17
export BANK_APRON = 30
# Space between neighbouring north pairs. The SRAM obstructions on M1 to M4 run to the macro edge, and
# two of them closer than the wide-metal spacing of M4 (0.072 um) are a spacing fault. Two sites clear
# it and cost the north row least.
export BANK_PAIR_GAP = 0.108
# Rows between the north bank row and the east pairs below it.
export BANK_ROW_GAP = 8.64
# North pairs for each bank count. The other pairs stand in rows below the north row, against the east edge,
# with this many pairs side by side in a row.
export BANK_NORTH_PAIRS = 6:2 8:3 10:3
export BANK_EAST_ROW_PAIRS = 6:1 8:1 10:2
# Distance of the maps from the west edge, and the range allowed.
export MAP_OFFSET = 25
export MAP_OFFSET_RANGE = 25 35

# PINS
# Largest distance in um from an input pin to its first buffer, held from placement on. The release keeps
# the placement it was built with, so it has none.
export PORT_BUFFER_REACH =
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# West edge from the north: request port 0, both decision ports, recall, credits, request port 1. The
# decision ports sit between the maps, since the rows west of the south map drew the second decision
# queue when its pins lay beside them.
export PIN_ORDER = flow/pin_order.tsv
export PIN_CORNER_MARGIN = 2.16
# Empty pin places between two groups on one edge.
export PIN_GROUP_GAP = 4
# Groups whose pins are spread over the height of the map that they face. The rows level with a map
# then hold that port's ingress alone, and the logic of the other west ports lies where no macro stands
# between it and the core. Spread evenly along the edge, the decision and credit pins beside the south
# map drew their queues behind it, and about 400 nets crossed the map on M6, the one free horizontal
# layer over it.
export PIN_MAP_GROUPS = ^request port

# TAPS
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
# Taps alternate between rows, so a site can lie this far from the nearest tap of its own row.
export TAP_DISTANCE = 25
export TAP_REACH = 30

# POWER GRID
# Layer, width, spacing and pitch of each strap pair in um.
export PDN_M5 = 0.12 0.072 5.4
export PDN_M6 = 0.288 0.096 5.4
export PDN_M7 = 0.544 0.48 10.8
export PDN_M7_BANK = 0.544 0.48 5.4
export PDN_M8 = 1.6 1.0 12.96
export PDN_M8_BANK = 2.0 1.0 6.48
# M9 straps run under the bump columns, four to a column, and a pair between columns.
export PDN_M9_WIDTH = 2.4
export PDN_M9_BANK_WIDTH = 3.2
export PDN_M9_SPACING = 2.4
export PDN_CUT_PITCH_M6_M7 = 0.078
export PDN_CUT_PITCH_M8_M9 = 0.114
export BUMP_PITCH = 50
export BUMP_PAD = 20
# Feed points along each strap under a pad, as offsets from the bump centre.
export BUMP_POINTS = -8 0 8
# Feed points for sign-off, as the grid stage writes them
export POWER_SOURCES = signoff/snc_router.power.toml

# SCAN
export SCAN_MAX_LENGTH = 400
# Gate with scan_en at both ends of every chain
export SCAN_GATE = AND2x2_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L

# PLACEMENT
# Cells need about half the free rows. A target of 0.6 lets each bank's logic pack into its channel and
# apron, next to the SRAM pins, rather than spread over the core.
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# Soft blockages, each x0 y0 x1 y1 in um, only where global route has shown overflow.
export PLACE_SOFT_BLOCKAGES =
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export NUM_CORES = 8
