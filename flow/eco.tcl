source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [setting ROUTE_HOOK]

set ::clock_tree_built 1
read_db [setting ECO_START]
read_constraints
read_corners
estimate_by_rules [setting PLATFORM_DIR]/rcx_patterns.rules

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The first of the cells nearest to a place, with its distance
proc nearest {here cells} {
    set found ""
    set best 0
    foreach cell $cells {
        set gap [distance $here [location $cell]]
        if {$found eq "" || $gap < $best} {
            set found $cell
            set best $gap
        }
    }
    return [list $found $best]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        return flop
    }
    if {[regexp {^ICG} $name]} {
        return gate
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        return physical
    }
    return logic
}

# A cell is dead when none of its outputs reaches a pin or a port.
proc dead {inst} {
    if {[kind_of $inst] ne "logic"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return 1
}

# START
# The release's own slack, on its own parasitics, before any change
foreach scene {slow fast} {
    read_spef -corner $scene [setting ECO_START_SPEF]
}
read_port_references [setting ECO_START_SPEF]
set start_setup [worst_slack -max -scene slow]
set start_hold [worst_slack -min -scene fast]
puts [format "start: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

set start_places {}
set start_status {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_dead {}
foreach inst [$block getInsts] {
    if {[dead $inst]} {
        dict set start_dead [$inst getName] 1
    }
}

remove_fillers
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    [setting ROUTE_LAYER_ADJUSTMENT]
global_route -start_incremental

# PATCH
# Nets are named in the patch by the register, SRAM or instantiated cell pin that drives them, by port or
# by a name of the patch's own. An input port is taken after its buffer, so that the port keeps one load.
set touched {}
set created {}
set ties 0

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc patch_net {reference} {
    set block [ord::get_db_block]
    switch -- [lindex $reference 0] {
        net {
            set net [$block findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $reference 1]]
            }
        }
        pin {
            lassign $reference - cell pin
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} {
                error "the patch names a cell that the layout lacks: $cell"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "the patch names pin $pin of $cell, which its cell lacks"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [setting ECO_PREFIX][regsub -all {[^A-Za-z0-9_]} $cell/$pin _]]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "the patch names a port that the layout lacks: [lindex $reference 1]"
            }
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
                    set net [[[$iterm getInst] findITerm Y] getNet]
                    break
                }
            }
        }
        tie {
            set master [[ord::get_db] findMaster [lindex $reference 1]x1_ASAP7_75t_R]
            set inst [odb::dbInst_create $block $master [setting ECO_PREFIX]tie[incr ::ties]]
            lappend ::created $inst
            set net [odb::dbNet_create $block [setting ECO_PREFIX]tie_net$::ties]
            [$inst findITerm [expr {[lindex $reference 1] eq "TIEHI" ? "H" : "L"}]] connect $net
        }
        default {
            error "unknown patch reference $reference"
        }
    }
    touch $net
    return $net
}

proc connect_pins {inst connections} {
    foreach {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        $iterm connect [patch_net $reference]
    }
}

set lines {}
set file [open [setting ECO_PATCH]]
foreach line [split [read $file] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
        lappend lines $line
    }
}
close $file

# Registers first, so that the cells can name their outputs. Each is the scan twin of the flop that
# synthesis chose.
set registers {}
foreach line $lines {
    if {[lindex $line 0] ne "register"} {
        continue
    }
    lassign $line - name master clock connections
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
        error "register $name maps to $master, which has no scan twin"
    }
    # Names keep the escaped brackets that the netlist reader gives the layout's own registers.
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] [regsub -all {([][])} $name {\\\1}]]
    lappend created $inst
    dict set registers $name [list $inst $clock $connections]
}
dict for {name entry} $registers {
    lassign $entry inst clock connections
    connect_pins $inst $connections
}
foreach line $lines {
    if {[lindex $line 0] eq "cell"} {
        lassign $line - name master connections
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        lappend created $inst
        connect_pins $inst $connections
    }
}
set rewired 0
set dropped {}
foreach line $lines {
    switch -- [lindex $line 0] {
        rewire {
            lassign $line - name pin reference
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "the patch rewires $name/$pin, which the layout lacks"
            }
            set iterm [$inst findITerm $pin]
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect [patch_net $reference]
            incr rewired
        }
        remove {
            lappend dropped [lindex $line 1]
        }
        register - cell {}
        default {
            error "unknown patch line: [string range $line 0 80]"
        }
    }
}

# REMOVED REGISTERS
# A removed register leaves its scan chain: the scan input of the next flop, or the hold buffers in front
# of it, take the removed one's scan input. What only the register read goes with the dead cells below.
proc scan_only {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB\d)x} [[$inst getMaster] getName]] || ![scan_only [[$inst findITerm Y] getNet]]} {
            return 0
        }
    }
    return 1
}

set removed {}
set unchained {}
foreach name $dropped {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    if {$inst eq "NULL" || [kind_of $inst] ne "flop"} {
        error "the patch removes register $name, which the layout lacks"
    }
    set scan_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    set moved_on 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" ||
            ([regexp {^(BUF|HB\d)x} [[$load getMaster] getName]] && [scan_only [[$load findITerm Y] getNet]])} {
            $iterm disconnect
            $iterm connect $scan_in
            incr moved_on
        }
    }
    if {$moved_on != 1} {
        error "removed register $name passes its scan chain on to $moved_on pins"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            touch $net
        }
    }
    lappend removed $name
    lappend unchained [$inst getName]
    odb::dbInst_destroy $inst
}

# DEAD CELLS
# What only the old cones read is removed, round by round, and nothing that was dead before the patch.
while 1 {
    set round {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_dead [$inst getName]] && [dead $inst]} {
            lappend round $inst
        }
    }
    if {![llength $round]} {
        break
    }
    foreach inst $round {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                touch $net
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "patch: [llength $created] cells added, [llength $removed] removed, $rewired register inputs rewired"

# PLACEMENT
# New cells start at the mean place of the placed pins on their nets, which is repeated so that cells
# between new cells settle too. Every other cell is locked while the new ones are legalized.
set places {}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $created {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $places [$neighbour getName]]} {
                    lassign [dict get $places [$neighbour getName]] x y
                } elseif {[lsearch -exact $created $neighbour] < 0} {
                    lassign [location $neighbour] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $created {
    if {![dict exists $places [$inst getName]]} {
        error "new cell [$inst getName] has no placed neighbour"
    }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
# Only the given cells move: every other placed cell is locked while they are legalized.
proc legalize {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $movable $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

legalize $created

# CLOCKS
# A new flop takes the leaf net of the nearest flop behind the same clock source, the ungated clock or
# a unit gate, which is found by tracing the clock pin back through the tree's buffers. A leaf takes at
# most ECO_LEAF_SINKS new flops, so that no branch of the balanced tree gets much later. With
# ECO_LEAF_REACH set, the leaf with the nearest buffer is taken instead, and a flop farther than that
# from the buffer moves toward it, because a long branch at the end of a leaf breaks the clock slew
# limit at its sink.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [list pin [$inst getName] [[$driver getMTerm] getName]]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set iterm [$inst findITerm A]
    }
    return ""
}

set flops_by_source {}
foreach inst [$block getInsts] {
    if {[kind_of $inst] eq "flop" && [dict exists $start_places [$inst getName]]} {
        set clock [$inst findITerm CLK]
        dict lappend flops_by_source [clock_source $clock] $inst
    }
}
set leaf_sinks {}
set reach [expr {[setting ECO_LEAF_REACH] eq "" ? 0 : [setting ECO_LEAF_REACH] * $dbu}]
set moved {}
dict for {name entry} $registers {
    lassign $entry inst clock
    if {![dict exists $flops_by_source $clock]} {
        error "no flop of the layout is clocked from $clock, the clock of $name"
    }
    set open {}
    foreach flop [dict get $flops_by_source $clock] {
        set leaf [[$flop findITerm CLK] getNet]
        if {![dict exists $leaf_sinks [$leaf getName]] || [dict get $leaf_sinks [$leaf getName]] < [setting ECO_LEAF_SINKS]} {
            lappend open $flop
        }
    }
    if {$reach == 0} {
        lassign [nearest [location $inst] $open] nearest best
        set leaf [[$nearest findITerm CLK] getNet]
        puts [format "%s clocked with %s (%.1f um)" $name [$nearest getName] [expr {$best / $dbu}]]
    } else {
        set buffers {}
        foreach flop $open {
            set buffer [[driver_of [[$flop findITerm CLK] getNet]] getInst]
            if {[lsearch -exact $buffers $buffer] < 0} {
                lappend buffers $buffer
            }
        }
        lassign [nearest [location $inst] $buffers] buffer best
        set leaf [[$buffer findITerm Y] getNet]
        puts [format "%s clocked from %s (%.1f um)" $name [$buffer getName] [expr {$best / $dbu}]]
        if {$best > $reach} {
            lassign [location $inst] x y
            lassign [location $buffer] bx by
            set scale [expr {$reach / $best}]
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            $inst setLocation [expr {round($bx + ($x - $bx) * $scale - $width / 2.0)}] \
                [expr {round($by + ($y - $by) * $scale - $height / 2.0)}]
            lappend moved $inst
            puts [format "%s moved %.1f um toward %s" $name [expr {($best - $reach) / $dbu}] [$buffer getName]]
        }
    }
    dict incr leaf_sinks [$leaf getName]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
}

if {[llength $moved]} {
    legalize $moved
}

# SCAN
# The new flops join the clk chain whose flop lies nearest their middle, in order of place after that
# flop. The test enable comes from the net of the nearest scan flop.
set chained {}
foreach inst [$block getInsts] {
    if {[kind_of $inst] eq "flop" && [dict exists $start_places [$inst getName]]} {
        lappend chained $inst
    }
}
set new_flops [lmap {name entry} $registers {lindex $entry 0}]
set xs [lmap inst $new_flops {lindex [location $inst] 0}]
set ys [lmap inst $new_flops {lindex [location $inst] 1}]
set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

# The hclk flops have chains of their own, so a flop of the clk domain is taken whose output feeds the
# scan input of the next flop of its chain.
proc domain_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst [[driver_of $net] getInst]
        set iterm [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    }
    return ""
}

set previous ""
foreach inst $chained {
    if {[domain_port [$inst findITerm CLK]] ne "clk"} {
        continue
    }
    set next ""
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $iterm
        }
    }
    if {$next eq ""} {
        continue
    }
    set gap [distance $middle [location $inst]]
    if {$previous eq "" || $gap < $best} {
        set previous $inst
        set follower $next
        set best $gap
    }
}
set order {}
set here [location $previous]
set left $new_flops
while {[llength $left]} {
    set nearest [lindex [nearest $here $left] 0]
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set here [location $nearest]
}
set link [[$previous findITerm QN] getNet]
touch $link
$follower disconnect
foreach inst $order {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    touch $link
}
$follower connect $link

# The chain listing of the release, with the new flops in their place and the removed ones left out
set file [open [setting ECO_START_CHAINS]]
set records [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set file [open $results/$stage.chains w]
puts $file "chain\tposition\tdomain\tflop"
set shift 0
set chain ""
set lengths {}
foreach record $records {
    lassign [split $record \t] number position domain flop
    if {$number ne $chain} {
        set chain $number
        set shift 0
    }
    if {[lsearch -exact $unchained $flop] >= 0} {
        incr shift -1
        continue
    }
    puts $file [join [list $number [expr {$position + $shift}] $domain $flop] \t]
    dict incr lengths $number
    if {$flop eq [$previous getName]} {
        set joined $number
        foreach inst $order {
            incr shift
            puts $file [join [list $number [expr {$position + $shift}] $domain [$inst getName]] \t]
            dict incr lengths $number
        }
    }
}
close $file
if {![info exists joined]} {
    error "[$previous getName] is on no chain of the release's listing"
}
set length [dict get $lengths $joined]
if {$length > [setting SCAN_MAX_LENGTH]} {
    error "chain $joined grows to $length flops"
}
puts "scan: [llength $order] flops after [$previous getName], chain $joined of $length flops"

foreach inst $new_flops {
    set nearest [lindex [nearest [location $inst] $chained] 0]
    set enable [[$nearest findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    touch $enable
}
check_supplies

# ROUTING
# Only the changed nets lose their wiring, and global routing adds theirs to the kept routes.
proc drop_wires {} {
    foreach name [dict keys $::touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Pins and places of every net, to find the nets that repair changes
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

puts "patch: [dict size $touched] nets to route again before repair"
drop_wires
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt -verbose

# REPAIR
# Only what the change broke is repaired, on the global routes: setup below zero, and hold below a
# margin that stays under the release's own worst slack, so that no endpoint the release met is touched.
# Old cells stay locked while the new and resized ones are legalized.
estimate_parasitics -global_routing
read_port_references global_routing
set hold_margin [expr {min([setting HOLD_MARGIN], $start_hold - 0.5)}]
puts [format "global routes: setup %.1f ps, hold %.1f ps, hold margin of the repair %.1f ps" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] $hold_margin]
# Old cells are held in size and place while repair runs.
proc hold_old_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start_places [$inst getName]]} {
            continue
        }
        set placed [expr {[$inst getPlacementStatus] eq "PLACED"}]
        set free [expr {![$inst isDoNotTouch]}]
        if {$placed} {
            $inst setPlacementStatus LOCKED
        }
        if {$free} {
            $inst setDoNotTouch 1
        }
        if {$placed || $free} {
            lappend held [list $inst $placed $free]
        }
    }
    return $held
}

proc release_old_cells {held} {
    foreach entry $held {
        lassign $entry inst placed free
        if {$placed} {
            $inst setPlacementStatus PLACED
        }
        if {$free} {
            $inst setDoNotTouch 0
        }
    }
}

# A release cell that now drives new cells far from it is held in its size, so repair cannot mend the
# slew or load on its net. The new loads of such a net get a buffer beside the driver, which repair may
# size and move. The nets that this changes are returned.
set drive_buffers {}
proc buffer_held_drivers {} {
    set block [ord::get_db_block]
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set nets {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)/(\w+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name pin]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
        }
        if {$inst eq "NULL"} {
            error "limit report names $name/$pin, which the layout lacks"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    set changed {}
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![dict exists $::start_places [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![dict exists $::start_places [[$driver getInst] getName]] || ![llength $loads]} {
            continue
        }
        set index [llength $::drive_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
            [setting ECO_PREFIX]drive$index]
        set output [odb::dbNet_create $block [setting ECO_PREFIX]drive_net$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        lappend ::created $buffer
        lappend ::drive_buffers $buffer
        touch $net
        touch $output
        lappend changed $net $output
        puts "repair: [[$driver getInst] getName] drives [llength $loads] new loads through [$buffer getName]"
    }
    return $changed
}

# A change whose new logic holds the worst paths asks the repair for more effort, by the hook's settings,
# which the design keeps for the repair on extracted wires too.
if {[setting ECO_REPAIR_HOOK] ne ""} {
    source [setting ECO_REPAIR_HOOK]
    eco_repair_effort
}

set before [net_shapes]
global_route -start_incremental
set held [hold_old_cells]
repair_design
if {[llength [buffer_held_drivers]]} {
    repair_design
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
release_old_cells $held
set after [net_shapes]
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        touch [$block findNet $name]
    }
}
drop_wires
global_route -end_incremental -congestion_report_file $reports/$stage.congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
puts [format "repaired: setup %.1f ps, hold %.1f ps" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]

# Detailed routing of what lacks wires, then extraction, whose parasitics the later repair reads
proc route_and_extract {label} {
    global reports results stage
    detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter [setting ROUTE_DRC_ITERATIONS] -verbose 1
    extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
    write_spef $results/$stage.routed.spef
    read_port_references $results/$stage.routed.spef
    set slacks [list [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
    puts [format "$label: setup %.1f ps, hold %.1f ps" {*}$slacks]
    return $slacks
}

# On extracted wires, what is left is repaired with the same margins.
lassign [route_and_extract routed] routed_setup routed_hold

# The global routes' estimate can hide a held driver's slew, which the extracted wires then show. Its
# new loads get a buffer, which is legalized and routed with the two nets that it changes alone.
set first_buffer [llength $drive_buffers]
set nets [buffer_held_drivers]
if {[llength $nets]} {
    legalize [lrange $drive_buffers $first_buffer end]
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    lassign [route_and_extract "routed again"] routed_setup routed_hold
}
if {$routed_setup < 0 || $routed_hold < $hold_margin} {
    set held [hold_old_cells]
    repair_routed 0 $hold_margin
    release_old_cells $held
}
set rerouted 0
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
        incr rerouted
    }
}

# FILL AND CHECKS
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose
check_supplies
check_constraints_after_tree
lassign [route_faults $reports/$stage.drc.rpt] route_markers wiring_faults

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        incr moved
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [kind_of $inst] ne "physical"} {
        incr added
    }
}

# RESULTS
set final [setting FINAL_DIR]
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells [concat [setting FILL_CELLS] [setting TAP_CELL_NAME]] $final/final.v
write_checkpoint

extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $final/final.spef
read_port_references $final/final.spef
clock_report $reports/$stage.clock.rpt
timing_report $reports/$stage

set report [open $reports/$stage.rpt w]
report_line $report cells_added $added cells_removed [llength $removed] cells_moved $moved nets_rerouted $rerouted
report_line $report registers_rewired $rewired
report_line $report route_markers $route_markers wiring_faults $wiring_faults
report_line $report start_setup_ps [format %.1f $start_setup] start_hold_ps [format %.1f $start_hold]
report_line $report setup_ps [format %.1f [worst_slack -max -scene slow]] hold_ps [format %.1f [worst_slack -min -scene fast]]
close $report
set file [open $reports/$stage.removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# The frozen layout's exceptions for sign-off: the new flops, which are new sinks of the clock tree, and
# the removed cells.
proc toml_list {items} {
    return "\[\n[join [lmap item $items {format {    "%s",} $item}] \n]\n\]"
}
set file [open $results/$stage.frozen.toml w]
puts $file "# Written by flow/eco.tcl from the cells that the patch adds to the clock tree and removes."
puts $file "\[frozen\]"
puts $file "start = \"[setting ECO_FROZEN_START]\""
puts $file "keep = [toml_list [setting ECO_FROZEN_KEEP]]"
puts $file "except = [toml_list [concat [lsort [dict keys $registers]] [lsort $removed]]]"
puts $file "reason = \"[llength [dict keys $registers]] [setting ECO_NEW_FLOPS] are new sinks of the clock tree,\
    and [llength $removed] [setting ECO_REMOVED_CELLS] drive nothing after the patch and are removed\""
close $file
