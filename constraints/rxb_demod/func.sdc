# rxb_demod, functional mode

# Core clock
create_clock -name clk -period 8.5106 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Scan, test mode and BIST are off in normal operation, so their muxes are held.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_en]
