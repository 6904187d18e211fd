source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

# The tree is built, so the port budgets take their reference pins when the constraints are read.
set ::clock_tree_built 1
load_checkpoint
read_corners
set_extraction_rules_file [setting PLATFORM_DIR]/rcx_patterns.rules

# GLOBAL ROUTE
# Overflow stops the stage, with the congestion report left beside the log.
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    [setting ROUTE_LAYER_ADJUSTMENT]
global_route -congestion_report_file $reports/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing
timing_report $reports/$stage.global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_MARGIN]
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
repair_routed_timing -setup_margin [setting SETUP_MARGIN] -hold_margin [setting HOLD_MARGIN]

# Rings of wire that the router leaves are opened, with any marker that the repair left.
finish_route

check_placement -verbose
check_supplies
check_constraints_after_tree
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/$stage.drc.rpt
set file [open $reports/$stage.drc.rpt]
set route_markers [regexp -all {violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
set report [open $reports/$stage.rpt w]
report_line $report route_markers $route_markers wiring_faults $wiring_faults antenna_violations $antennas
close $report

# Extraction drops the router's patches, so the checkpoint is written first.
write_checkpoint

extract_parasitics -for_timing
clock_report $reports/$stage.clock.rpt
timing_report $reports/$stage
