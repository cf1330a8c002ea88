# rxb_demod, at-speed capture

# Core clock
create_clock -name clk -period 8.5106 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Capture runs the functional paths at speed with the reset bypass of test mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
