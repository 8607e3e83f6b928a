name,figure,value
etowah_tdi,bench_cycles,7257
etowah_tdi,bench_latency_cycles,6
etowah_tdi,bench_throughput_pct,100
etowah_tdi,cell_area_um2,497856
etowah_tdi,core_area_um2,6.70494e+06
etowah_tdi,die_area_um2,6.76208e+06
etowah_tdi,excepted_endpoints,3580
etowah_tdi,exceptions,16
etowah_tdi,hold_slack_ns,0.006913
etowah_tdi,max_delays_ns,16
etowah_tdi,period_ns,13.333
etowah_tdi,power_mw,110.324
etowah_tdi,setup_slack_ns,-0.176831
etowah_tdi,synth_cells,43912
etowah_tdi,timed_endpoints,22675
etowah_tdi,wire_length_um,2.80464e+06
