# rxb_demod, scan shift

# Shift clock on the partition's own clock port
# The clock hub at the top feeds this group's scan clock into clk while scan_en is high.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Shift holds scan_en and test_mode high for the whole load, with clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
