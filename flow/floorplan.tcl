source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pin_plan.tcl]

read_verilog [setting FLOW_NETLIST]
link_design [setting DESIGN_NAME]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# NETLIST AREA
# Flops count at the size of their scan twin, which replaces them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_$flavour]
        incr scan_flops
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
set margin [setting CORE_MARGIN]
set core_width [setting CORE_WIDTH]
set core_height [setting CORE_HEIGHT]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [setting PLATFORM_DIR]/openRoad/make_tracks.tcl
read_constraints
check_constraints

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Macro x sits on the site grid. Macro y sits on the M4 track pitch, which puts the SRAM pins on tracks.
proc snap_x {x {rounding floor}} {
    set sites [expr {($x - $::core_x0) / $::site_width}]
    switch $rounding {
        floor { set sites [expr {floor($sites + 1e-6)}] }
        ceil { set sites [expr {ceil($sites - 1e-6)}] }
        round { set sites [expr {round($sites)}] }
    }
    return [expr {$::core_x0 + $sites * $::site_width}]
}
proc snap_y {y} {
    return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# MACROS
set bank_master [$db findMaster [setting BANK_MACRO]]
set map_master [$db findMaster [setting MAP_MACRO]]
set banks {}
set maps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getMaster] eq $bank_master} {
        if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
            error "bank macro $name has no g_bank index"
        }
        dict set banks $index $inst
    } elseif {[$inst getMaster] eq $map_master} {
        if {![regexp {u_map(\d+)} $name -> index]} {
            error "map macro $name has no u_map index"
        }
        dict set maps $index $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name of [[$inst getMaster] getName] has no place in the floorplan"
    }
}

set bank_count [dict size $banks]
set north_table [string map {: " "} [setting BANK_NORTH_PAIRS]]
if {![dict exists $north_table $bank_count]} {
    error "no bank row plan for $bank_count banks, only for [dict keys $north_table]"
}
set north_pairs [dict get $north_table $bank_count]
set east_table [string map {: " "} [setting BANK_EAST_ROW_PAIRS]]
if {![dict exists $east_table $bank_count]} {
    error "no east row plan for $bank_count banks, only for [dict keys $east_table]"
}
set east_row_pairs [dict get $east_table $bank_count]
if {[dict size $maps] != 2 || ![dict exists $maps 0] || ![dict exists $maps 1]} {
    error "expected maps u_map0 and u_map1, found [dict keys $maps]"
}
for {set index 0} {$index < $bank_count} {incr index} {
    if {![dict exists $banks $index]} {
        error "banks are not numbered 0 to [expr {$bank_count - 1}]: [lsort -integer [dict keys $banks]]"
    }
}
set east_pairs [expr {$bank_count / 2 - $north_pairs}]

set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set map_width [um [$map_master getWidth]]
set map_height [um [$map_master getHeight]]
set channel [setting BANK_CHANNEL]

# Pairs stand side by side along the north edge, flush with the north-east corner, and in rows below it
# against the east edge. Each pair is MY then R0, so both banks face their shared channel. Places are
# worked out from the east edge westwards, so that snapping never closes a gap.
proc pair_places {right y} {
    set right_x [snap_x [expr {$right - $::bank_width}]]
    set left_x [snap_x [expr {$right_x - $::channel - $::bank_width}]]
    return [list $left_x $right_x $y]
}

set north_y [snap_y [expr {$core_y1 - $bank_height}]]
set gap [setting BANK_ROW_GAP]
set pair_gap [setting BANK_PAIR_GAP]
set pair_places {}
set right $core_x1
for {set pair 0} {$pair < $north_pairs} {incr pair} {
    set place [pair_places $right $north_y]
    set pair_places [linsert $pair_places 0 $place]
    set north_x [lindex $place 0]
    set right [expr {$north_x - $pair_gap}]
}
for {set pair 0} {$pair < $east_pairs} {incr pair} {
    set row [expr {$pair / $east_row_pairs + 1}]
    if {$pair % $east_row_pairs == 0} {
        set right $core_x1
    }
    set place [pair_places $right [snap_y [expr {$north_y - $row * ($bank_height + $gap)}]]]
    lappend pair_places $place
    set right [expr {[lindex $place 0] - $pair_gap}]
}

set macro_places {}
set pair 0
foreach place $pair_places {
    lassign $place left_x right_x y
    lappend macro_places [list [dict get $banks [expr {2 * $pair}]] $left_x $y MY]
    lappend macro_places [list [dict get $banks [expr {2 * $pair + 1}]] $right_x $y R0]
    incr pair
}

# Each map lies level with the pins of its request port, with the ingress logic between.
set map_x [snap_x [expr {$core_x0 + [setting MAP_OFFSET]}] ceil]
set port_levels {}
foreach pin [pin_plan] {
    lassign $pin port edge group layer x y
    if {[regexp {^req(\d+)_} $port -> index]} {
        dict lappend port_levels $index $y
    }
}
dict for {index map} $maps {
    set levels [dict get $port_levels $index]
    set centre [expr {([tcl::mathfunc::min {*}$levels] + [tcl::mathfunc::max {*}$levels]) / 2.0}]
    set y [expr {min(max($centre - $map_height / 2.0, $core_y0), $core_y1 - $map_height)}]
    lappend macro_places [list $map $map_x [snap_y $y] R0]
}

# ROOM CHECKS
set lowest [lindex $pair_places end 2]
set needed_height [expr {$core_y1 - $lowest + [setting BANK_APRON]}]
if {$lowest - [setting BANK_APRON] < $core_y0} {
    error [format "outline too short: %d banks need %.1f um on the east edge (north row, %d east pairs, apron), the core has %.1f um" \
        $bank_count $needed_height $east_pairs [expr {$core_y1 - $core_y0}]]
}
set needed_width [expr {$map_x + $map_width + $core_x1 - $north_x - $core_x0}]
if {$north_x < $map_x + $map_width} {
    error [format "outline too narrow: the maps and %d north pairs need %.1f um, the core has %.1f um" \
        $north_pairs $needed_width [expr {$core_x1 - $core_x0}]]
}

foreach place $macro_places {
    lassign $place inst x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# MACRO LEGALITY
lassign [setting MAP_OFFSET_RANGE] offset_low offset_high
set boxes {}
foreach place $macro_places {
    lassign $place inst x y orientation
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        error "macro $name at ($x0 $y0 $x1 $y1) leaves the core"
    }
    if {abs($x0 - $x) > 1e-6 || abs($y0 - $y) > 1e-6 || [$inst getOrient] ne $orientation} {
        error "macro $name stands at ($x0 $y0) [$inst getOrient], not at ($x $y) $orientation"
    }
    if {abs([snap_x $x0 round] - $x0) > 1e-6 || abs([snap_y $y0] - $y0) > 1e-6} {
        error "macro $name at ($x0 $y0) is off the site and track grid"
    }
    foreach {other other_box} $boxes {
        lassign $other_box ox0 oy0 ox1 oy1
        if {$x0 < $ox1 - 1e-6 && $ox0 < $x1 - 1e-6 && $y0 < $oy1 - 1e-6 && $oy0 < $y1 - 1e-6} {
            error "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list $x0 $y0 $x1 $y1]
}
foreach {index map} $maps {
    set offset [expr {[um [[$map getBBox] xMin]] - $core_x0}]
    if {$offset < $offset_low - 1e-6 || $offset > $offset_high + 1e-6} {
        error "map u_map$index stands $offset um from the west edge, outside $offset_low to $offset_high"
    }
}

# REPORT
set utilization_reached [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set report [open $reports/$stage.rpt w]
report_line $report die_um [format %.3f $die_width] [format %.3f $die_height]
report_line $report core_um [format %.3f [expr {$core_x1 - $core_x0}]] [format %.3f [expr {$core_y1 - $core_y0}]]
report_line $report cell_area_um2 [format %.1f $cell_area] scan_flops $scan_flops
report_line $report macro_area_um2 [format %.1f $macro_area]
report_line $report utilization_pct [format %.2f $utilization_reached]
report_line $report east_edge_um needed [format %.1f $needed_height] core [format %.1f [expr {$core_y1 - $core_y0}]]
report_line $report north_row_um needed [format %.1f $needed_width] core [format %.1f [expr {$core_x1 - $core_x0}]]
foreach place $macro_places {
    lassign $place inst x y orientation
    report_line $report macro [$inst getName] [format %.3f $x] [format %.3f $y] $orientation
}
close $report

write_checkpoint
