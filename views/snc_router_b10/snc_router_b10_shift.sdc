# Constraints of the shift mode on the routed block, written by make views (flow/views.tcl)
current_design snc_router_b10
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name hclk -period 10000.0000 [get_ports {hclk}]
set_clock_uncertainty -setup 75.0000 hclk
set_clock_uncertainty -hold 8.0000 hclk
set_propagated_clock [get_clocks {hclk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[10]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[11]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[12]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[13]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[14]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[15]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[16]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[17]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[18]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[19]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[20]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[21]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[22]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[23]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[24]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[25]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[26]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[27]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[28]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[29]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[30]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[31]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[4]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[5]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[6]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[7]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[8]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[9]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {crd_valid[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_ready}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_ready}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_ready}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[0]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[10]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[11]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[1]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[2]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[3]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[4]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[5]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[6]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[7]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[8]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[9]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {haddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hburst[0]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hburst[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hburst[1]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hburst[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hburst[2]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hburst[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hprot[0]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hprot[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hprot[1]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hprot[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hprot[2]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hprot[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hprot[3]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hprot[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hready}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hready}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hresetn}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hresetn}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hsel}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hsel}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hsize[0]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hsize[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hsize[1]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hsize[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hsize[2]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hsize[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {htrans[0]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {htrans[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {htrans[1]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {htrans[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[0]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[10]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[11]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[12]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[13]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[14]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[15]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[16]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[17]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[18]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[19]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[1]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[20]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[21]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[22]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[23]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[24]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[25]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[26]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[27]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[28]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[29]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[2]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[30]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[31]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[3]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[4]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[5]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[6]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[7]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[8]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[9]}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwrite}]
set_input_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hwrite}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_ready}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[10]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[11]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[12]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[13]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[14]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[15]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[16]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[17]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[18]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[19]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[20]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[21]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[22]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[23]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[24]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[25]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[26]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[27]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[28]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[29]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[30]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[31]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[32]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[33]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[34]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[35]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[36]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[37]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[38]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[39]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[40]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[41]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[42]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[43]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[44]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[45]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[46]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[47]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[48]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[49]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[4]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[50]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[51]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[5]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[6]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[7]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[8]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[9]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_addr[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_core[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_core[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_core[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_core[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_core[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_core[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_core[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_core[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_core[4]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_core[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_opcode[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_opcode[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_opcode[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_opcode[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_opcode[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_opcode[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_opcode[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_opcode[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_valid}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[10]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[11]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[12]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[13]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[14]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[15]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[16]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[17]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[18]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[19]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[20]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[21]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[22]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[23]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[24]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[25]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[26]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[27]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[28]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[29]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[30]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[31]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[32]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[33]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[34]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[35]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[36]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[37]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[38]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[39]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[40]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[41]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[42]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[43]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[44]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[45]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[46]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[47]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[48]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[49]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[4]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[50]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[51]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[5]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[6]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[7]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[8]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[9]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_addr[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_core[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_core[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_core[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_core[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_core[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_core[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_core[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_core[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_core[4]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_core[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_opcode[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_opcode[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_opcode[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_opcode[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_opcode[2]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_opcode[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_opcode[3]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_opcode[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_valid}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[20]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[21]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[22]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[23]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[24]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[25]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_input_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {test_mode}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[10]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[11]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[12]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[13]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[14]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[15]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[16]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[17]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[18]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[19]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[20]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[21]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[22]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[23]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[24]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[25]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[26]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[27]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[28]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[29]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[30]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[31]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[32]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[33]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[34]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[35]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[36]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[37]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[38]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[39]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[40]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[41]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[42]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[43]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[44]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[45]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[46]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[47]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[48]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[49]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[50]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[51]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[5]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[6]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[7]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[8]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[9]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_addr[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_chgrp[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_chgrp[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_chgrp[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_chgrp[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_chgrp[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_chgrp[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_core[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_core[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_core[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_core[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_core[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_core[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_core[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_core[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_core[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_core[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_opcode[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_opcode[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_opcode[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_opcode[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_opcode[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_opcode[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_opcode[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_opcode[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_slice[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_slice[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_slice[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_slice[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_slice[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_slice[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_slice[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_slice[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_slice[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_slice[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_snoop[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_snoop[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_snoop[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_snoop[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_snoop[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_snoop[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_snoop[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_snoop[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_valid}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec0_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[10]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[11]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[12]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[13]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[14]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[15]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[16]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[17]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[18]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[19]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[20]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[21]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[22]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[23]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[24]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[25]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[26]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[27]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[28]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[29]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[30]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[31]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[32]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[33]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[34]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[35]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[36]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[37]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[38]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[39]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[40]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[41]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[42]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[43]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[44]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[45]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[46]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[47]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[48]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[49]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[50]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[51]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[5]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[6]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[7]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[8]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[9]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_addr[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_chgrp[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_chgrp[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_chgrp[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_chgrp[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_chgrp[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_chgrp[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_core[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_core[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_core[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_core[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_core[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_core[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_core[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_core[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_core[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_core[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_opcode[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_opcode[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_opcode[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_opcode[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_opcode[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_opcode[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_opcode[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_opcode[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_slice[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_slice[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_slice[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_slice[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_slice[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_slice[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_slice[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_slice[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_slice[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_slice[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_snoop[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_snoop[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_snoop[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_snoop[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_snoop[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_snoop[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_snoop[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_snoop[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_valid}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {dec1_valid}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[0]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[10]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[11]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[12]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[13]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[14]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[15]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[16]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[17]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[18]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[19]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[1]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[20]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[21]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[22]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[23]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[24]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[25]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[26]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[27]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[28]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[29]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[2]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[30]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[31]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[3]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[4]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[5]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[6]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[7]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[8]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[9]}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hrdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hreadyout}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hreadyout}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hresp}]
set_output_delay 1250.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_bridge.held_wdata[28]$_DFFE_PP_/CLK}] [get_ports {hresp}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[10]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[11]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[12]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[13]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[14]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[15]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[16]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[17]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[18]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[19]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[20]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[21]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[22]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[23]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[24]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[25]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[26]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[27]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[28]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[29]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[30]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[31]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[32]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[33]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[34]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[35]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[36]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[37]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[38]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[39]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[40]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[41]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[42]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[43]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[44]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[45]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[46]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[47]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[48]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[49]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[4]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[50]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[51]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[5]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[6]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[7]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[8]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[9]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_addr[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_cause[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_cause[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_cause[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_cause[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_owners[0]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_owners[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_owners[1]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_owners[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_owners[2]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_owners[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_owners[3]}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_owners[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_valid}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {rcl_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_ready}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req0_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_ready}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {req1_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[20]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[21]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[22]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[23]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[24]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[25]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 1250.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_bank[3].u_bank.s2_tag[11]$_DFFE_PP_/CLK}] [get_ports {scan_out[9]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ahb.hrdata[0]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[10]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[11]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[12]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[13]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[14]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[15]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[16]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[17]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[18]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[19]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[1]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[20]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[21]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[22]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[23]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[24]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[25]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[26]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[27]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[28]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[29]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[2]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[30]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[31]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[3]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[4]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[5]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[6]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[7]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[8]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[9]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hreadyout$_SDFF_PP1_}]\
           [get_cells {u_ahb.hresp$_SDFF_PP0_}]\
           [get_cells {u_ahb.phase_addr[0]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[1]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[2]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[3]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[4]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[5]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[6]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[7]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[8]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[9]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_write$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.state[0]$_SDFF_PP0_}]\
           [get_cells {u_ahb.state[1]$_SDFF_PP0_}]\
           [get_cells {u_bridge.hclk_reset_q$_DFF_P_}]\
           [get_cells {u_bridge.held_addr[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_write$_DFFE_PP_}]\
           [get_cells {u_bridge.issued$_SDFFE_PP0P_}]\
           [get_cells {u_bridge.request_toggle$_DFFE_PP_}]\
           [get_cells {u_bridge.u_sync_hclk.stage1[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage1[1]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage2[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage2[1]$_DFF_P_}]]\
    -to [list [get_cells {u_bridge.acknowledge_toggle$_DFFE_PP_}]\
           [get_cells {u_bridge.busy$_SDFFE_PP0P_}]\
           [get_cells {u_bridge.cfg_addr[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_request$_SDFF_PP0_}]\
           [get_cells {u_bridge.cfg_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_write$_DFFE_PP_}]\
           [get_cells {u_bridge.held_error$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.u_sync_clk.stage1[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage1[1]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage2[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage2[1]$_DFF_P_}]\
           [get_cells {u_reset_sync.u_stage1}]\
           [get_cells {u_reset_sync.u_stage2}]] 1000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_bridge.acknowledge_toggle$_DFFE_PP_}]\
           [get_cells {u_bridge.busy$_SDFFE_PP0P_}]\
           [get_cells {u_bridge.cfg_addr[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_request$_SDFF_PP0_}]\
           [get_cells {u_bridge.cfg_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_write$_DFFE_PP_}]\
           [get_cells {u_bridge.held_error$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.u_sync_clk.stage1[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage1[1]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage2[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage2[1]$_DFF_P_}]\
           [get_cells {u_reset_sync.u_stage1}]\
           [get_cells {u_reset_sync.u_stage2}]]\
    -to [list [get_cells {u_ahb.hrdata[0]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[10]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[11]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[12]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[13]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[14]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[15]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[16]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[17]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[18]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[19]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[1]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[20]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[21]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[22]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[23]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[24]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[25]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[26]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[27]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[28]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[29]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[2]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[30]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[31]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[3]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[4]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[5]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[6]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[7]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[8]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[9]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hreadyout$_SDFF_PP1_}]\
           [get_cells {u_ahb.hresp$_SDFF_PP0_}]\
           [get_cells {u_ahb.phase_addr[0]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[1]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[2]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[3]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[4]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[5]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[6]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[7]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[8]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[9]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_write$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.state[0]$_SDFF_PP0_}]\
           [get_cells {u_ahb.state[1]$_SDFF_PP0_}]\
           [get_cells {u_bridge.hclk_reset_q$_DFF_P_}]\
           [get_cells {u_bridge.held_addr[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_write$_DFFE_PP_}]\
           [get_cells {u_bridge.issued$_SDFFE_PP0P_}]\
           [get_cells {u_bridge.request_toggle$_DFFE_PP_}]\
           [get_cells {u_bridge.u_sync_hclk.stage1[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage1[1]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage2[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage2[1]$_DFF_P_}]] 1000.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 1000.0000
set_false_path -hold\
    -from [list [get_cells {u_ahb.hrdata[0]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[10]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[11]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[12]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[13]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[14]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[15]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[16]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[17]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[18]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[19]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[1]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[20]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[21]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[22]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[23]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[24]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[25]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[26]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[27]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[28]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[29]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[2]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[30]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[31]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[3]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[4]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[5]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[6]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[7]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[8]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[9]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hreadyout$_SDFF_PP1_}]\
           [get_cells {u_ahb.hresp$_SDFF_PP0_}]\
           [get_cells {u_ahb.phase_addr[0]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[1]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[2]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[3]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[4]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[5]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[6]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[7]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[8]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[9]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_write$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.state[0]$_SDFF_PP0_}]\
           [get_cells {u_ahb.state[1]$_SDFF_PP0_}]\
           [get_cells {u_bridge.hclk_reset_q$_DFF_P_}]\
           [get_cells {u_bridge.held_addr[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_write$_DFFE_PP_}]\
           [get_cells {u_bridge.issued$_SDFFE_PP0P_}]\
           [get_cells {u_bridge.request_toggle$_DFFE_PP_}]\
           [get_cells {u_bridge.u_sync_hclk.stage1[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage1[1]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage2[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage2[1]$_DFF_P_}]]\
    -to [list [get_cells {u_bridge.acknowledge_toggle$_DFFE_PP_}]\
           [get_cells {u_bridge.busy$_SDFFE_PP0P_}]\
           [get_cells {u_bridge.cfg_addr[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_request$_SDFF_PP0_}]\
           [get_cells {u_bridge.cfg_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_write$_DFFE_PP_}]\
           [get_cells {u_bridge.held_error$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.u_sync_clk.stage1[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage1[1]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage2[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage2[1]$_DFF_P_}]\
           [get_cells {u_reset_sync.u_stage1}]\
           [get_cells {u_reset_sync.u_stage2}]]
set_false_path -hold\
    -from [list [get_cells {u_bridge.acknowledge_toggle$_DFFE_PP_}]\
           [get_cells {u_bridge.busy$_SDFFE_PP0P_}]\
           [get_cells {u_bridge.cfg_addr[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_addr[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_request$_SDFF_PP0_}]\
           [get_cells {u_bridge.cfg_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.cfg_write$_DFFE_PP_}]\
           [get_cells {u_bridge.held_error$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_rdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.u_sync_clk.stage1[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage1[1]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage2[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_clk.stage2[1]$_DFF_P_}]\
           [get_cells {u_reset_sync.u_stage1}]\
           [get_cells {u_reset_sync.u_stage2}]]\
    -to [list [get_cells {u_ahb.hrdata[0]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[10]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[11]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[12]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[13]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[14]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[15]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[16]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[17]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[18]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[19]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[1]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[20]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[21]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[22]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[23]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[24]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[25]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[26]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[27]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[28]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[29]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[2]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[30]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[31]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[3]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[4]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[5]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[6]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[7]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[8]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hrdata[9]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.hreadyout$_SDFF_PP1_}]\
           [get_cells {u_ahb.hresp$_SDFF_PP0_}]\
           [get_cells {u_ahb.phase_addr[0]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[1]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[2]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[3]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[4]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[5]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[6]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[7]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[8]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_addr[9]$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.phase_write$_SDFFE_PP0P_}]\
           [get_cells {u_ahb.state[0]$_SDFF_PP0_}]\
           [get_cells {u_ahb.state[1]$_SDFF_PP0_}]\
           [get_cells {u_bridge.hclk_reset_q$_DFF_P_}]\
           [get_cells {u_bridge.held_addr[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_addr[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_bridge.held_write$_DFFE_PP_}]\
           [get_cells {u_bridge.issued$_SDFFE_PP0P_}]\
           [get_cells {u_bridge.request_toggle$_DFFE_PP_}]\
           [get_cells {u_bridge.u_sync_hclk.stage1[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage1[1]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage2[0]$_DFF_P_}]\
           [get_cells {u_bridge.u_sync_hclk.stage2[1]$_DFF_P_}]]
set_false_path -hold\
    -from [get_ports {rst_n}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.0000 [get_ports {dec0_valid}]
set_load -pin_load 4.0000 [get_ports {dec1_valid}]
set_load -pin_load 10.0000 [get_ports {hreadyout}]
set_load -pin_load 10.0000 [get_ports {hresp}]
set_load -pin_load 4.0000 [get_ports {rcl_valid}]
set_load -pin_load 4.0000 [get_ports {req0_ready}]
set_load -pin_load 4.0000 [get_ports {req1_ready}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[51]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[50]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[49]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[48]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[47]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[46]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[45]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[44]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[43]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[42]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[41]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[40]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[39]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[38]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[37]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[36]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[35]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[34]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[33]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[32]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[31]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[30]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[29]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[28]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[27]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[26]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[25]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[24]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[23]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[22]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[21]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[20]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[19]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[18]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[17]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[16]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[15]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[14]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[13]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[12]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[11]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[10]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[9]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[8]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[7]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[6]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[5]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[4]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[3]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[2]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[1]}]
set_load -pin_load 4.0000 [get_ports {dec0_addr[0]}]
set_load -pin_load 4.0000 [get_ports {dec0_chgrp[2]}]
set_load -pin_load 4.0000 [get_ports {dec0_chgrp[1]}]
set_load -pin_load 4.0000 [get_ports {dec0_chgrp[0]}]
set_load -pin_load 4.0000 [get_ports {dec0_core[4]}]
set_load -pin_load 4.0000 [get_ports {dec0_core[3]}]
set_load -pin_load 4.0000 [get_ports {dec0_core[2]}]
set_load -pin_load 4.0000 [get_ports {dec0_core[1]}]
set_load -pin_load 4.0000 [get_ports {dec0_core[0]}]
set_load -pin_load 4.0000 [get_ports {dec0_opcode[3]}]
set_load -pin_load 4.0000 [get_ports {dec0_opcode[2]}]
set_load -pin_load 4.0000 [get_ports {dec0_opcode[1]}]
set_load -pin_load 4.0000 [get_ports {dec0_opcode[0]}]
set_load -pin_load 4.0000 [get_ports {dec0_slice[4]}]
set_load -pin_load 4.0000 [get_ports {dec0_slice[3]}]
set_load -pin_load 4.0000 [get_ports {dec0_slice[2]}]
set_load -pin_load 4.0000 [get_ports {dec0_slice[1]}]
set_load -pin_load 4.0000 [get_ports {dec0_slice[0]}]
set_load -pin_load 4.0000 [get_ports {dec0_snoop[3]}]
set_load -pin_load 4.0000 [get_ports {dec0_snoop[2]}]
set_load -pin_load 4.0000 [get_ports {dec0_snoop[1]}]
set_load -pin_load 4.0000 [get_ports {dec0_snoop[0]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[51]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[50]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[49]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[48]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[47]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[46]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[45]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[44]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[43]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[42]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[41]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[40]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[39]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[38]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[37]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[36]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[35]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[34]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[33]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[32]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[31]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[30]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[29]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[28]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[27]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[26]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[25]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[24]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[23]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[22]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[21]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[20]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[19]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[18]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[17]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[16]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[15]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[14]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[13]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[12]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[11]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[10]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[9]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[8]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[7]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[6]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[5]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[4]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[3]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[2]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[1]}]
set_load -pin_load 4.0000 [get_ports {dec1_addr[0]}]
set_load -pin_load 4.0000 [get_ports {dec1_chgrp[2]}]
set_load -pin_load 4.0000 [get_ports {dec1_chgrp[1]}]
set_load -pin_load 4.0000 [get_ports {dec1_chgrp[0]}]
set_load -pin_load 4.0000 [get_ports {dec1_core[4]}]
set_load -pin_load 4.0000 [get_ports {dec1_core[3]}]
set_load -pin_load 4.0000 [get_ports {dec1_core[2]}]
set_load -pin_load 4.0000 [get_ports {dec1_core[1]}]
set_load -pin_load 4.0000 [get_ports {dec1_core[0]}]
set_load -pin_load 4.0000 [get_ports {dec1_opcode[3]}]
set_load -pin_load 4.0000 [get_ports {dec1_opcode[2]}]
set_load -pin_load 4.0000 [get_ports {dec1_opcode[1]}]
set_load -pin_load 4.0000 [get_ports {dec1_opcode[0]}]
set_load -pin_load 4.0000 [get_ports {dec1_slice[4]}]
set_load -pin_load 4.0000 [get_ports {dec1_slice[3]}]
set_load -pin_load 4.0000 [get_ports {dec1_slice[2]}]
set_load -pin_load 4.0000 [get_ports {dec1_slice[1]}]
set_load -pin_load 4.0000 [get_ports {dec1_slice[0]}]
set_load -pin_load 4.0000 [get_ports {dec1_snoop[3]}]
set_load -pin_load 4.0000 [get_ports {dec1_snoop[2]}]
set_load -pin_load 4.0000 [get_ports {dec1_snoop[1]}]
set_load -pin_load 4.0000 [get_ports {dec1_snoop[0]}]
set_load -pin_load 10.0000 [get_ports {hrdata[31]}]
set_load -pin_load 10.0000 [get_ports {hrdata[30]}]
set_load -pin_load 10.0000 [get_ports {hrdata[29]}]
set_load -pin_load 10.0000 [get_ports {hrdata[28]}]
set_load -pin_load 10.0000 [get_ports {hrdata[27]}]
set_load -pin_load 10.0000 [get_ports {hrdata[26]}]
set_load -pin_load 10.0000 [get_ports {hrdata[25]}]
set_load -pin_load 10.0000 [get_ports {hrdata[24]}]
set_load -pin_load 10.0000 [get_ports {hrdata[23]}]
set_load -pin_load 10.0000 [get_ports {hrdata[22]}]
set_load -pin_load 10.0000 [get_ports {hrdata[21]}]
set_load -pin_load 10.0000 [get_ports {hrdata[20]}]
set_load -pin_load 10.0000 [get_ports {hrdata[19]}]
set_load -pin_load 10.0000 [get_ports {hrdata[18]}]
set_load -pin_load 10.0000 [get_ports {hrdata[17]}]
set_load -pin_load 10.0000 [get_ports {hrdata[16]}]
set_load -pin_load 10.0000 [get_ports {hrdata[15]}]
set_load -pin_load 10.0000 [get_ports {hrdata[14]}]
set_load -pin_load 10.0000 [get_ports {hrdata[13]}]
set_load -pin_load 10.0000 [get_ports {hrdata[12]}]
set_load -pin_load 10.0000 [get_ports {hrdata[11]}]
set_load -pin_load 10.0000 [get_ports {hrdata[10]}]
set_load -pin_load 10.0000 [get_ports {hrdata[9]}]
set_load -pin_load 10.0000 [get_ports {hrdata[8]}]
set_load -pin_load 10.0000 [get_ports {hrdata[7]}]
set_load -pin_load 10.0000 [get_ports {hrdata[6]}]
set_load -pin_load 10.0000 [get_ports {hrdata[5]}]
set_load -pin_load 10.0000 [get_ports {hrdata[4]}]
set_load -pin_load 10.0000 [get_ports {hrdata[3]}]
set_load -pin_load 10.0000 [get_ports {hrdata[2]}]
set_load -pin_load 10.0000 [get_ports {hrdata[1]}]
set_load -pin_load 10.0000 [get_ports {hrdata[0]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[51]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[50]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[49]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[48]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[47]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[46]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[45]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[44]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[43]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[42]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[41]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[40]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[39]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[38]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[37]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[36]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[35]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[34]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[33]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[32]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[31]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[30]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[29]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[28]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[27]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[26]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[25]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[24]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[23]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[22]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[21]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[20]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[19]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[18]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[17]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[16]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[15]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[14]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[13]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[12]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[11]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[10]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[9]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[8]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[7]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[6]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[5]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[4]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[3]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[2]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[1]}]
set_load -pin_load 4.0000 [get_ports {rcl_addr[0]}]
set_load -pin_load 4.0000 [get_ports {rcl_cause[1]}]
set_load -pin_load 4.0000 [get_ports {rcl_cause[0]}]
set_load -pin_load 4.0000 [get_ports {rcl_owners[3]}]
set_load -pin_load 4.0000 [get_ports {rcl_owners[2]}]
set_load -pin_load 4.0000 [get_ports {rcl_owners[1]}]
set_load -pin_load 4.0000 [get_ports {rcl_owners[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[25]}]
set_load -pin_load 10.0000 [get_ports {scan_out[24]}]
set_load -pin_load 10.0000 [get_ports {scan_out[23]}]
set_load -pin_load 10.0000 [get_ports {scan_out[22]}]
set_load -pin_load 10.0000 [get_ports {scan_out[21]}]
set_load -pin_load 10.0000 [get_ports {scan_out[20]}]
set_load -pin_load 10.0000 [get_ports {scan_out[19]}]
set_load -pin_load 10.0000 [get_ports {scan_out[18]}]
set_load -pin_load 10.0000 [get_ports {scan_out[17]}]
set_load -pin_load 10.0000 [get_ports {scan_out[16]}]
set_load -pin_load 10.0000 [get_ports {scan_out[15]}]
set_load -pin_load 10.0000 [get_ports {scan_out[14]}]
set_load -pin_load 10.0000 [get_ports {scan_out[13]}]
set_load -pin_load 10.0000 [get_ports {scan_out[12]}]
set_load -pin_load 10.0000 [get_ports {scan_out[11]}]
set_load -pin_load 10.0000 [get_ports {scan_out[10]}]
set_load -pin_load 10.0000 [get_ports {scan_out[9]}]
set_load -pin_load 10.0000 [get_ports {scan_out[8]}]
set_load -pin_load 10.0000 [get_ports {scan_out[7]}]
set_load -pin_load 10.0000 [get_ports {scan_out[6]}]
set_load -pin_load 10.0000 [get_ports {scan_out[5]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec0_ready}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dec1_ready}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hclk}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hready}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hresetn}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsel}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwrite}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rcl_ready}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_valid}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_valid}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {crd_valid[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hburst[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hburst[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hburst[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hprot[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hprot[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hprot[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hprot[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {htrans[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {htrans[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[51]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[50]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[49]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[48]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[47]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[46]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[45]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[44]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[43]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[42]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[41]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[40]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[39]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[38]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[37]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[36]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[35]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[34]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[33]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[32]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_addr[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_core[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_core[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_core[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_core[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_core[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_opcode[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_opcode[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_opcode[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req0_opcode[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[51]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[50]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[49]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[48]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[47]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[46]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[45]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[44]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[43]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[42]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[41]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[40]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[39]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[38]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[37]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[36]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[35]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[34]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[33]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[32]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_addr[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_core[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_core[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_core[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_core[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_core[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_opcode[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_opcode[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_opcode[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req1_opcode[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
###############################################################################
# Design Rules
###############################################################################
