source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_checkpoint
set views [setting VIEWS_DIR]
set corner [setting VIEW_CORNER]
file mkdir $views

if {$corner eq ""} {
    # ABSTRACT, NETLIST AND CONSTRAINTS
    write_abstract_lef -bloat_occupied_layers $views/snc_router.lef
    write_verilog -remove_cells [setting FILL_CELLS] $views/snc_router.v
    write_sdc $views/snc_router.sdc
} else {
    # TIMING MODEL OF ONE CORNER
    # The session holds this corner's libraries alone, and constraints without driving cells, which the
    # model would otherwise count into every arc.
    extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
    write_spef $views/snc_router_$corner.spef
    read_spef $views/snc_router_$corner.spef
    write_timing_model -library_name snc_router_$corner $views/snc_router_$corner.lib
}
