name,figure,value
galangal_rfi,bench_beam_latency_cycles,7
galangal_rfi,bench_throughput_pct,100
galangal_rfi,bench_thru_latency_cycles,3
galangal_rfi,cell_area_um2,914900
galangal_rfi,core_area_um2,4.39919e+06
galangal_rfi,die_area_um2,4.58855e+06
galangal_rfi,die_aspect,1.60006
galangal_rfi,excepted_endpoints,468
galangal_rfi,exceptions,16
galangal_rfi,hold_slack_ns,0.080338
galangal_rfi,max_delays_ns,8
galangal_rfi,period_ns,8.333
galangal_rfi,power_mw,40.3499
galangal_rfi,setup_slack_ns,0.37177
galangal_rfi,synth_cells,40053
galangal_rfi,timed_endpoints,46381
galangal_rfi,wire_length_um,3.87117e+06
