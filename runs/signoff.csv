name,figure,value
etowah_tdi,bench_cycles,7257
etowah_tdi,bench_latency_cycles,6
etowah_tdi,bench_throughput_pct,100
etowah_tdi,cell_area_um2,537343
etowah_tdi,core_area_um2,5.49778e+06
etowah_tdi,die_area_um2,5.54931e+06
etowah_tdi,excepted_endpoints,3591
etowah_tdi,exceptions,17
etowah_tdi,hold_slack_ns,0.027853
etowah_tdi,max_delays_ns,16
etowah_tdi,period_ns,13.333
etowah_tdi,power_mw,113.842
etowah_tdi,setup_slack_ns,0.311698
etowah_tdi,synth_cells,43912
etowah_tdi,timed_endpoints,22667
etowah_tdi,wire_length_um,2.85856e+06
etowah_tdi_78,bench_cycles,7257
etowah_tdi_78,bench_latency_cycles,6
etowah_tdi_78,bench_throughput_pct,100
etowah_tdi_78,cell_area_um2,537403
etowah_tdi_78,core_area_um2,5.49778e+06
etowah_tdi_78,die_area_um2,5.54931e+06
etowah_tdi_78,excepted_endpoints,3591
etowah_tdi_78,exceptions,17
etowah_tdi_78,hold_slack_ns,0.028195
etowah_tdi_78,max_delays_ns,16
etowah_tdi_78,period_ns,12.82
etowah_tdi_78,power_mw,116.545
etowah_tdi_78,setup_slack_ns,0.235831
etowah_tdi_78,synth_cells,43912
etowah_tdi_78,timed_endpoints,22667
etowah_tdi_78,wire_length_um,2.85849e+06
