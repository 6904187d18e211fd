source [file join [file dirname [info script]] setup.tcl]
load_checkpoint

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BANK ROWS
# The banks span from the lowest east pair to the north edge, and from the first north pair to the east edge.
set bank_master [[ord::get_db] findMaster [setting BANK_MACRO]]
set bank_y0 $core_y1
set bank_x0 $core_x1
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $bank_master} {
        set bank_y0 [expr {min($bank_y0, [[$inst getBBox] yMin] / double($dbu))}]
        set bank_x0 [expr {min($bank_x0, [[$inst getBBox] xMin] / double($dbu))}]
    }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7} {
    lassign [setting PDN_$layer] width spacing pitch
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 2}]
}

# M8 is denser and wider over the bank rows than over the logic below them.
lassign [setting PDN_M8] width spacing pitch
set logic_straps [expr {int(($bank_y0 - $core_y0) / $pitch)}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 2}] -number_of_straps $logic_straps
set logic_top [expr {$core_y0 + $logic_straps * $pitch}]
lassign [setting PDN_M8_BANK] width spacing pitch
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$logic_top - $core_y0 + $pitch / 2}] -number_of_straps [expr {int(($core_y1 - $logic_top) / $pitch)}]

# BUMPS
# A checkerboard of VDD and VSS bumps at the bump pitch, centred on the die, each pad wholly over it.
set bump_pitch [setting BUMP_PITCH]
set pad [setting BUMP_PAD]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
    }
}

# M9 under each bump column holds two straps of each net, VDD VSS VDD VSS from the west, so that every
# pad covers two straps of its own net. Columns over the bank rows have wider straps. A pair of straps
# also runs midway between columns.
set spacing [setting PDN_M9_SPACING]
# A pitch wider than the die makes one strap of each call.
set single [expr {2 * $die_width}]
for {set column 0} {$column < $columns} {incr column} {
    set centre [expr {$first_x + $column * $bump_pitch}]
    set width [setting [expr {$centre > $bank_x0 ? "PDN_M9_BANK_WIDTH" : "PDN_M9_WIDTH"}]]
    set inner [expr {($width + $spacing) / 2}]
    set outer [expr {3 * $inner}]
    foreach net {VDD VSS VDD VSS} offset [list -$outer -$inner $inner $outer] {
        add_pdn_stripe -grid core -layer M9 -nets $net -width $width -pitch $single \
            -offset [expr {$centre + $offset - $core_x0}]
    }
    if {$column < $columns - 1} {
        set middle [expr {$centre + $bump_pitch / 2.0}]
        set width [setting PDN_M9_WIDTH]
        set inner [expr {($width + $spacing) / 2}]
        foreach net {VDD VSS} offset [list -$inner $inner] {
            add_pdn_stripe -grid core -layer M9 -nets $net -width $width -pitch $single \
                -offset [expr {$middle + $offset - $core_x0}]
        }
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [setting PDN_CUT_PITCH_M6_M7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [setting PDN_CUT_PITCH_M8_M9]

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the macro. M5 straps land on them, and the banks get extra M7.
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
define_pdn_grid -name banks -macro -cells [setting BANK_MACRO] -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
lassign [setting PDN_M7_BANK] width spacing pitch
add_pdn_stripe -grid banks -layer M7 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch [setting PDN_CUT_PITCH_M6_M7]
add_pdn_connect -grid banks -layers {M7 M8}

define_pdn_grid -name maps -macro -cells [setting MAP_MACRO] -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid maps -layers {M4 M5}

pdngen

# GRID CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
check_supplies

# BUMP FEED POINTS
# Each bump feeds every M9 strap of its net that its pad covers, at a few points along the strap.
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend straps $net [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                    [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
            }
        }
    }
}
set points {VDD {} VSS {}}
foreach bump $bumps {
    lassign $bump net x y
    set covered 0
    foreach strap [dict get $straps $net] {
        lassign $strap strap_x strap_y0 strap_y1
        if {abs($strap_x - $x) > $pad / 2} {
            continue
        }
        incr covered
        foreach offset [setting BUMP_POINTS] {
            set point_y [expr {$y + $offset}]
            if {$point_y >= $strap_y0 && $point_y <= $strap_y1} {
                dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
        }
    }
    if {$covered < 2} {
        error "bump $net at ($x $y) covers $covered M9 straps of its net"
    }
}
set sources $results/$stage.bumps.toml
set file [open $sources w]
puts $file "# Written by flow/grid.tcl from the bump array of the power grid."
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \[\n    [join [dict get $points $net] ",\n    "],\n\]"
}
close $file

# Sign-off reads the feed points from a committed copy, which must match the grid just built.
set committed [setting POWER_SOURCES]
set file [open $sources]
set written [read $file]
close $file
set kept ""
if {[file exists $committed]} {
    set file [open $committed]
    set kept [read $file]
    close $file
}
if {$kept ne $written} {
    error "$committed differs from the feed points of this grid in $sources; copy that file over it if the grid change is meant"
}

set report [open $reports/$stage.rpt w]
report_line $report bumps [llength $bumps] columns $columns rows $rows pitch_um $bump_pitch
foreach net {VDD VSS} {
    report_line $report feed_points $net [llength [dict get $points $net]]
}
close $report

write_checkpoint
