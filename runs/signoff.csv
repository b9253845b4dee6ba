name,figure,value
das_demod,bench_latency_cycles,43
das_demod,bench_latency_spread_cycles,0
das_demod,bench_position_cycles,8
das_demod,cell_area_um2,1.24418e+06
das_demod,core_area_um2,5.53582e+06
das_demod,die_area_um2,9.54275e+06
das_demod,excepted_endpoints,1164
das_demod,exceptions,25
das_demod,hold_slack_ns,0.049765
das_demod,max_delays_ns,14
das_demod,period_ns,10
das_demod,power_mw,84.9137
das_demod,setup_slack_ns,0.177154
das_demod,synth_cells,141025
das_demod,timed_endpoints,74338
das_demod,wire_length_um,3.22435e+06
das_demod_1_1,bench_latency_cycles,43
das_demod_1_1,bench_latency_spread_cycles,0
das_demod_1_1,bench_position_cycles,8
das_demod_1_1,cell_area_um2,1.27783e+06
das_demod_1_1,core_area_um2,5.53582e+06
das_demod_1_1,die_area_um2,9.54275e+06
das_demod_1_1,excepted_endpoints,1164
das_demod_1_1,exceptions,25
das_demod_1_1,hold_slack_ns,0.050097
das_demod_1_1,max_delays_ns,14
das_demod_1_1,period_ns,10
das_demod_1_1,power_mw,109.869
das_demod_1_1,setup_slack_ns,0.113039
das_demod_1_1,synth_cells,145926
das_demod_1_1,timed_endpoints,74195
das_demod_1_1,wire_length_um,3.26947e+06
das_demod_f3,bench_latency_cycles,41
das_demod_f3,bench_latency_spread_cycles,0
das_demod_f3,bench_position_cycles,6
das_demod_f3,cell_area_um2,1.0502e+06
das_demod_f3,core_area_um2,4.56721e+06
das_demod_f3,die_area_um2,8.25376e+06
das_demod_f3,excepted_endpoints,1020
das_demod_f3,exceptions,25
das_demod_f3,hold_slack_ns,0.05356
das_demod_f3,max_delays_ns,14
das_demod_f3,period_ns,10
das_demod_f3,power_mw,79.6364
das_demod_f3,setup_slack_ns,0.204317
das_demod_f3,synth_cells,120383
das_demod_f3,timed_endpoints,61462
das_demod_f3,wire_length_um,2.76453e+06
