source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set views [setting VIEWS_DIR]
set corner [setting VIEW_CORNER]
set mode [setting VIEW_MODE]
set name [setting DESIGN_NAME]
file mkdir $views

# VIEW HEADER
# The writers put comments of their own ahead of a view's content. They are replaced by one line that
# says how the view is made, so that the copy kept in views/ equals the one built here.
proc stamp_view {path note} {
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    set first 0
    while {$first < [llength $lines] && [regexp {^\s*(#|/\*.*\*/\s*$)} [lindex $lines $first]]} {
        incr first
    }
    set file [open $path w]
    puts $file $note
    puts $file [join [lrange $lines $first end] \n]
    close $file
}

if {$mode ne ""} {
    # CONSTRAINTS OF ONE MODE
    # Port budgets count from the register nearest the mean clock arrival. It is picked with both corners
    # and their extracted parasitics loaded, so that one register serves both, as sign-off times them.
    define_corners slow fast
    foreach lib [setting VIEW_SLOW_LIBS] {
        read_liberty -corner slow $lib
    }
    foreach lib [setting VIEW_FAST_LIBS] {
        read_liberty -corner fast $lib
    }
    read_db $::results/[setting FLOW_INPUT].odb
    read_spef -corner slow $views/${name}_slow.spef
    read_spef -corner fast $views/${name}_fast.spef
    read_constraints
    write_sdc $views/${name}_$mode.sdc
    stamp_view $views/${name}_$mode.sdc \
        "# Constraints of the $mode mode on the routed block, written by make views (flow/views.tcl)"
} elseif {$corner ne ""} {
    # TIMING MODEL OF ONE CORNER
    # The session holds this corner's libraries alone, and constraints without driving cells, which the
    # model would otherwise count into every arc.
    load_checkpoint
    source [setting VIEW_HOOK]
    extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
    write_spef $views/${name}_$corner.spef
    read_spef $views/${name}_$corner.spef
    write_block_model $views/${name}_$corner.lib ${name}_$corner
    stamp_view $views/${name}_$corner.lib \
        "/* Timing model of the routed block at the $corner corner, written by make views (flow/views.tcl) */"
} else {
    # ABSTRACT AND NETLIST
    load_checkpoint
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    stamp_view $views/$name.lef "# Abstract of the routed block, written by make views (flow/views.tcl)"
    write_verilog -remove_cells [setting FILL_CELLS] $views/$name.v
}
