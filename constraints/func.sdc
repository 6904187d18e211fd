set clk_period 1000
set hclk_period 2500

# FUNCTIONAL MODE
# Scan flops take their D inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer drives the clk domain's reset, not the tester.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] snc_router.sdc]
