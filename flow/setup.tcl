set stage_start [clock milliseconds]
set stage $::env(FLOW_STAGE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc setting {name} {
    if {![info exists ::env($name)]} {
        error "setting $name is not given"
    }
    return [string trim $::env($name)]
}

set_thread_count [setting NUM_CORES]

# LIBRARIES
read_lef [setting TECH_LEF]
foreach lef [setting SC_LEF] {
    read_lef $lef
}
foreach lef [setting MACRO_LEF] {
    read_lef $lef
}
foreach lib [setting LIB_FILES] {
    read_liberty $lib
}

# CONSTRAINTS
# Every object that the constraints name must exist, so any warning while they are read stops the stage.
proc read_constraints {} {
    set log $::reports/$::stage.sdc.log
    log_begin $log
    read_sdc [setting FLOW_SDC]
    log_end
    set file [open $log]
    set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} [read $file]]
    close $file
    if {[llength $faults]} {
        error "constraints name objects that do not exist or do nothing:\n[join $faults \n]"
    }

    source [setting PLATFORM_DIR]/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops any analysis of the grid.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
        -clock [setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

    if {[setting PNR_HOOK] ne ""} {
        source [setting PNR_HOOK]
    }
}

# Every endpoint and output must be timed and every register clocked by one clock. Inputs are left out,
# since the asynchronous reset has a delay bound and no input delay. Before the chains are stitched,
# the scan inputs of the scan flops are open and are passed over.
proc check_constraints {{open_scan_pins 0}} {
    set report $::reports/$::stage.check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops \
        -generated_clocks > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set faults {}
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        if {$open_scan_pins && [regexp {^\s+\S+/(SI|SE)$} $line]} {
            continue
        }
        if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoint} $line] && $open_scan_pins} {
            continue
        }
        lappend faults $line
    }
    if {[llength $faults]} {
        error "check_setup finds gaps in the constraints, see $report:\n[join [lrange $faults 0 9] \n]"
    }
}

proc load_checkpoint {} {
    read_db $::results/[setting FLOW_INPUT].odb
    read_constraints
}

# Every supply pin of every cell must sit on VDD or VSS.
proc check_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
}

proc write_checkpoint {} {
    write_db $::results/$::stage.odb
    write_def $::results/$::stage.def
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "stage %s done in %.1f s" $::stage $seconds]
}

proc report_line {file args} {
    puts $file [join $args \t]
    puts [join $args " "]
}

# PORT BUFFERS
# Distance in um from a port's pin to the first cell on its net, by the centres of both
proc port_buffer_distance {bterm inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set cell [$inst getBBox]
    set dx [expr {abs(([$pin xMin] + [$pin xMax]) - ([$cell xMin] + [$cell xMax])) / 2.0 / $dbu}]
    set dy [expr {abs(([$pin yMin] + [$pin yMax]) - ([$cell yMin] + [$cell yMax])) / 2.0 / $dbu}]
    return [expr {$dx + $dy}]
}

# Input ports whose first buffer stands further than PORT_BUFFER_REACH from the pin stop the stage. The
# release is left as it was built, with an empty reach.
proc check_port_buffer_reach {} {
    set reach [setting PORT_BUFFER_REACH]
    if {$reach eq ""} {
        return
    }
    set far {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" ||
            [$bterm getName] in $clock_ports} {
            continue
        }
        foreach iterm [$net getITerms] {
            set distance [port_buffer_distance $bterm [$iterm getInst]]
            if {$distance > $reach} {
                lappend far "[$bterm getName] ([format %.1f $distance] um)"
            }
        }
    }
    if {[llength $far]} {
        error "[llength $far] input ports have their first cell further than $reach um from the pin, such as [lrange $far 0 4]"
    }
}
