# Steps of the view writing that take the router's own commands or options. flow/views.tcl calls these
# procs by name.

# The router times the inputs of a gate that one net drives as switching together, and sign-off times
# them one by one. The model is written the sign-off way, or some of its hold arcs (AHB-Lite write data)
# come out up to 18 ps worse than flat timing.
proc write_block_model {path library} {
    set_joint_inputs 0
    write_timing_model -library_name $library $path
}
