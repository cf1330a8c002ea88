name,figure,value
rxb_demod-func,bench_adc_samples_lost,0
rxb_demod-func,bench_cycles,79108
rxb_demod-func,bench_frames_delivered,16
rxb_demod-func,bench_frames_lost,0
rxb_demod-func,bench_shift_cycles,2000
rxb_demod-func,cell_area_um2,639569
rxb_demod-func,core_area_um2,1.05711e+06
rxb_demod-func,die_area_um2,1.10464e+06
rxb_demod-func,excepted_endpoints,0
rxb_demod-func,exceptions,10
rxb_demod-func,hold_slack_ns,0.037859
rxb_demod-func,period_ns,8.5106
rxb_demod-func,power_mw,25.8806
rxb_demod-func,setup_slack_ns,0.145053
rxb_demod-func,synth_cells,31883
rxb_demod-func,timed_endpoints,59038
rxb_demod-func,wire_length_um,1.29409e+06
rxb_demod-shift,bench_adc_samples_lost,0
rxb_demod-shift,bench_cycles,79108
rxb_demod-shift,bench_frames_delivered,16
rxb_demod-shift,bench_frames_lost,0
rxb_demod-shift,bench_shift_cycles,2000
rxb_demod-shift,cell_area_um2,639569
rxb_demod-shift,core_area_um2,1.05711e+06
rxb_demod-shift,die_area_um2,1.10464e+06
rxb_demod-shift,excepted_endpoints,0
rxb_demod-shift,exceptions,10
rxb_demod-shift,hold_slack_ns,0.037859
rxb_demod-shift,period_ns,8.5106
rxb_demod-shift,power_mw,12.8369
rxb_demod-shift,setup_slack_ns,0.145053
rxb_demod-shift,synth_cells,31883
rxb_demod-shift,timed_endpoints,59038
rxb_demod-shift,wire_length_um,1.29409e+06
rxb_top-func,bench_adc_samples_lost,0
rxb_top-func,bench_cycles,79108
rxb_top-func,bench_frames_delivered,16
rxb_top-func,bench_frames_lost,0
rxb_top-func,bench_shift_cycles,2000
rxb_top-func,cell_area_um2,691637
rxb_top-func,core_area_um2,7.93076e+06
rxb_top-func,die_area_um2,8.05364e+06
rxb_top-func,excepted_endpoints,17834
rxb_top-func,exceptions,36
rxb_top-func,hold_slack_ns,0.044103
rxb_top-func,max_delays_ns,78.0318
rxb_top-func,period_ns,8.5106
rxb_top-func,power_mw,153.479
rxb_top-func,setup_slack_ns,0.167625
rxb_top-func,synth_cells,30593
rxb_top-func,timed_endpoints,63152
rxb_top-func,wire_length_um,2.92702e+06
rxb_top-shift,bench_adc_samples_lost,0
rxb_top-shift,bench_cycles,79108
rxb_top-shift,bench_frames_delivered,16
rxb_top-shift,bench_frames_lost,0
rxb_top-shift,bench_shift_cycles,2000
rxb_top-shift,cell_area_um2,691637
rxb_top-shift,core_area_um2,7.93076e+06
rxb_top-shift,die_area_um2,8.05364e+06
rxb_top-shift,excepted_endpoints,17834
rxb_top-shift,exceptions,36
rxb_top-shift,hold_slack_ns,0.044103
rxb_top-shift,max_delays_ns,78.0318
rxb_top-shift,period_ns,8.5106
rxb_top-shift,power_mw,126.999
rxb_top-shift,setup_slack_ns,0.167625
rxb_top-shift,synth_cells,30593
rxb_top-shift,timed_endpoints,63152
rxb_top-shift,wire_length_um,2.92702e+06
