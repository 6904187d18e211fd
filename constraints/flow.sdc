set clk_period 1000
set hclk_period 2500

# LAYOUT VARIANT OF FUNC
# scan_en and test_mode are left free, unlike in func and shift, so that the layout flow buffers scan_en
# and repairs hold on the shift paths. Sign-off times both modes with their own files.
source [file join [file dirname [info script]] snc_router.sdc]

# Test inputs change only in shift, whose clocks run at 10 ns, so their paths get ten clk periods for setup.
set_multicycle_path 10 -setup -start -from $test_inputs
# Hold stays at the launching edge.
set_multicycle_path 9 -hold -start -from $test_inputs
# The tester samples the scan outputs at the shift period.
set_multicycle_path 10 -setup -end -to $test_outputs
# Hold stays at the launching edge.
set_multicycle_path 9 -hold -end -to $test_outputs
