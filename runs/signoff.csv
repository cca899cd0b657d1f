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
galangal_rfi_140,bench_beam_latency_cycles,7
galangal_rfi_140,bench_throughput_pct,100
galangal_rfi_140,bench_thru_latency_cycles,3
galangal_rfi_140,cell_area_um2,943931
galangal_rfi_140,core_area_um2,4.39919e+06
galangal_rfi_140,die_area_um2,4.58855e+06
galangal_rfi_140,die_aspect,1.60006
galangal_rfi_140,excepted_endpoints,1212
galangal_rfi_140,exceptions,20
galangal_rfi_140,hold_slack_ns,0.067541
galangal_rfi_140,max_delays_ns,7
galangal_rfi_140,period_ns,7.143
galangal_rfi_140,power_mw,46.962
galangal_rfi_140,setup_slack_ns,0.111971
galangal_rfi_140,synth_cells,41346
galangal_rfi_140,timed_endpoints,46744
galangal_rfi_140,wire_length_um,3.86348e+06
