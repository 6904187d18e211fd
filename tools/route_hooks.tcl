# Steps of the clock tree, routing and finish stages that take the router's own commands or options.
# The stages call these procs by name.

# The tree builder spends skew on data paths unless it is bounded. Leaf gates hang at the level of the
# leaf buffers.
proc build_clock_tree {max_skew leaf_gates buffers root_buffer} {
    if {[llength $leaf_gates]} {
        set_cts_config -leaf_gates $leaf_gates
    }
    clock_tree_synthesis -max_skew $max_skew -apply_ndr none -buf_list $buffers -root_buf $root_buffer
}

proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Estimates then follow the extraction rules, which a later set_layer_rc would end.
proc estimate_by_rules {rules} {
    set_extraction_rules_file $rules
}

# Repair on extracted wires routes and extracts again after each round. Rings of wire that the router
# leaves are opened at the end, with any marker that the repair left.
proc repair_routed {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin
    finish_route
}

# Markers of the router's checker, written to the report, and faults of the wiring by metal alone
# (opens, dead ends, rings and joints)
proc route_faults {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set markers [regexp -all {violation type:} [read $file]]
    close $file
    return [list $markers [check_wiring]]
}
