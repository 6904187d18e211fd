source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [setting ROUTE_HOOK]
load_checkpoint
read_corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_gate {inst} {
    return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc port_position {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK GATES
# An SRAM gate drives a macro clock pin. A unit gate hangs on the net of a clock port, directly or behind
# buffers and inverters.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [$block findBTerm [get_full_name $source]]
    }
}
set root_nets {}
foreach port $clock_ports {
    set pending [list [$port getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        dict set root_nets $net $port
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend pending [output_net $inst]
            }
        }
    }
}
set sram_gates {}
set unit_gates {}
foreach inst [$block getInsts] {
    if {![clock_gate $inst]} {
        continue
    }
    set gated [output_net $inst]
    set macro 0
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro 1
        }
    }
    if {$macro} {
        lappend sram_gates $inst
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[dict exists $root_nets $clock_net]} {
        dict lappend unit_gates [dict get $root_nets $clock_net] $inst
    }
}
puts "[llength $sram_gates] SRAM clock gates, [llength [concat {*}[dict values $unit_gates]]] unit clock gates"

# UNIT GATES AT THE ROOT
# The gates are set in columns next to their clock pin and held there while the tree is built, since the
# tree builder would otherwise move each one toward its registers. The register that computes a gate's
# enable goes beside it, with any buffers or inverters between them, when it feeds nothing else.
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc enable_chain {gate} {
    set chain {}
    set net [[$gate findITerm ENA] getNet]
    while {[llength [functional_loads $net]] == 1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [clock_gate $driver]} {
            return {}
        }
        lappend chain $driver
        if {[[$driver getMaster] isSequential]} {
            return $chain
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] || [llength $chain] > 3} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column [expr {round(2.0 * $dbu)}]
dict for {port gates} $unit_gates {
    lassign [port_position $port] pin_x pin_y
    set x0 [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 8 * $column)}]
    set y0 [expr {min(max($pin_y - 2 * $row_height, [$core yMin]), [$core yMax] - 16 * $row_height)}]
    set index 0
    foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
        set x [expr {$x0 + ($index % 4) * $column}]
        set y [expr {$y0 + ($index / 4) * 2 * $row_height}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        foreach cell [enable_chain $gate] {
            $cell setLocation [expr {$x + $column / 2}] [expr {$y + $row_height}]
            $cell setPlacementStatus PLACED
        }
        incr index
    }
}
detailed_placement

set reach [expr {[setting CTS_ROOT_GATE_REACH] * $dbu}]
dict for {port gates} $unit_gates {
    lassign [port_position $port] pin_x pin_y
    foreach gate $gates {
        set box [$gate getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$distance > $reach} {
            error "[$gate getName] stands [expr {$distance / $dbu}] um from [$port getName]"
        }
        $gate setPlacementStatus FIRM
    }
}

# TREE
# The SRAM gates are leaves, so that each SRAM clock pin sits at the level of its bank's leaf buffers.
set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]
build_clock_tree [setting CTS_MAX_SKEW] [lmap gate $sram_gates {$gate getName}] [setting CTS_BUFFERS] \
    [setting CTS_ROOT_BUFFER]

# TRUNKS
# A trunk net drives only buffers and inverters, or the unit gates at the root, and spans the trunk length
# at least. A shorter net only adds vias on the climb to the trunk layers. A net into gates below the root
# stays a leaf net: routed from the trunk layers, the router reached the gate's clock pin on an M1 island
# that the cell already joins to its M2 bar, and the extra via closed a loop through the pin.
proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[clock_gate $inst] || [regexp {^(BUF|INV|HB)} $master]}]
}

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        lassign [port_position $bterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {($width + $height) / double($::dbu)}]
}
set trunk_layers [string map {- :} [setting CTS_TRUNK_LAYERS]]
create_ndr -name CLOCK_TRUNK -width [list $trunk_layers [setting CTS_TRUNK_WIDTH]] \
    -spacing [list $trunk_layers [setting CTS_TRUNK_SPACING]]
set trunks {}
set short_nets {}
set leaves {}
set pending [lmap port $clock_ports {$port getNet}]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend pending $next
            }
        } else {
            set trunk 0
        }
        if {[clock_gate $inst] && ![dict exists $root_nets $net]} {
            set trunk 0
        }
    }
    if {$trunk && [net_span $net] >= [setting CTS_TRUNK_MIN_SPAN]} {
        lappend trunks $net
    } elseif {$trunk} {
        lappend short_nets $net
    } else {
        lappend leaves $net
    }
}
foreach net $trunks {
    assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}
# The net of the clock port keeps the layer of its pin.
set routed {}
foreach net $trunks {
    if {![llength [$net getBTerms]]} {
        lappend routed [$net getName]
    }
}
keep_nets_on_layers $routed [setting CTS_TRUNK_LAYERS]
puts "[llength $trunks] trunk nets on [setting CTS_TRUNK_LAYERS], [llength $short_nets] short nets between tree cells\
    and [llength $leaves] leaf nets on the clock layers"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_by_rules [setting PLATFORM_DIR]/rcx_patterns.rules
estimate_parasitics -placement
read_port_references placement

# REPAIR
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_MARGIN]
restore_port_buffers
detailed_placement
check_placement -verbose
check_supplies
check_constraints_after_tree

estimate_parasitics -placement
clock_report $reports/$stage.clock.rpt
timing_report $reports/$stage

write_checkpoint
