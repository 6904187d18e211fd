include = ["signoff/snc_router_b10.limits.toml", "signoff/snc_router_b10.power.toml",
    "signoff/snc_router.common.toml"]
design = "derivative/design.json"
patience = 3

[files]
synth = "build/snc_router_b10/synth/synth.v"
def = "build/snc_router_b10/final/final.def"
gds = "build/snc_router_b10/final/final.gds"

# OUTLINE
# Fixed at the derivative's first synthesis: a die of 203.040 x 136.080 um around a core of 200.880 x
# 133.920 um. The limits hold the die area, and the core is held here.
[[goal]]
figure = "core_area_um2"
min = 26901.8
max = 26902.0

# FAULTS
# No port shows an SRAM enabled during reset, so the bench cannot catch it. The project's SRAM enable
# check must, on the derivative's RTL and netlist.
[[fault]]
name = "sram_enable_in_reset"
patch = "tests/faults/sram_enable_in_reset.patch"
command = "make b10-target-sram-enable"
says = "reset cycles"
needs = ["build/snc_router_b10/final/final.v"]

# VIEWS
# The derivative's views are kept in views/snc_router_b10/, and make b10-views-update copies them there from
# the views that make b10-views has just built, which they must equal.
[[rebuilt]]
committed = "views/snc_router_b10/snc_router_b10.lef"
built = "build/snc_router_b10/views/snc_router_b10.lef"

[[rebuilt]]
committed = "views/snc_router_b10/snc_router_b10_slow.lib"
built = "build/snc_router_b10/views/snc_router_b10_slow.lib"

[[rebuilt]]
committed = "views/snc_router_b10/snc_router_b10_fast.lib"
built = "build/snc_router_b10/views/snc_router_b10_fast.lib"

[[rebuilt]]
committed = "views/snc_router_b10/snc_router_b10_func.sdc"
built = "build/snc_router_b10/views/snc_router_b10_func.sdc"

[[rebuilt]]
committed = "views/snc_router_b10/snc_router_b10_shift.sdc"
built = "build/snc_router_b10/views/snc_router_b10_shift.sdc"
