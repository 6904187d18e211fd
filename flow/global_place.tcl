source [file join [file dirname [info script]] setup.tcl]
load_checkpoint

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {x0 y0 x1 y1} [setting PLACE_SOFT_BLOCKAGES] {
    set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    $blockage setSoft
}

set pad [setting CELL_PAD_IN_SITES_GLOBAL_PLACEMENT]
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY] \
    -pad_left $pad -pad_right $pad

check_supplies
check_constraints 1

estimate_parasitics -placement
set report [open $reports/$stage.rpt w]
report_line $report setup_wns_ps [format %.1f [worst_slack -max]] setup_tns_ps [format %.1f [total_negative_slack -max]]
close $report

write_checkpoint
