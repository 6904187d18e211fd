source [file join [file dirname [info script]] ../../../constraints/func.sdc]

unset_output_delay -clock clk [get_ports dec0_valid]
