# rxb_top clock-domain crossings, in the functional clocks

# adc_clk is asynchronous to clk and axil_clk. Every path between them ends on
# the first stage of a synchronizer or on the FIFO's read register, and gets a
# bound of one clk period in place of a clock group, so that placement can't
# stretch it. The bounds name the receiving flops, because synthesis merges
# each pointer's top Gray bit with its binary twin and renames the source.
set bound 8.5106
set resolved "the receiving synchronizer resolves any arrival time"

# FIFO write pointer, Gray-coded, adc_clk to clk
set write_pointer_sync [get_pins u_adc_fifo/u_write_pointer_sync/*/stage1*/D]
set_max_delay $bound -ignore_clock_latency -from [get_clocks adc_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks adc_clk] -to $write_pointer_sync -comment $resolved

# FIFO read pointer, Gray-coded, clk to adc_clk
set read_pointer_sync [get_pins u_adc_fifo/u_read_pointer_sync/*/stage1*/D]
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk] -to $read_pointer_sync -comment $resolved

# FIFO words, read only after the write pointer that covers them has crossed
set read_register [get_pins u_adc_fifo/read_data*/D]
set_max_delay $bound -ignore_clock_latency -from [get_clocks adc_clk] -to $read_register
set_false_path -hold -from [get_clocks adc_clk] -to $read_register -comment "a word is read two clk cycles after its pointer crossed"

# FIFO write side's clear state into the FIFO's read side
set adc_reset_seen [get_pins u_adc_fifo/u_write_clear_sync/stage1*/D]
set_max_delay $bound -ignore_clock_latency -from [get_clocks adc_clk] -to $adc_reset_seen
set_false_path -hold -from [get_clocks adc_clk] -to $adc_reset_seen -comment $resolved

# FIFO read side's clear state into the ADC side
set read_cleared_seen [get_pins u_adc_capture/u_read_cleared_sync/stage1*/D]
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to $read_cleared_seen
set_false_path -hold -from [get_clocks clk] -to $read_cleared_seen -comment $resolved

# ADC overflow count, Gray-coded, adc_clk to axil_clk
set overflow_sync [get_pins u_axil_regs/u_slave/u_overflow_crossing/stage1*/D]
set_max_delay $bound -ignore_clock_latency -from [get_clocks adc_clk] -to $overflow_sync
set_false_path -hold -from [get_clocks adc_clk] -to $overflow_sync -comment $resolved

# ADC reset state into axil_clk, which clears the overflow count's crossing
set adc_run_sync [get_pins u_axil_regs/u_slave/u_adc_run_sync/stage1*/D]
set_max_delay $bound -ignore_clock_latency -from [get_clocks adc_clk] -to $adc_run_sync
set_false_path -hold -from [get_clocks adc_clk] -to $adc_run_sync -comment $resolved

# Scan hops between adc_clk and the core clocks
# The top's chains run through flops of all three clocks, which the hub muxes
# replace by scan_clk_top in shift. With scan_en low no scan data pin is
# selected, so these hops carry nothing in the functional clocks; they keep the
# crossing bound so that placement can't stretch them. The synthesized netlist
# has no scan flops yet, hence the test.
if {[llength [get_pins -quiet -hierarchical */SCD]]} {
  set adc_scan_data [get_pins -of_objects [all_registers -clock [get_clocks adc_clk]] -filter "name == SCD"]
  set core_scan_data [get_pins -of_objects [all_registers -clock [get_clocks {clk axil_clk}]] -filter "name == SCD"]
  set hop "scan_en is low in this mode, so the scan data pin is never selected"
  set_max_delay $bound -ignore_clock_latency -from [get_clocks {clk axil_clk}] -to $adc_scan_data
  set_false_path -hold -from [get_clocks {clk axil_clk}] -to $adc_scan_data -comment $hop
  set_max_delay $bound -ignore_clock_latency -from [get_clocks adc_clk] -to $core_scan_data
  set_false_path -hold -from [get_clocks adc_clk] -to $core_scan_data -comment $hop
}
