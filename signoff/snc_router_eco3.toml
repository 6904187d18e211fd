include = ["signoff/snc_router.limits.toml", "signoff/snc_router.power.toml", "signoff/snc_router.common.toml",
    "signoff/snc_router_eco3.frozen.toml"]
name = "snc_router_eco3"
design = "eco/design_eco3.json"
patience = 3

[files]
synth = "build/snc_router_eco3/synth/synth.v"
def = "build/snc_router_eco3/final/final.def"
gds = "build/snc_router_eco3/final/final.gds"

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
command = "make eco3-target-sram-enable"
says = "reset cycles"
needs = ["build/snc_router_eco3/final/final.v"]

# ECO GOALS
# Sized from the patch and the first stage run, as for ECO 2 (runs/eco3.rst): 2,692 cone cells and 3 flops
# added, 269 register and gate inputs and 4 SRAM and clock gate inputs rewired, 9 flops removed. The first
# stage run added 3,618 cells with its repair buffers, removed 1,906 and rerouted 7,401 nets; the limits
# leave room above each. No release cell may move.
[[goal]]
figure = "cells_added"
max = 4500

[[goal]]
figure = "cells_removed"
max = 2500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11000

# VIEWS
# The views of release 1.4 are kept in views/, and make eco3-views-update copies them there with the
# frozen table, from the views that the ECO has just built, which they must equal.
[[rebuilt]]
committed = "views/snc_router.lef"
built = "build/snc_router_eco3/views/snc_router.lef"

[[rebuilt]]
committed = "views/snc_router_slow.lib"
built = "build/snc_router_eco3/views/snc_router_slow.lib"

[[rebuilt]]
committed = "views/snc_router_fast.lib"
built = "build/snc_router_eco3/views/snc_router_fast.lib"

[[rebuilt]]
committed = "views/snc_router_func.sdc"
built = "build/snc_router_eco3/views/snc_router_func.sdc"

[[rebuilt]]
committed = "views/snc_router_shift.sdc"
built = "build/snc_router_eco3/views/snc_router_shift.sdc"

[[rebuilt]]
committed = "signoff/snc_router_eco3.frozen.toml"
built = "build/snc_router_eco3/pnr/14_eco.frozen.toml"
