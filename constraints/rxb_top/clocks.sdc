# rxb_top functional clocks, shared by func, capture and bist

# Core clock
create_clock -name clk -period 8.5106 [get_ports clk]

# ADC clock
# No clock groups: the crossings to clk are bounded one by one in crossings.sdc.
create_clock -name adc_clk -period 12.5 [get_ports adc_clk]

# Register clock
# axil_clk is clk divided by two outside the chip, with rising edges on every
# other clk edge, so both are timed together and the crossing has no synchronizers.
create_clock -name axil_clk -period 17.0212 -waveform {0 8.5106} [get_ports axil_clk]

# Uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks {clk adc_clk axil_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk adc_clk axil_clk}]
