name,figure,value
etowah_tdi,bench_cycles,7257
etowah_tdi,bench_latency_cycles,6
etowah_tdi,bench_throughput_pct,100
etowah_tdi,cell_area_um2,503335
etowah_tdi,core_area_um2,5.49778e+06
etowah_tdi,die_area_um2,5.54931e+06
etowah_tdi,excepted_endpoints,3591
etowah_tdi,exceptions,17
etowah_tdi,hold_slack_ns,0.023019
etowah_tdi,max_delays_ns,16
etowah_tdi,period_ns,13.333
etowah_tdi,power_mw,112.59
etowah_tdi,setup_slack_ns,0.484969
etowah_tdi,synth_cells,43912
etowah_tdi,timed_endpoints,22667
etowah_tdi,wire_length_um,2.81909e+06
etowah_tdi_78,bench_cycles,7257
etowah_tdi_78,bench_latency_cycles,6
etowah_tdi_78,bench_throughput_pct,100
etowah_tdi_78,cell_area_um2,503390
etowah_tdi_78,core_area_um2,5.49778e+06
etowah_tdi_78,die_area_um2,5.54931e+06
etowah_tdi_78,excepted_endpoints,3591
etowah_tdi_78,exceptions,17
etowah_tdi_78,hold_slack_ns,0.022919
etowah_tdi_78,max_delays_ns,16
etowah_tdi_78,period_ns,12.82
etowah_tdi_78,power_mw,115.271
etowah_tdi_78,setup_slack_ns,0.154499
etowah_tdi_78,synth_cells,43912
etowah_tdi_78,timed_endpoints,22667
etowah_tdi_78,wire_length_um,2.81958e+06
