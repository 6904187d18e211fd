set clk_period 10000
set hclk_period 10000

# SCAN SHIFT MODE
# Scan flops take their SI inputs and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the clk domain's reset directly, past the synchronizer.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] snc_router.sdc]
