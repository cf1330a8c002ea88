# rxb_top, functional mode

# Test controls
# Scan, test mode and BIST are off in normal operation: the clock hub passes
# the functional clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_en]
