name,figure,value
porthole,bench_control_latency_cycles,8
porthole,bench_video_packet_link_cycles,106
porthole,cell_area_um2,647115
porthole,core_area_um2,2.44868e+06
porthole,die_area_um2,7.3984e+06
porthole,excepted_endpoints,2366
porthole,exceptions,20
porthole,hold_slack_ns,0.06127
porthole,max_delays_ns,37.696
porthole,period_ns,8.696
porthole,power_mw,49.8681
porthole,setup_slack_ns,0.73844
porthole,synth_cells,20840
porthole,timed_endpoints,65826
porthole,wire_length_um,1.94407e+06
porthole_dft,bench_control_latency_cycles,8
porthole_dft,bench_video_packet_link_cycles,106
porthole_dft,cell_area_um2,675661
porthole_dft,core_area_um2,2.48556e+06
porthole_dft,die_area_um2,7.3984e+06
porthole_dft,excepted_endpoints,3204
porthole_dft,exceptions,16
porthole_dft,hold_slack_ns,0.052254
porthole_dft,max_delays_ns,32.696
porthole_dft,period_ns,8.696
porthole_dft,power_mw,60.3346
porthole_dft,setup_slack_ns,0.709834
porthole_dft,synth_cells,24488
porthole_dft,timed_endpoints,65072
porthole_dft,wire_length_um,2.00745e+06
porthole_eco,bench_control_latency_cycles,8
porthole_eco,bench_video_packet_link_cycles,106
porthole_eco,cell_area_um2,665564
porthole_eco,core_area_um2,2.48556e+06
porthole_eco,die_area_um2,7.3984e+06
porthole_eco,excepted_endpoints,3204
porthole_eco,exceptions,16
porthole_eco,hold_slack_ns,0.05194
porthole_eco,max_delays_ns,32.696
porthole_eco,period_ns,8.696
porthole_eco,power_mw,60.3045
porthole_eco,setup_slack_ns,0.710003
porthole_eco,synth_cells,24488
porthole_eco,timed_endpoints,65072
porthole_eco,wire_length_um,1.95816e+06
