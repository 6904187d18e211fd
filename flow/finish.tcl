source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [setting ROUTE_HOOK]

set ::clock_tree_built 1
load_checkpoint
read_corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
filler_placement [setting FILL_CELLS]
check_placement -verbose
check_supplies

# Every row must be full, taps and fill included.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set cell_area [expr {$cell_area + [$box dx] * double([$box dy])}]
    }
}
set gap [expr {($row_area - $cell_area) / $dbu / $dbu}]
if {$gap > 0.001} {
    error [format "%.3f um2 of the rows is left empty after fill" $gap]
}

# CHECKS
check_constraints_after_tree
lassign [route_faults $reports/$stage.drc.rpt] route_markers wiring_faults
set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]

# RESULTS
# The database and DEF are written before extraction, which drops the router's patches. The netlist
# leaves out the fill and taps, which have no logic.
set final [setting FINAL_DIR]
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells [concat [setting FILL_CELLS] [setting TAP_CELL_NAME]] $final/final.v
write_checkpoint

# PARASITICS AND FINAL TIMING
# The kit has one set of extraction rules. The file is read back for each corner on its own.
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $final/final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $final/final.spef
}
read_port_references $final/final.spef
clock_report $reports/$stage.clock.rpt
timing_report $reports/$stage

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
set report [open $reports/$stage.rpt w]
report_line $report utilization_pct [format %.2f [expr {100.0 * $placed_area / $core_area}]]
report_line $report route_markers $route_markers wiring_faults $wiring_faults antenna_violations $antennas
close $report
