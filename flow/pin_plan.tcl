# Places of all ports from the pin order table: a list of {port edge group layer x y} in um.
# The west edge is filled from north to south and the south edge from west to east, each bus from
# bit 0, with a gap between groups. Ports named together in one row alternate bit by bit. The groups
# that face a map are spread over the map's height, and the other groups share the rest of the edge.
proc pin_plan {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]

    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            dict set ports [$bterm getName] 1
        }
    }

    # ORDER
    set edges {west {} south {}}
    set placed {}
    set file [open [setting PIN_ORDER]]
    gets $file
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign [split $line \t] edge group names bits
        if {![dict exists $edges $edge]} {
            error "pin order: unknown edge '$edge' in '$line'"
        }
        set columns {}
        foreach name $names {
            if {$bits eq "-"} {
                set column [list $name]
            } elseif {$bits eq "*"} {
                set indexes {}
                dict for {port _} $ports {
                    if {[regexp "^$name\\\[(\\d+)\\\]\$" $port -> index]} {
                        lappend indexes $index
                    }
                }
                set column {}
                foreach index [lsort -integer $indexes] {
                    lappend column "$name\[$index\]"
                }
            } elseif {[regexp {^(\d+)-(\d+)$} $bits -> low high]} {
                set column {}
                for {set index $low} {$index <= $high} {incr index} {
                    lappend column "$name\[$index\]"
                }
            } else {
                error "pin order: cannot read bits '$bits' in '$line'"
            }
            lappend columns $column
        }
        set count [llength [lindex $columns 0]]
        for {set index 0} {$index < $count} {incr index} {
            foreach column $columns {
                set port [lindex $column $index]
                if {$port eq ""} {
                    error "pin order: ports of '$names' differ in width"
                }
                if {![dict exists $ports $port]} {
                    error "pin order: the design has no port $port"
                }
                if {[dict exists $placed $port]} {
                    error "pin order: $port is listed twice"
                }
                dict set placed $port 1
                dict lappend edges $edge [list $port $group]
            }
        }
    }
    close $file
    dict for {port _} $ports {
        if {![dict exists $placed $port]} {
            error "pin order: port $port has no place"
        }
    }

    # PLACES
    set die [$block getDieArea]
    set margin [setting PIN_CORNER_MARGIN]
    set gap [setting PIN_GROUP_GAP]
    set map_span [expr {[[[ord::get_db] findMaster [setting MAP_MACRO]] getHeight] / double($dbu)}]
    set plan {}
    dict for {edge pins} $edges {
        if {$edge eq "west"} {
            set layer [$tech findLayer [setting IO_PLACER_H]]
            set tracks [[$block findTrackGrid $layer] getGridY]
            set start [expr {[$die yMax] / double($dbu) - $margin}]
            set end [expr {[$die yMin] / double($dbu) + $margin}]
        } else {
            set layer [$tech findLayer [setting IO_PLACER_V]]
            set tracks [[$block findTrackGrid $layer] getGridX]
            set start [expr {[$die xMin] / double($dbu) + $margin}]
            set end [expr {[$die xMax] / double($dbu) - $margin}]
        }
        set sizes {}
        foreach pin $pins {
            dict incr sizes [lindex $pin 1]
        }
        set groups [dict size $sizes]
        set direction [expr {$end < $start ? -1 : 1}]
        set length [expr {abs($end - $start)}]
        set slots [expr {($groups - 1) * (1 + $gap)}]
        set steps {}
        dict for {group size} $sizes {
            if {[regexp [setting PIN_MAP_GROUPS] $group] && $size > 1} {
                dict set steps $group [expr {$direction * $map_span / ($size - 1)}]
                set length [expr {$length - $map_span}]
            } else {
                set slots [expr {$slots + $size - 1}]
            }
        }
        set step [expr {$direction * $length / $slots}]
        dict for {group size} $sizes {
            if {![dict exists $steps $group]} {
                dict set steps $group $step
            }
        }
        set origin [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $origin}]
        if {$length <= 0 || abs($step) * $dbu < $pitch} {
            error "pin order: $edge edge holds [llength $pins] pins, more than its tracks"
        }

        set position $start
        set last_group ""
        set used {}
        foreach pin $pins {
            lassign $pin port group
            if {$last_group ne "" && $group ne $last_group} {
                set position [expr {$position + (1 + $gap) * $step}]
            } elseif {$last_group ne ""} {
                set position [expr {$position + [dict get $steps $group]}]
            }
            set last_group $group
            set track [expr {$origin + round(($position * $dbu - $origin) / $pitch) * $pitch}]
            if {[dict exists $used $track]} {
                error "pin order: $port and [dict get $used $track] fall on one track"
            }
            dict set used $track $port
            if {$edge eq "west"} {
                set x [expr {[$die xMin] / double($dbu)}]
                set y [expr {$track / double($dbu)}]
            } else {
                set x [expr {$track / double($dbu)}]
                set y [expr {[$die yMin] / double($dbu)}]
            }
            lappend plan [list $port $edge $group [$layer getName] $x $y]
        }
    }
    return $plan
}
