set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF); the SRAM views come last.
read_liberty {*}$::env(SYNTH_LIBERTY)
read_liberty {*}$::env(SYNTH_MACRO_LIBERTY)

# CELL CHOICE
# Every flop must map to DFFHQN, whose scan twin is SDFH, so flops without a twin (DFFHQx4, DFFLQx4),
# latches and the reset flop are barred. The reset synchronizer instantiates its flops and keeps them.
# Inferred clock gates take the cell of the unit gates and no other.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_L
if {$::env(SYNTH_DONT_USE_MORE) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE_MORE)
}

# The leakiest flavour counts as this much larger, which holds SLVT near a quarter of the cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that the sign-off RTL check and
# the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Registers that share a load enable get a gate of their own. The gate's clock pin loads the tree about
# as much as four flops do, so smaller sets keep their multiplexers. Up to 32 bits share one gate and
# layout builds the tree behind it, which gives a third as many gates as the gate's own drive would,
# with no loss of slack.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -max_bits 32

# SOURCES
set options {}
foreach folder $::env(SYNTH_INCLUDES) { lappend options -include $folder }
foreach define $::env(SYNTH_DEFINES) { lappend options -define $define }
foreach parameter $::env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
read_rtl -top $top {*}$options {*}$::env(SYNTH_SOURCES)

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Unit clock gates stay as instantiated, also one whose enable synthesis finds constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
# High effort also builds at medium and keeps the better, here 7% fewer cells for about a minute more.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# The equivalence check needs the hints on gated registers beside the stages.
write_hints $out/hints

# REPORTS
report_results > $out/results.txt
report_worst_slack -max > $out/slack.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_check_types -violators > $out/electrical.txt

# cells by kind and threshold flavour
set total 0
set kinds {flops 0 clock_gates 0 buffers 0 inverters 0 macros 0}
set flavours {LVT 0 RVT 0 SLVT 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    switch -glob -- $master {
        DFF* - SDF* { dict incr kinds flops }
        ICG* { dict incr kinds clock_gates }
        BUF* - HB* { dict incr kinds buffers }
        INV* - CKINV* { dict incr kinds inverters }
        fakeram* { dict incr kinds macros }
    }
    switch -glob -- $master {
        *_ASAP7_75t_L { dict incr flavours LVT }
        *_ASAP7_75t_R { dict incr flavours RVT }
        *_ASAP7_75t_SL { dict incr flavours SLVT }
    }
}
set summary [open $out/cell_summary.txt w]
puts $summary [format "%-12s %7d" cells $total]
dict for {kind count} $kinds {
    puts $summary [format "%-12s %7d" $kind $count]
}
set standard [expr {$total - [dict get $kinds macros]}]
dict for {flavour count} $flavours {
    puts $summary [format "%-12s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $standard)}]]
}
puts $summary [format "%-12s %7.1f ps" worst_slack [worst_slack -max]]
close $summary

write_netlist $out/synth.v
