source [file join [file dirname [info script]] setup.tcl]
load_checkpoint

set db [ord::get_db]
set block [ord::get_db_block]

# Each DFFHQN becomes the SDFH of the same drive and flavour. The twin has extra pins (SI, SE), so the
# instance is made anew under its own name and takes over the nets of D, CLK and QN. SI and SE stay
# open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin SDFHx${drive}_$flavour for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}

# FULL SCAN
# Only the reset synchronizer's set/reset flops may stay out of the chains.
set unscanned {}
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQNx1_} $master]} {
        incr kept
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend unscanned "[$inst getName] ($master)"
    }
}
if {[llength $unscanned]} {
    error "[llength $unscanned] registers have no scan twin, such as [lrange $unscanned 0 4]"
}
check_supplies

set report [open $reports/$stage.rpt w]
report_line $report scan_flops $swapped reset_synchronizer_flops $kept
close $report

write_checkpoint
