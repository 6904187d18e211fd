# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# PORT GROUPS
set mesh_names {req0_* req1_* dec0_* dec1_* crd_* rcl_*}
set mesh_inputs [get_ports -filter "direction == input" $mesh_names]
set mesh_outputs [get_ports -filter "direction == output" $mesh_names]

set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]

set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $mesh_outputs
set_load 10 $ahb_outputs
set_load 10 $test_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# mesh stop, abutted
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 400 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# The test controller sits with the clock controller and changes these between the clk pulses that it sends,
# so they count from clk, also where a chain holds hclk flops.
set_input_delay {*}$outside -max 1250 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 1250 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# AHB-Lite fabric, hresetn included
set bus_outside [at_mean_arrival hclk]
set_input_delay {*}$bus_outside -max 1250 $ahb_inputs
set_input_delay {*}$bus_outside -min 0 $ahb_inputs
set_output_delay {*}$bus_outside -max 1250 $ahb_outputs
set_output_delay {*}$bus_outside -min 0 $ahb_outputs

# CLOCK CROSSINGS
# On the clk side only the bridge and the reset synchronizer meet hclk, and only their registers are
# named. Synthesis leaves a register that an exception names without a clock gate.
set clk_registers {}
foreach register [all_registers -clock clk] {
    if {[regexp {^u_(bridge|reset_sync)[./]} [get_full_name $register]]} {
        lappend clk_registers $register
    }
}
set hclk_registers [all_registers -clock hclk]

# The bridge's toggles pass two-flop synchronizers and its words are held while the toggles travel,
# so each word must settle within one clk period of its toggle.
set_max_delay 1000 -ignore_clock_latency -from $clk_registers -to $hclk_registers
# Unrelated clocks have no hold relation on this crossing.
set_false_path -hold -from $clk_registers -to $hclk_registers
# The same bound holds from the hclk side of the bridge.
set_max_delay 1000 -ignore_clock_latency -from $hclk_registers -to $clk_registers
# Unrelated clocks have no hold relation on this crossing.
set_false_path -hold -from $hclk_registers -to $clk_registers

# RESET
# rst_n is asserted at any time and enters a reset synchronizer, so it gets the crossing bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
