source [file join [file dirname [info script]] setup.tcl]
load_checkpoint

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows are cut around each macro by its halo, so no cell can stand in the keep-out.
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
tapcell -tapcell_master [setting TAP_CELL_NAME] -endcap_master [setting TAP_CELL_NAME] \
    -distance [setting TAP_DISTANCE] -halo_width_x $halo_x -halo_width_y $halo_y

# TAP REACH
# Every site of every row must lie within reach of a tap in that row. Short rows beside macros are
# where this fails.
set reach [expr {round([setting TAP_REACH] * $dbu)}]
set tap_master [[ord::get_db] findMaster [setting TAP_CELL_NAME]]
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set rows 0
set worst 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $taps [$box yMin]]} {
        error "row [$row getName] at ([$box xMin] [$box yMin]) has no tap"
    }
    set centres {}
    foreach centre [lsort -integer [dict get $taps [$box yMin]]] {
        if {$centre >= [$box xMin] && $centre <= [$box xMax]} {
            lappend centres $centre
        }
    }
    if {![llength $centres]} {
        error "row [$row getName] at ([$box xMin] [$box yMin]) has no tap"
    }
    set distances [list [expr {[lindex $centres 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $centres end]}]]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
        lappend distances [expr {($right - $left) / 2}]
    }
    set farthest [tcl::mathfunc::max {*}$distances]
    if {$farthest > $reach} {
        error [format "row %s at (%.3f %.3f) has a site %.1f um from its nearest tap" [$row getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$farthest / double($dbu)}]]
    }
    set worst [expr {max($worst, $farthest)}]
    incr rows
}

set report [open $reports/$stage.rpt w]
report_line $report rows $rows taps [llength [concat {*}[dict values $taps]]]
report_line $report farthest_from_tap_um [format %.2f [expr {$worst / double($dbu)}]]
close $report

write_checkpoint
