name,figure,value
harlane_ec,bench_cycles,136004
harlane_ec,bench_latency_cycles,4
harlane_ec,bench_latency_spread_cycles,0
harlane_ec,bench_port_kbaud,775.19
harlane_ec,bench_power_from_ns,945296
harlane_ec,bench_power_to_ns,1.00503e+06
harlane_ec,cell_area_um2,896530
harlane_ec,core_area_um2,4.13089e+06
harlane_ec,die_area_um2,4.2009e+06
harlane_ec,excepted_endpoints,13324
harlane_ec,exceptions,30
harlane_ec,hold_slack_ns,0.084771
harlane_ec,max_delays_ns,72.5
harlane_ec,period_ns,7.5
harlane_ec,power_mw,141.654
harlane_ec,setup_slack_ns,0.473389
harlane_ec,synth_cells,46139
harlane_ec,timed_endpoints,65638
harlane_ec,wire_length_um,4.47577e+06
harlane_ec-133,bench_cycles,136004
harlane_ec-133,bench_latency_cycles,4
harlane_ec-133,bench_latency_spread_cycles,0
harlane_ec-133,bench_port_kbaud,775.19
harlane_ec-133,bench_power_from_ns,945296
harlane_ec-133,bench_power_to_ns,1.00503e+06
harlane_ec-133,cell_area_um2,909150
harlane_ec-133,core_area_um2,4.13089e+06
harlane_ec-133,die_area_um2,4.2009e+06
harlane_ec-133,excepted_endpoints,13346
harlane_ec-133,exceptions,29
harlane_ec-133,hold_slack_ns,0.070153
harlane_ec-133,max_delays_ns,72.5
harlane_ec-133,period_ns,7.5
harlane_ec-133,power_mw,142.136
harlane_ec-133,setup_slack_ns,0.692999
harlane_ec-133,synth_cells,47581
harlane_ec-133,timed_endpoints,70379
harlane_ec-133,wire_length_um,4.58849e+06
harlane_ec-150,bench_cycles,136010
harlane_ec-150,bench_latency_cycles,4
harlane_ec-150,bench_latency_spread_cycles,0
harlane_ec-150,bench_port_kbaud,872.18
harlane_ec-150,bench_power_from_ns,840219
harlane_ec-150,bench_power_to_ns,893307
harlane_ec-150,cell_area_um2,909150
harlane_ec-150,core_area_um2,4.13089e+06
harlane_ec-150,die_area_um2,4.2009e+06
harlane_ec-150,excepted_endpoints,13346
harlane_ec-150,exceptions,29
harlane_ec-150,hold_slack_ns,0.074822
harlane_ec-150,max_delays_ns,71.666
harlane_ec-150,period_ns,6.666
harlane_ec-150,power_mw,160.302
harlane_ec-150,setup_slack_ns,0.026404
harlane_ec-150,synth_cells,47581
harlane_ec-150,timed_endpoints,70379
harlane_ec-150,wire_length_um,4.57517e+06
harlane_ec-eco,bench_cycles,136004
harlane_ec-eco,bench_latency_cycles,4
harlane_ec-eco,bench_latency_spread_cycles,0
harlane_ec-eco,bench_port_kbaud,775.19
harlane_ec-eco,bench_power_from_ns,945296
harlane_ec-eco,bench_power_to_ns,1.00503e+06
harlane_ec-eco,cell_area_um2,897163
harlane_ec-eco,core_area_um2,4.13089e+06
harlane_ec-eco,die_area_um2,4.2009e+06
harlane_ec-eco,excepted_endpoints,13324
harlane_ec-eco,exceptions,30
harlane_ec-eco,hold_slack_ns,0.081901
harlane_ec-eco,max_delays_ns,72.5
harlane_ec-eco,period_ns,7.5
harlane_ec-eco,power_mw,141.675
harlane_ec-eco,setup_slack_ns,0.473363
harlane_ec-eco,synth_cells,46266
harlane_ec-eco,timed_endpoints,63648
harlane_ec-eco,wire_length_um,4.48664e+06
