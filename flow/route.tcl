source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [setting ROUTE_HOOK]

# The tree is built, so the port budgets take their reference pins when the constraints are read.
set ::clock_tree_built 1
load_checkpoint
read_corners
estimate_by_rules [setting PLATFORM_DIR]/rcx_patterns.rules

# GLOBAL ROUTE
# Overflow stops the stage, with the congestion report left beside the log.
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    [setting ROUTE_LAYER_ADJUSTMENT]
global_route -congestion_report_file $reports/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing
read_port_references global_routing
timing_report $reports/$stage.global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_MARGIN]
restore_port_buffers 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/$stage.congestion_repaired.rpt
estimate_parasitics -global_routing
timing_report $reports/$stage.repaired

# Detailed routing starts only when setup is nearly met on the global routes.
set worst [worst_slack -max -scene slow]
if {$worst < -[setting ROUTE_START_SETUP_MISS]} {
    error "setup misses by [format %.1f [expr {-$worst}]] ps on global routes, see $reports/$stage.repaired.setup.rpt"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter [setting ROUTE_DRC_ITERATIONS] -verbose 1

# REPAIR ON EXTRACTED WIRES
repair_routed [setting SETUP_MARGIN] [setting HOLD_MARGIN]

check_placement -verbose
check_supplies
check_constraints_after_tree
lassign [route_faults $reports/$stage.drc.rpt] route_markers wiring_faults
set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
set report [open $reports/$stage.rpt w]
report_line $report route_markers $route_markers wiring_faults $wiring_faults antenna_violations $antennas
close $report

# Extraction drops the router's patches, so the checkpoint is written first.
write_checkpoint

extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $results/$stage.spef
foreach scene {slow fast} {
    read_spef -corner $scene $results/$stage.spef
}
read_port_references $results/$stage.spef
clock_report $reports/$stage.clock.rpt
timing_report $reports/$stage
