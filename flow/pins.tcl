source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pin_plan.tcl]
load_checkpoint

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# West pins are horizontal and south pins upright, each as deep as four tracks.
set depth 0.192
foreach pin [pin_plan] {
    lassign $pin port edge group layer x y
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    if {$edge eq "west"} {
        place_pin -pin_name $port -layer $layer -location [list [expr {$x + $depth / 2}] $y] -pin_size [list $depth $width]
    } else {
        place_pin -pin_name $port -layer $layer -location [list $x [expr {$y + $depth / 2}]] -pin_size [list $width $depth]
    }
}

# PIN CHECK
set die [$block getDieArea]
set report [open $reports/$stage.rpt w]
foreach pin [pin_plan] {
    lassign $pin port edge group layer x y
    set bterm [$block findBTerm $port]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] != 1} {
        error "port $port has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    if {[[$box getTechLayer] getName] ne $layer} {
        error "port $port is on [[$box getTechLayer] getName], not $layer"
    }
    if {($edge eq "west" && [$box xMin] != [$die xMin]) || ($edge eq "south" && [$box yMin] != [$die yMin])} {
        error "port $port is not on the $edge edge"
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {($edge eq "west" && abs($centre_y - $y) > 1e-3) || ($edge eq "south" && abs($centre_x - $x) > 1e-3)} {
        error "port $port moved from its place to ($centre_x $centre_y)"
    }
    puts $report [format "%-16s %-6s %-24s %s %9.3f %9.3f" $port $edge $group $layer $centre_x $centre_y]
}
close $report

write_checkpoint
