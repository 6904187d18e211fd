include = ["signoff/snc_router.limits.toml", "signoff/snc_router.power.toml", "signoff/snc_router.common.toml"]
design = "release/design.json"
patience = 3

[files]
synth = "build/snc_router_r14/synth/synth.v"
def = "build/snc_router_r14/final/final.def"
gds = "build/snc_router_r14/final/final.gds"

# OUTLINE
# Frozen with the RTL: a die of 188.784 x 126.360 um around a core of 186.624 x 124.200 um. The limits hold
# the die area, and the core is held here.
[[goal]]
figure = "core_area_um2"
min = 23178.6
max = 23178.8

# FAULTS
# No port shows an SRAM enabled during reset, so the bench cannot catch it. The project's SRAM enable
# check must, on the release's RTL and netlist.
[[fault]]
name = "sram_enable_in_reset"
patch = "tests/faults/sram_enable_in_reset.patch"
command = "make r14-target-sram-enable"
says = "reset cycles"
needs = ["build/snc_router_r14/final/final.v"]

# VIEWS
# The views of release 1.4 are kept in views/, and make r14-views-update copies them there from the views
# that make r14-views has just built, which they must equal.
[[rebuilt]]
committed = "views/snc_router.lef"
built = "build/snc_router_r14/views/snc_router.lef"

[[rebuilt]]
committed = "views/snc_router_slow.lib"
built = "build/snc_router_r14/views/snc_router_slow.lib"

[[rebuilt]]
committed = "views/snc_router_fast.lib"
built = "build/snc_router_r14/views/snc_router_fast.lib"

[[rebuilt]]
committed = "views/snc_router_func.sdc"
built = "build/snc_router_r14/views/snc_router_func.sdc"

[[rebuilt]]
committed = "views/snc_router_shift.sdc"
built = "build/snc_router_r14/views/snc_router_shift.sdc"
