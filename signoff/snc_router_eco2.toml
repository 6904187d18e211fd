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

# FAULTS
# No port shows an SRAM enabled during reset, so the bench cannot catch it. The project's SRAM enable
# check must, on the patched RTL and the ECO's netlist.
[[fault]]
name = "sram_enable_in_reset"
patch = "tests/faults/sram_enable_in_reset.patch"
command = "make eco2-target-sram-enable"
says = "reset cycles"
needs = ["build/snc_router_eco2/final/final.v"]

# ECO GOALS
# Sized from the first patch (runs/eco2.rst): 1,737 cells and 20 flops added, 224 register and gate
# inputs rewired, 4,535 nets routed again before repair. The first stage run added 942 repair buffers and
# removed 1,486 cells of the old logic; the limits leave room above both. No release cell may move. The
# goals stand as sized, for the smaller patch that replaced that one.
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_removed"
max = 1600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8000

# VIEWS
# The views of release 1.3 are kept in views/release-1.3/, and make eco2-views-update copies them there
# with the frozen table, from the views that the ECO has just built, which they must equal.
[[rebuilt]]
committed = "views/release-1.3/snc_router.lef"
built = "build/snc_router_eco2/views/snc_router.lef"

[[rebuilt]]
committed = "views/release-1.3/snc_router_slow.lib"
built = "build/snc_router_eco2/views/snc_router_slow.lib"

[[rebuilt]]
committed = "views/release-1.3/snc_router_fast.lib"
built = "build/snc_router_eco2/views/snc_router_fast.lib"

[[rebuilt]]
committed = "views/release-1.3/snc_router_func.sdc"
built = "build/snc_router_eco2/views/snc_router_func.sdc"

[[rebuilt]]
committed = "views/release-1.3/snc_router_shift.sdc"
built = "build/snc_router_eco2/views/snc_router_shift.sdc"

[[rebuilt]]
committed = "signoff/snc_router_eco2.frozen.toml"
built = "build/snc_router_eco2/pnr/13_eco.frozen.toml"
