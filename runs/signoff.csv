name,figure,value
journal,bench_commit_latency_max_cycles,6
journal,bench_drain_latency_max_cycles,19
journal,bench_drain_latency_mean_cycles,19
journal,bench_drain_rate_pct,100
journal,bench_ingress_rate_pct,100
journal,bench_serve_hold_max_cycles,762
journal,bench_stall_rate_pct,10.95
journal,cell_area_um2,7856.71
journal,core_area_um2,74276.4
journal,die_area_um2,74649.6
journal,excepted_endpoints,228
journal,exceptions,7
journal,hold_slack_ns,0.009289
journal,max_delays_ns,1.176
journal,period_ns,1.176
journal,power_mw,149.661
journal,setup_slack_ns,0.011923
journal,synth_cells,37341
journal,timed_endpoints,46670
journal,wire_length_um,639432
journal_bank,bench_commit_latency_max_cycles,6
journal_bank,bench_drain_latency_max_cycles,19
journal_bank,bench_drain_latency_mean_cycles,19
journal_bank,bench_drain_rate_pct,100
journal_bank,bench_ingress_rate_pct,100
journal_bank,bench_serve_hold_max_cycles,762
journal_bank,bench_stall_rate_pct,10.95
journal_bank,cell_area_um2,1593.36
journal_bank,core_area_um2,12410.3
journal_bank,die_area_um2,12410.3
journal_bank,excepted_endpoints,0
journal_bank,exceptions,1
journal_bank,hold_slack_ns,0.01014
journal_bank,period_ns,1.176
journal_bank,power_mw,29.9644
journal_bank,setup_slack_ns,0.108652
journal_bank,synth_cells,7068
journal_bank,timed_endpoints,9178
journal_bank,wire_length_um,136116
