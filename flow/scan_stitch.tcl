source [file join [file dirname [info script]] setup.tcl]
load_checkpoint

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc sequential {master} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# A flop that captures from another clock domain is the first stage of a synchronizer. Its data cone
# is searched back to the registers and ports that start it.
proc captures_across {flop domain} {
    set queue [list [$flop findITerm D]]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 5000} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $seen $inst]} {
            continue
        }
        dict set seen $inst 1
        if {[sequential [$inst getMaster]]} {
            if {[$inst findITerm CLK] ne "NULL" && [clock_port [$inst findITerm CLK]] ne $domain} {
                return 1
            }
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
                lappend queue $input
            }
        }
    }
    return 0
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Splits items {object x y} at the median of the longer side until each part holds at most size.
proc split_by_place {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 $half-1] $size] [split_by_place [lrange $sorted $half end] $size]]
}

proc centre {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [expr {[tcl::mathfunc::sum {*}$xs] / [llength $items]}] [expr {[tcl::mathfunc::sum {*}$ys] / [llength $items]}]]
}
proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}

# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "scan flop [$inst getName] is not clocked from a port"
    }
    dict lappend domains $domain [concat [list $inst] [location $inst]]
}

set scan_ins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend scan_ins $index
    }
}
set chain_count [llength $scan_ins]
if {$chain_count == 0} {
    error "the design has no scan_in ports"
}
foreach index $scan_ins {
    if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
        error "scan_in\[$index\] has no scan_out\[$index\]"
    }
}

# CHAIN COUNTS
# Each clock domain has chains of its own, as few as the length limit allows. The domain with the
# most flops takes the chains that are left, so its chains come out shortest.
set limit [setting SCAN_MAX_LENGTH]
set counts {}
set largest ""
dict for {domain flops} $domains {
    dict set counts $domain [expr {([llength $flops] + $limit - 1) / $limit}]
    if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
        set largest $domain
    }
}
set spare [expr {$chain_count - [tcl::mathfunc::sum {*}[dict values $counts]]}]
if {$spare < 0} {
    error "[dict size $domains] domains with [join [lmap {d f} $domains {format "%d %s" [llength $f] $d}] {, }] flops need more than $chain_count chains of $limit"
}
dict incr counts $largest [expr {int($spare)}]

# ORDER
# A hop between flops behind different clock gates crosses two branches of the tree, and hold repair
# buffered nearly every such hop (1,389 of 1,396 in one run). Each domain is therefore taken unit gate by
# unit gate, from west to east by the centre of each gate's flops. Within a unit, the flops behind one
# inferred gate stay together, and those groups follow each other in upright strips, up one and down
# the next, so that the chain does not jump across the unit. The sequence is then cut into chains of
# equal length.

# The clock gates in front of a clock pin, nearest first
proc clock_gates_of {inst} {
    set gates {}
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^ICG} $master]} {
            lappend gates [$source getName]
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$source findITerm A]
        } else {
            break
        }
    }
    return $gates
}

# Items {object x y} in upright strips from west to east, up the first strip and down the next.
proc snake {items strips} {
    set sorted [lsort -real -index 1 $items]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * [llength $sorted] / $strips}]
        set last [expr {($strip + 1) * [llength $sorted] / $strips - 1}]
        set part [lsort -real -index 2 [lrange $sorted $first $last]]
        if {$strip % 2} {
            set part [lreverse $part]
        }
        lappend order {*}$part
    }
    return $order
}

set chains {}
dict for {domain flops} $domains {
    set groups {}
    set units {}
    foreach flop $flops {
        set gates [clock_gates_of [lindex $flop 0]]
        if {![llength $gates]} {
            set gates [list $domain]
        }
        dict lappend groups [list [lindex $gates end] [lindex $gates 0]] $flop
        dict lappend units [lindex $gates end] $flop
    }
    set unit_centres {}
    dict for {unit members} $units {
        lappend unit_centres [concat [list $unit] [centre $members]]
    }
    set sequence {}
    foreach unit_centre [lsort -real -index 1 $unit_centres] {
        set unit [lindex $unit_centre 0]
        set group_centres {}
        dict for {key members} $groups {
            if {[lindex $key 0] eq $unit} {
                lappend group_centres [concat [list $key] [centre $members]]
            }
        }
        set strips [expr {max(1, round(sqrt([llength $group_centres] / 4.0)))}]
        foreach group_centre [snake $group_centres $strips] {
            set members [dict get $groups [lindex $group_centre 0]]
            lappend sequence {*}[snake $members [expr {max(1, round(sqrt([llength $members] / 16.0)))}]]
        }
    }

    set count [dict get $counts $domain]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $sequence] / $count}]
        set last [expr {($index + 1) * [llength $sequence] / $count - 1}]
        set order [lmap item [lrange $sequence $first $last] {lindex $item 0}]

        # A chain never ends on the first stage of a synchronizer.
        set tail [expr {[llength $order] - 1}]
        while {$tail >= 0 && [captures_across [lindex $order $tail] $domain]} {
            incr tail -1
        }
        if {$tail < 0} {
            error "every flop of a $domain chain captures from another domain"
        }
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
        lappend chains [list $domain $order]
    }
}

# Chains take the scan ports in the order of their first flop from west to east.
set chains [lsort -real -command {apply {{a b} {
    expr {[lindex [location [lindex $a 1 0]] 0] < [lindex [location [lindex $b 1 0]] 0] ? -1 : 1}
}}} $chains]

# STITCH
# Each chain enters and leaves through an AND with scan_en, so that in functional mode the scan ports
# see constants and their budgets bind only in shift. The gates do not invert.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_nets 0
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[incr ::new_nets]"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

proc place_beside {inst flop} {
    set box [$flop getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
}

set tie_nets {}
set gate_enables {}
set gate_master [$db findMaster [setting SCAN_GATE]]
set buffer_master [$db findMaster [setting SCAN_ENABLE_BUFFER]]
set records [open $results/$stage.chains w]
puts $records "chain\tposition\tdomain\tflop"
set index 0
foreach chain $chains {
    lassign $chain domain order

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $port_net
    }
    set head [odb::dbInst_create $block $gate_master "scan_in_gate_$index"]
    [$head findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_gated_$index"]
    [$head findITerm Y] connect $previous
    place_beside $head [lindex $order 0]
    lappend gate_enables [concat [list [$head findITerm B]] [location $head]]

    set position 0
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
        puts $records "$index\t[incr position]\t$domain\t[$flop getName]"
    }

    set tail [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$tail findITerm A] connect $previous
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$tail findITerm Y] connect $gated
    place_beside $tail [lindex $order end]
    lappend gate_enables [concat [list [$tail findITerm B]] [location $tail]]

    # The port buffer of scan_out now takes the gate in place of the constant. Without such a
    # buffer, one is made.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        dict set tie_nets [$input getNet] 1
        $input disconnect
        $input connect $gated
    } else {
        if {$driver ne ""} {
            dict set tie_nets $port_net 1
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $port_net
        place_beside $buffer $tail
    }
    incr index
}
close $records

# INFERRED CLOCK GATES
# Synthesis ties the test enable of each clock gate that it infers to a constant. These pins join the
# scan enable tree below, so that shift opens every gate.
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$net eq $scan_enable || ($driver ne "" && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]])} {
            continue
        }
        dict set tie_nets $net 1
        $test_enable disconnect
    }
    lappend gate_enables [concat [list $test_enable] [location $inst]]
}

# Constants that drove the scan outputs or the gates' test enables and now drive nothing go.
dict for {net _} $tie_nets {
    if {$net eq "NULL"} {
        continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^TIE} [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

# SCAN ENABLE TREE
# Scan enable reaches every scan flop, chain gate, clock gate and SRAM enable through a tree of
# buffers: leaves serve nearby pins, and each level above serves nearby buffers, until the port drives
# few enough.
set fanout [setting SCAN_ENABLE_FANOUT]
set sinks $gate_enables
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks [concat [list $iterm] [location [$iterm getInst]]]
    }
}
dict for {domain flops} $domains {
    foreach flop $flops {
        lassign $flop inst x y
        lappend sinks [list [$inst findITerm SE] $x $y]
    }
}
set level 0
while {[llength $sinks] > $fanout} {
    incr level
    set drivers {}
    set group 0
    foreach part [split_by_place $sinks $fanout] {
        set name "scan_en_buffer_${level}_[incr group]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "scan_en_${level}_$group"]
        [$buffer findITerm Y] connect $net
        foreach sink $part {
            set pin [lindex $sink 0]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
            $pin connect $net
        }
        lassign [centre $part] x y
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $x $y]
    }
    set sinks $drivers
}
foreach sink $sinks {
    [lindex $sink 0] connect $scan_enable
}

check_supplies
check_constraints
write_verilog $results/$stage.v

set report [open $reports/$stage.rpt w]
set index 0
foreach chain $chains {
    lassign $chain domain order
    report_line $report chain $index domain $domain flops [llength $order] inversions [llength $order]
    incr index
}
report_line $report scan_enable_levels $level
close $report

write_checkpoint
