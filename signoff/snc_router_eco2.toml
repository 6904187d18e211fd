include = ["signoff/snc_router.limits.toml", "signoff/snc_router.power.toml", "signoff/snc_router.common.toml",
    "signoff/snc_router_eco2.frozen.toml"]
name = "snc_router_eco2"
design = "eco/design_eco2.json"
patience = 3

[files]
synth = "build/snc_router_eco2/synth/synth.v"
def = "build/snc_router_eco2/final/final.def"
gds = "build/snc_router_eco2/final/final.gds"

# OUTLINE
# Frozen with the RTL: a die of 188.784 x 126.360 um around a core of 186.624 x 124.200 um. The limits hold
# the die area, and the core is held here.
[[goal]]
figure = "core_area_um2"
min = 23178.6
max = 23178.8

# FROZEN
# The table is written by the ECO stage, with the new flops and removed cells as its exceptions.

# ECO GOALS
# Sized from the patch before layout (runs/eco1.rst): 763 cells and 1,635 nets, with room for the repair
# buffers and for the router's changes to neighbouring wires. No release cell may move.
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

# VIEWS
# The views of the ECO layout are kept in views/release-1.1/, and make eco-views-update copies them there
# with the frozen table, from the views that the ECO has just built, which they must equal.
[[rebuilt]]
committed = "views/release-1.1/snc_router.lef"
built = "build/snc_router_eco2/views/snc_router.lef"

[[rebuilt]]
committed = "views/release-1.1/snc_router_slow.lib"
built = "build/snc_router_eco2/views/snc_router_slow.lib"

[[rebuilt]]
committed = "views/release-1.1/snc_router_fast.lib"
built = "build/snc_router_eco2/views/snc_router_fast.lib"

[[rebuilt]]
committed = "views/release-1.1/snc_router_func.sdc"
built = "build/snc_router_eco2/views/snc_router_func.sdc"

[[rebuilt]]
committed = "views/release-1.1/snc_router_shift.sdc"
built = "build/snc_router_eco2/views/snc_router_shift.sdc"

[[rebuilt]]
committed = "signoff/snc_router_eco2.frozen.toml"
built = "build/snc_router_eco2/pnr/12_eco.frozen.toml"
