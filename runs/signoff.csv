name,figure,value
etowah_tdi,bench_cycles,7257
etowah_tdi,bench_latency_cycles,6
etowah_tdi,bench_throughput_pct,100
etowah_tdi,cell_area_um2,521012
etowah_tdi,core_area_um2,6.70494e+06
etowah_tdi,die_area_um2,6.76208e+06
etowah_tdi,excepted_endpoints,3589
etowah_tdi,exceptions,17
etowah_tdi,hold_slack_ns,0.025484
etowah_tdi,max_delays_ns,16
etowah_tdi,period_ns,13.333
etowah_tdi,power_mw,112.117
etowah_tdi,setup_slack_ns,0.558689
etowah_tdi,synth_cells,43912
etowah_tdi,timed_endpoints,22666
etowah_tdi,wire_length_um,2.80084e+06
etowah_tdi_78,bench_cycles,7257
etowah_tdi_78,bench_latency_cycles,6
etowah_tdi_78,bench_throughput_pct,100
etowah_tdi_78,cell_area_um2,521012
etowah_tdi_78,core_area_um2,6.70494e+06
etowah_tdi_78,die_area_um2,6.76208e+06
etowah_tdi_78,excepted_endpoints,3589
etowah_tdi_78,exceptions,17
etowah_tdi_78,hold_slack_ns,0.025484
etowah_tdi_78,max_delays_ns,16
etowah_tdi_78,period_ns,12.82
etowah_tdi_78,power_mw,114.787
etowah_tdi_78,setup_slack_ns,0.337367
etowah_tdi_78,synth_cells,43912
etowah_tdi_78,timed_endpoints,22666
etowah_tdi_78,wire_length_um,2.80084e+06
