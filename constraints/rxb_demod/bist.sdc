# rxb_demod, memory BIST

# Core clock
create_clock -name clk -period 8.5106 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# BIST runs March C- at speed while scan is off; mbist_en stays high for the whole run.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports mbist_en]
