# The fast corner is read beside the slow one, and each gets a scene of its own. The fast RVT library of
# the simple cells gives the XOR cells a non-unate arc beside the conditional ones of the slow library.
# The timer warns that it passes that arc by when it first times the fast corner, which is done here so
# that the warnings do not land in a later report.
proc read_corners {} {
    foreach lib [setting FAST_LIB_FILES] {
        if {$lib ni [setting LIB_FILES]} {
            read_liberty $lib
        }
    }
    define_scene slow -liberty [setting LIB_FILES]
    define_scene fast -liberty [setting FAST_LIB_FILES]
    worst_slack -min -scene fast
}

# PORT REFERENCES
# The port budgets take as reference the register nearest the mean clock arrival at the time the
# constraints are read. Read again once both corners and the wires are in place, they take the register
# that sign-off takes, which can be 5 to 9 ps later: taken earlier, input hold read 8 to 11 ps better than at
# sign-off. The wires are then brought back, since a load that the constraints set is timed only on the
# wires read after it.
proc read_port_references {wires} {
    read_constraints
    estimate_by_rules [setting PLATFORM_DIR]/rcx_patterns.rules
    if {$wires eq "placement" || $wires eq "global_routing"} {
        estimate_parasitics -$wires
    } else {
        foreach scene {slow fast} {
            read_spef -corner $scene $wires
        }
    }
}

# Once an input delay has a reference pin, the timer lists an input port that drives nothing as an
# unconstrained endpoint. Such ports are passed over here, and every other finding stops the stage.
proc check_constraints_after_tree {} {
    set report $::reports/$::stage.check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops \
        -generated_clocks > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set faults {}
    set open_inputs 0
    foreach line $lines {
        if {[string trim $line] eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoint} $line]} {
            continue
        }
        set bterm [[ord::get_db_block] findBTerm [string trim $line]]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
            incr open_inputs
            continue
        }
        lappend faults $line
    }
    if {[llength $faults]} {
        error "check_setup finds gaps in the constraints, see $report:\n[join [lrange $faults 0 9] \n]"
    }
    if {$open_inputs} {
        puts "$open_inputs input ports drive nothing"
    }
}

# Early and late arrival of the rising clock edge at a pin.
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Insertion is the latest late arrival at a register or SRAM clock pin. Skew and the offsets are taken on
# the mean of early and late arrival, as sign-off takes them. Port registers are those that an input
# port reaches or that reach an output port.
proc clock_report {file_name} {
    set test_ports [get_ports [setting TEST_PORTS]]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {$port ni $test_ports} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {$port ni $test_ports} {
            lappend outputs $port
        }
    }
    set at_ports {}
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
        dict set at_ports [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
        dict set at_ports [get_full_name $cell] 1
    }
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set blocks [string map {\\ {}} [$inst getName]] 1
        }
    }
    set file [open $file_name w]
    puts $file [join {clock scene registers insertion_ps min_ps max_ps skew_ps port_registers port_offset_ps worst_port_register} \t]
    set macro_lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach scene {slow fast} {
            set mids {}
            set latest 0
            set macros {}
            foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
                set cell [get_full_name [get_cells -of_objects $pin]]
                set arrival [clock_arrival $pin $scene]
                if {![llength $arrival]} {
                    continue
                }
                lassign $arrival early late
                set latest [expr {max($latest, $late)}]
                if {[dict exists $blocks $cell]} {
                    dict set macros $cell [expr {($early + $late) / 2}]
                } else {
                    dict set mids $cell [expr {($early + $late) / 2}]
                }
            }
            if {![dict size $mids]} {
                continue
            }
            set values [dict values $mids]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set port_count 0
            set worst 0
            set worst_name -
            dict for {cell mid} $mids {
                if {[dict exists $at_ports $cell]} {
                    incr port_count
                    if {abs($mid - $mean) > $worst} {
                        set worst [expr {abs($mid - $mean)}]
                        set worst_name $cell
                    }
                }
            }
            puts $file [join [list $name $scene [dict size $mids] [format %.1f $latest] [format %.1f $low] \
                [format %.1f $high] [format %.1f [expr {$high - $low}]] $port_count [format %.1f $worst] $worst_name] \t]
            puts [format "clock %s %s: insertion %.1f ps, skew %.1f ps, port registers within %.1f ps of the mean" \
                $name $scene $latest [expr {$high - $low}] $worst]

            # Each SRAM against the registers of its own unit
            dict for {macro mid} $macros {
                set unit [join [lrange [split $macro .] 0 end-2] .]
                set own {}
                dict for {cell value} $mids {
                    if {[string first "$unit." $cell] == 0} {
                        lappend own $value
                    }
                }
                set unit_mean [expr {[llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : $mean}]
                lappend macro_lines [join [list $macro $scene [format %.1f $mid] [llength $own] \
                    [format %.1f $unit_mean] [format %.1f [expr {$mid - $unit_mean}]]] \t]
            }
        }
    }
    puts $file ""
    puts $file [join {sram scene clock_pin_ps unit_registers unit_mean_ps offset_ps} \t]
    puts $file [join $macro_lines \n]
    close $file
}

# Worst and total slack of each kind at each corner, and the worst paths.
proc timing_report {stem} {
    set file [open $stem.timing.rpt w]
    foreach scene {slow fast} {
        foreach {kind side} {setup max hold min} {
            set worst [worst_slack -$side -scene $scene]
            set total [total_negative_slack -$side -scene $scene]
            report_line $file ${kind}_wns_${scene}_ps [format %.1f $worst] ${kind}_tns_${scene}_ps [format %.1f $total]
        }
    }

    # Vt mix of the logic, taps and fill left out
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            continue
        }
        dict incr counts $flavour
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    report_line $file cells $cells slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]] \
        lvt_pct [format %.1f [expr {100.0 * [dict get $counts L] / $cells}]]
    close $file
    report_checks -path_delay max -scene slow -group_path_count 10 -format end > $stem.setup.rpt
    report_checks -path_delay max -scene slow -fields {slew cap fanout} >> $stem.setup.rpt
    report_checks -path_delay min -scene fast -group_path_count 10 -format end > $stem.hold.rpt
    report_checks -path_delay min -scene fast -fields {slew cap fanout} >> $stem.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.limits.rpt
}

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches, and setup repair can take out or go around the one
# at a port (at scan_out[9] after one synthesis). Ports get theirs back here, and with keep set the port
# buffers are left as they are from then on. A port still without a buffer stops the stage.
proc restore_port_buffers {{keep 0}} {
    buffer_ports -inputs -outputs
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set buffers {}
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        foreach iterm [$net getITerms] {
            if {$input != [$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend buffers [$inst getName]
            } elseif {![regexp {^TIE} $master]} {
                lappend bare [$bterm getName]
            }
        }
    }
    if {[llength $bare]} {
        error "[llength [lsort -unique $bare]] ports meet logic without a buffer, such as [lrange [lsort -unique $bare] 0 4]"
    }
    if {$keep} {
        set_dont_touch [get_cells [lsort -unique $buffers]]
    }
    puts "[llength [lsort -unique $buffers]] port buffers"
    check_port_buffer_reach
}

# ENDPOINT SLACKS
# Slack of every endpoint at each corner with the start point of its worst path, one line each, for the
# comparison with sign-off's timing.
proc endpoint_slacks {file_name} {
    set file [open $file_name w]
    foreach scene {slow fast} {
        foreach side {max min} {
            foreach end [find_timing_paths -path_delay $side -scene $scene -group_path_count 100000000 \
                -endpoint_path_count 1] {
                puts $file [join [list $scene $side [get_full_name [get_property $end endpoint]] \
                    [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]]] \t]
            }
        }
    }
    close $file
}

# Slack of the worst path between each pair of the list (scene, side, start point, endpoint), or none. A
# register is named by its output pin, which is not a start point, so its paths are taken through it.
proc path_slacks {list_name file_name} {
    set list [open $list_name]
    set file [open $file_name w]
    foreach line [split [string trim [read $list]] \n] {
        lassign [split $line \t] scene side start endpoint
        set port [get_ports -quiet $start]
        if {[llength $port]} {
            set from [list -from $port]
        } else {
            set from [list -through [get_pins $start]]
        }
        set ends [get_ports -quiet $endpoint]
        if {![llength $ends]} {
            set ends [get_pins $endpoint]
        }
        set found [find_timing_paths -path_delay $side -scene $scene {*}$from -to $ends -group_path_count 1 \
            -endpoint_path_count 1]
        set slack none
        foreach end $found {
            if {$slack eq "none" || [get_property $end slack] < $slack} {
                set slack [format %.3f [get_property $end slack]]
            }
        }
        puts $file [join [list $scene $side $start $endpoint $slack] \t]
    }
    close $list
    close $file
}
