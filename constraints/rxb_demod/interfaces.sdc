# rxb_demod port budgets, read after the mode's clocks

# Drivers, loads and derates
# A timing view is written without a driver on the clock port, because the
# timing model would add that cell's delay to every arc.
set driven [all_inputs]
if {[info exists ::timing_model_view] && $::timing_model_view} {
  set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $driven
set_load 0.015 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's default limit of 2.5 ns lets repair leave weak cells on long wires, which
# cost up to 2 ns on the channelizer's multipliers at the slow corner. Every net is held
# to 1 ns instead.
set_max_transition 1.0 [current_design]

# Budget
# Every port is registered at the partition's edge, so both sides get 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * [get_property [get_clocks clk] period]}]

# Reset
set reset [get_ports rst_n]
set_input_delay {*}$outside -max $budget $reset
set_input_delay {*}$outside -min 0 $reset

# Samples
set samples [get_ports {smp_valid smp_restart smp_chan[*] smp_i[*] smp_q[*]}]
set_input_delay {*}$outside -max $budget $samples
set_input_delay {*}$outside -min 0 $samples

# Frame upload
set upload [get_ports {frm_valid frm_last frm_data[*]}]
set_output_delay {*}$outside -max $budget $upload
set_output_delay {*}$outside -min 0 $upload
set credit [get_ports frm_ready]
set_input_delay {*}$outside -max $budget $credit
set_input_delay {*}$outside -min 0 $credit

# Register bus
set request [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $budget $request
set_input_delay {*}$outside -min 0 $request
set response [get_ports {reg_rdata[*]}]
set_output_delay {*}$outside -max $budget $response
set_output_delay {*}$outside -min 0 $response

# Test and BIST
set test_inputs [get_ports {test_mode scan_en mbist_en}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set test_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -max $budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# Scan chain ends
# Each chain ends in a lockup latch that opens on the falling edge, so scan_out
# leaves half a period late. It gets 75% of the period inside, and scan_in, which
# only passes a port buffer on its way to the first flop, the remaining 25%.
set chain_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set chain_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.75 * [get_property [get_clocks clk] period]}] $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set chain_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $chain_budget $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
