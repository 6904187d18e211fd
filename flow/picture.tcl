read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells and macros only: the supply straps would cover them, and fill and taps would hide where the
# logic lies.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options [list Layers/$layer false]
}
lappend options {Misc/Instances/Names false} {Misc/Instances/Pins false}
lappend options [list "Instances/Physical/Fill cell" false] [list Instances/Physical/Welltap false]
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -width 800 {*}$arguments $::env(FLOW_PICTURE)
