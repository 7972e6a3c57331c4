name,figure,value
carabid_pcr,bench_cycles,9024
carabid_pcr,bench_fold_read_waits_max,8
carabid_pcr,bench_llr_latency_cycles,47
carabid_pcr,bench_min_word_spacing_cycles,16
carabid_pcr,bench_throughput_mbps,26.669
carabid_pcr,cell_area_um2,1.18176e+06
carabid_pcr,core_area_um2,3.41955e+06
carabid_pcr,die_area_um2,3.58676e+06
carabid_pcr,excepted_endpoints,2322
carabid_pcr,exceptions,16
carabid_pcr,hold_slack_ns,0.030348
carabid_pcr,max_delays_ns,6
carabid_pcr,period_ns,7.5
carabid_pcr,power_mw,95.7306
carabid_pcr,setup_slack_ns,0.052496
carabid_pcr,synth_cells,61460
carabid_pcr,timed_endpoints,47657
carabid_pcr,wire_length_um,4.06308e+06
carabid_pcr_eco1,bench_cycles,9022
carabid_pcr_eco1,bench_fold_read_waits_max,8
carabid_pcr_eco1,bench_llr_latency_cycles,47
carabid_pcr_eco1,bench_min_word_spacing_cycles,16
carabid_pcr_eco1,bench_throughput_mbps,26.668
carabid_pcr_eco1,cell_area_um2,1.17331e+06
carabid_pcr_eco1,core_area_um2,3.41955e+06
carabid_pcr_eco1,die_area_um2,3.58676e+06
carabid_pcr_eco1,excepted_endpoints,2322
carabid_pcr_eco1,exceptions,16
carabid_pcr_eco1,hold_slack_ns,0.030876
carabid_pcr_eco1,max_delays_ns,6
carabid_pcr_eco1,period_ns,7.5
carabid_pcr_eco1,power_mw,94.8703
carabid_pcr_eco1,setup_slack_ns,0.043919
carabid_pcr_eco1,synth_cells,60243
carabid_pcr_eco1,timed_endpoints,46679
carabid_pcr_eco1,wire_length_um,4.0337e+06
carabid_pcr_eco2,bench_cycles,9022
carabid_pcr_eco2,bench_fold_read_waits_max,8
carabid_pcr_eco2,bench_llr_latency_cycles,47
carabid_pcr_eco2,bench_min_word_spacing_cycles,16
carabid_pcr_eco2,bench_throughput_mbps,26.668
carabid_pcr_eco2,cell_area_um2,1.17331e+06
carabid_pcr_eco2,core_area_um2,3.41955e+06
carabid_pcr_eco2,die_area_um2,3.58676e+06
carabid_pcr_eco2,excepted_endpoints,2322
carabid_pcr_eco2,exceptions,16
carabid_pcr_eco2,hold_slack_ns,0.030876
carabid_pcr_eco2,max_delays_ns,6
carabid_pcr_eco2,period_ns,7.5
carabid_pcr_eco2,power_mw,94.8708
carabid_pcr_eco2,setup_slack_ns,0.043919
carabid_pcr_eco2,synth_cells,60236
carabid_pcr_eco2,timed_endpoints,46679
carabid_pcr_eco2,wire_length_um,4.03445e+06
