name,figure,value
journal,bench_commit_latency_max_cycles,6
journal,bench_drain_latency_max_cycles,19
journal,bench_drain_latency_mean_cycles,19
journal,bench_drain_rate_pct,100
journal,bench_ingress_rate_pct,100
journal,bench_serve_hold_max_cycles,762
journal,bench_stall_rate_pct,10.95
journal,cell_area_um2,7990.74
journal,core_area_um2,74276.4
journal,die_area_um2,74649.6
journal,excepted_endpoints,228
journal,exceptions,7
journal,hold_slack_ns,0.006134
journal,max_delays_ns,1.176
journal,period_ns,1.176
journal,power_mw,149.811
journal,setup_slack_ns,0.036552
journal,synth_cells,37881
journal,timed_endpoints,46670
journal,wire_length_um,652632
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
rehearsal_bank,bench_commit_latency_max_cycles,6
rehearsal_bank,bench_drain_latency_max_cycles,19
rehearsal_bank,bench_drain_latency_mean_cycles,19
rehearsal_bank,bench_drain_rate_pct,100
rehearsal_bank,bench_ingress_rate_pct,100
rehearsal_bank,bench_serve_hold_max_cycles,762
rehearsal_bank,bench_stall_rate_pct,10.95
rehearsal_bank,cell_area_um2,1593.36
rehearsal_bank,core_area_um2,12410.3
rehearsal_bank,die_area_um2,12410.3
rehearsal_bank,excepted_endpoints,0
rehearsal_bank,exceptions,1
rehearsal_bank,hold_slack_ns,0.01014
rehearsal_bank,period_ns,1.176
rehearsal_bank,power_mw,29.9646
rehearsal_bank,setup_slack_ns,0.108378
rehearsal_bank,synth_cells,7025
rehearsal_bank,timed_endpoints,9180
rehearsal_bank,wire_length_um,136207
rehearsal_bank_top,bench_commit_latency_max_cycles,6
rehearsal_bank_top,bench_drain_latency_max_cycles,19
rehearsal_bank_top,bench_drain_latency_mean_cycles,19
rehearsal_bank_top,bench_drain_rate_pct,100
rehearsal_bank_top,bench_ingress_rate_pct,100
rehearsal_bank_top,bench_serve_hold_max_cycles,762
rehearsal_bank_top,bench_stall_rate_pct,10.95
rehearsal_bank_top,cell_area_um2,7990.74
rehearsal_bank_top,core_area_um2,74276.4
rehearsal_bank_top,die_area_um2,74649.6
rehearsal_bank_top,excepted_endpoints,228
rehearsal_bank_top,exceptions,7
rehearsal_bank_top,hold_slack_ns,0.006134
rehearsal_bank_top,max_delays_ns,1.176
rehearsal_bank_top,period_ns,1.176
rehearsal_bank_top,power_mw,149.812
rehearsal_bank_top,setup_slack_ns,0.036552
rehearsal_bank_top,synth_cells,37881
rehearsal_bank_top,timed_endpoints,46670
rehearsal_bank_top,wire_length_um,652632
rehearsal_revision,bench_commit_latency_max_cycles,6
rehearsal_revision,bench_drain_latency_max_cycles,19
rehearsal_revision,bench_drain_latency_mean_cycles,19
rehearsal_revision,bench_drain_rate_pct,100
rehearsal_revision,bench_ingress_rate_pct,100
rehearsal_revision,bench_serve_hold_max_cycles,762
rehearsal_revision,bench_stall_rate_pct,10.95
rehearsal_revision,cell_area_um2,7990.74
rehearsal_revision,core_area_um2,74276.4
rehearsal_revision,die_area_um2,74649.6
rehearsal_revision,excepted_endpoints,228
rehearsal_revision,exceptions,7
rehearsal_revision,hold_slack_ns,0.006134
rehearsal_revision,max_delays_ns,1.176
rehearsal_revision,period_ns,1.176
rehearsal_revision,power_mw,149.811
rehearsal_revision,setup_slack_ns,0.036552
rehearsal_revision,synth_cells,37617
rehearsal_revision,timed_endpoints,46670
rehearsal_revision,wire_length_um,652633
