source [file join [file dirname [info script]] setup.tcl]
load_checkpoint

set block [ord::get_db_block]

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^TIEHI} $master]} {
        repair_tie_fanout $master/H
    } elseif {[regexp {^TIELO} $master]} {
        repair_tie_fanout $master/L
    }
}
# PORT BUFFERS
# Timing-driven global placement can put a buffer of its own on an input port's net deep in the core, which
# buffer_ports then takes for the port's buffer. It also leaves a port whose loads are all buffers, such as
# the top of the scan enable tree, without one. Every input port gets a buffer of its own, and each port's
# buffer is moved to its pin, so that the port drives a short wire and its model pin carries no long net.
# improve_placement would draw them back toward their loads, and later legalization pushes them aside, so
# they are fixed in place from here on. The release is left as it was built, with an empty reach.
set reach [setting PORT_BUFFER_REACH]
set port_buffers {}
if {$reach ne ""} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set core [$block getCoreArea]
    set added 0
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" ||
            [$bterm getName] in $clock_ports} {
            continue
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set inst [[lindex $loads 0] getInst]
        } else {
            set name port_[regsub -all {\W} [$bterm getName] _]
            set inst [insert_buffer -net [get_nets [$net getName]] -buffer_cell [setting PORT_BUFFER_CELL] \
                -buffer_name $name -net_name $name]
            set inst [$block findInst [get_full_name $inst]]
            incr added
        }
        lappend port_buffers $inst
        if {[port_buffer_distance $bterm $inst] <= $reach} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
        $inst setLocation $x $y
        incr moved
    }
    puts "$added port buffers added, [llength $port_buffers] held, $moved moved to their pins"
}

repair_design

# DETAILED PLACEMENT
set pad [setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT]
set_placement_padding -global -left $pad -right $pad
detailed_placement
foreach inst $port_buffers {
    $inst setPlacementStatus FIRM
}
improve_placement
optimize_mirroring
check_placement -verbose

check_supplies
check_constraints
check_port_buffer_reach
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# RESULTS
estimate_parasitics -placement
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {![$master isBlock] && ![regexp {^TAPCELL} [$master getName]]} {
        incr cells
    }
}
set report [open $reports/$stage.rpt w]
report_line $report placed_cells $cells
report_line $report utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]
report_line $report setup_wns_ps [format %.1f [worst_slack -max]] setup_tns_ps [format %.1f [total_negative_slack -max]]
set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -sort_by_slack]
report_line $report register_setup_wns_ps [format %.1f [get_property [lindex $paths 0] slack]]
report_checks -path_delay max -group_path_count 5 -format end > $reports/$stage.paths.rpt
report_checks -path_delay max -fields {slew cap fanout} > $reports/$stage.worst_path.rpt

write_verilog $results/$stage.v
write_checkpoint

# CONGESTION
# The global route is run only for its overflow, after the checkpoint is written, and is not kept.
set log $reports/$stage.global_route.log
log_begin $log
global_route -allow_congestion -verbose -congestion_report_file $reports/$stage.congestion.rpt
log_end
set file [open $log]
set text [read $file]
close $file
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $text -> resource demand usage over_h over_v overflow]} {
    error "no congestion summary in $log"
}
report_line $report route_usage_pct $usage overflow $overflow horizontal $over_h vertical $over_v
close $report
