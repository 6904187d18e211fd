source [file join [file dirname [info script]] ../../../constraints/func.sdc]

set_false_path -to [get_pins u_no_such_unit/state_reg/D]
