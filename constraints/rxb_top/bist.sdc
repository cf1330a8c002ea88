# rxb_top, memory BIST

# Test controls
# BIST runs March C- at speed on clk while scan is off; mbist_en stays high for the whole run.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports mbist_en]
