name,figure,value
tenino_dpd,bench_fit_cycles,90433
tenino_dpd,bench_latency_cycles,9
tenino_dpd,cell_area_um2,687289
tenino_dpd,core_area_um2,2.20278e+06
tenino_dpd,die_area_um2,2.28614e+06
tenino_dpd,excepted_endpoints,9242
tenino_dpd,exceptions,20
tenino_dpd,hold_slack_ns,0.084772
tenino_dpd,max_delays_ns,76.085
tenino_dpd,period_ns,8.695
tenino_dpd,power_mw,29.7419
tenino_dpd,setup_slack_ns,0.445332
tenino_dpd,synth_cells,38320
tenino_dpd,timed_endpoints,27920
tenino_dpd,wire_length_um,3.1893e+06
tenino_dpd-bridge,bench_fit_cycles,90433
tenino_dpd-bridge,bench_latency_cycles,9
tenino_dpd-bridge,bench_mbist_cycles,10248
tenino_dpd-bridge,cell_area_um2,657058
tenino_dpd-bridge,core_area_um2,2.20278e+06
tenino_dpd-bridge,die_area_um2,2.28614e+06
tenino_dpd-bridge,excepted_endpoints,9558
tenino_dpd-bridge,exceptions,22
tenino_dpd-bridge,hold_slack_ns,0.079029
tenino_dpd-bridge,max_delays_ns,76.085
tenino_dpd-bridge,multicycles,0
tenino_dpd-bridge,period_ns,8.695
tenino_dpd-bridge,power_mw,21.9746
tenino_dpd-bridge,setup_slack_ns,0.422072
tenino_dpd-bridge,synth_cells,34453
tenino_dpd-bridge,timed_endpoints,29204
tenino_dpd-bridge,wire_length_um,3.1486e+06
tenino_dpd-capture_clear,bench_fit_cycles,90433
tenino_dpd-capture_clear,bench_latency_cycles,9
tenino_dpd-capture_clear,bench_mbist_cycles,10248
tenino_dpd-capture_clear,cell_area_um2,690054
tenino_dpd-capture_clear,core_area_um2,2.20278e+06
tenino_dpd-capture_clear,die_area_um2,2.28614e+06
tenino_dpd-capture_clear,excepted_endpoints,9386
tenino_dpd-capture_clear,exceptions,22
tenino_dpd-capture_clear,hold_slack_ns,0.063209
tenino_dpd-capture_clear,max_delays_ns,76.085
tenino_dpd-capture_clear,multicycles,0
tenino_dpd-capture_clear,period_ns,8.695
tenino_dpd-capture_clear,power_mw,29.8389
tenino_dpd-capture_clear,setup_slack_ns,0.189515
tenino_dpd-capture_clear,synth_cells,38895
tenino_dpd-capture_clear,timed_endpoints,29028
tenino_dpd-capture_clear,wire_length_um,3.39683e+06
tenino_dpd-gated,bench_fit_cycles,90433
tenino_dpd-gated,bench_latency_cycles,9
tenino_dpd-gated,bench_mbist_cycles,10248
tenino_dpd-gated,cell_area_um2,674238
tenino_dpd-gated,core_area_um2,2.20278e+06
tenino_dpd-gated,die_area_um2,2.28614e+06
tenino_dpd-gated,excepted_endpoints,9558
tenino_dpd-gated,exceptions,22
tenino_dpd-gated,hold_slack_ns,0.061968
tenino_dpd-gated,max_delays_ns,76.085
tenino_dpd-gated,multicycles,0
tenino_dpd-gated,period_ns,8.695
tenino_dpd-gated,power_mw,22.1897
tenino_dpd-gated,setup_slack_ns,0.330657
tenino_dpd-gated,synth_cells,34420
tenino_dpd-gated,timed_endpoints,29204
tenino_dpd-gated,wire_length_um,3.14762e+06
tenino_dpd-mbist,bench_fit_cycles,90433
tenino_dpd-mbist,bench_latency_cycles,9
tenino_dpd-mbist,bench_mbist_cycles,10248
tenino_dpd-mbist,cell_area_um2,690054
tenino_dpd-mbist,core_area_um2,2.20278e+06
tenino_dpd-mbist,die_area_um2,2.28614e+06
tenino_dpd-mbist,excepted_endpoints,9386
tenino_dpd-mbist,exceptions,22
tenino_dpd-mbist,hold_slack_ns,0.063209
tenino_dpd-mbist,max_delays_ns,76.085
tenino_dpd-mbist,multicycles,0
tenino_dpd-mbist,period_ns,8.695
tenino_dpd-mbist,power_mw,29.8364
tenino_dpd-mbist,setup_slack_ns,0.189494
tenino_dpd-mbist,synth_cells,38830
tenino_dpd-mbist,timed_endpoints,29028
tenino_dpd-mbist,wire_length_um,3.39492e+06
tenino_dpd_t3,bench_fit_cycles,182951
tenino_dpd_t3,bench_latency_cycles,9
tenino_dpd_t3,bench_mbist_cycles,10248
tenino_dpd_t3,cell_area_um2,857005
tenino_dpd_t3,core_area_um2,2.72417e+06
tenino_dpd_t3,die_area_um2,2.81676e+06
tenino_dpd_t3,excepted_endpoints,11906
tenino_dpd_t3,exceptions,22
tenino_dpd_t3,hold_slack_ns,0.05627
tenino_dpd_t3,max_delays_ns,76.085
tenino_dpd_t3,multicycles,0
tenino_dpd_t3,period_ns,8.695
tenino_dpd_t3,power_mw,27.6177
tenino_dpd_t3,setup_slack_ns,0.249562
tenino_dpd_t3,synth_cells,45403
tenino_dpd_t3,timed_endpoints,36439
tenino_dpd_t3,wire_length_um,4.17802e+06
tenino_dpd_t3-bridge,bench_fit_cycles,182951
tenino_dpd_t3-bridge,bench_latency_cycles,9
tenino_dpd_t3-bridge,bench_mbist_cycles,10248
tenino_dpd_t3-bridge,cell_area_um2,868397
tenino_dpd_t3-bridge,core_area_um2,2.72417e+06
tenino_dpd_t3-bridge,die_area_um2,2.81676e+06
tenino_dpd_t3-bridge,excepted_endpoints,11906
tenino_dpd_t3-bridge,exceptions,22
tenino_dpd_t3-bridge,hold_slack_ns,0.068266
tenino_dpd_t3-bridge,max_delays_ns,76.085
tenino_dpd_t3-bridge,multicycles,0
tenino_dpd_t3-bridge,period_ns,8.695
tenino_dpd_t3-bridge,power_mw,27.8418
tenino_dpd_t3-bridge,setup_slack_ns,0.223745
tenino_dpd_t3-bridge,synth_cells,45283
tenino_dpd_t3-bridge,timed_endpoints,36439
tenino_dpd_t3-bridge,wire_length_um,4.13258e+06
