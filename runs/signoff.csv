name,figure,value
carabid_pcr,bench_cycles,9022
carabid_pcr,bench_fold_read_waits_max,8
carabid_pcr,bench_llr_latency_cycles,47
carabid_pcr,bench_min_word_spacing_cycles,16
carabid_pcr,bench_throughput_mbps,26.668
carabid_pcr,cell_area_um2,1.16537e+06
carabid_pcr,core_area_um2,3.41955e+06
carabid_pcr,die_area_um2,3.58676e+06
carabid_pcr,excepted_endpoints,2322
carabid_pcr,exceptions,16
carabid_pcr,hold_slack_ns,0.002472
carabid_pcr,max_delays_ns,6
carabid_pcr,period_ns,7.5
carabid_pcr,power_mw,94.9774
carabid_pcr,setup_slack_ns,0.111835
carabid_pcr,synth_cells,60037
carabid_pcr,timed_endpoints,46679
carabid_pcr,wire_length_um,4.01645e+06
