# rxb_top drivers, loads and derates, every mode

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's default limit of 2.5 ns lets repair leave weak cells on long wires, which
# cost up to 2 ns on the channelizer's multipliers at the slow corner. Every net is held
# to 1 ns instead.
set_max_transition 1.0 [current_design]
