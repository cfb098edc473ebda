name,figure,value
journal,bench_commit_latency_max_cycles,6
journal,bench_drain_latency_max_cycles,19
journal,bench_drain_latency_mean_cycles,19
journal,bench_drain_rate_pct,100
journal,bench_ingress_rate_pct,100
journal,bench_serve_hold_max_cycles,762
journal,bench_stall_rate_pct,10.95
journal,cell_area_um2,7998.25
journal,core_area_um2,74276.4
journal,die_area_um2,74649.6
journal,excepted_endpoints,228
journal,exceptions,7
journal,hold_slack_ns,0.006347
journal,max_delays_ns,1.176
journal,period_ns,1.176
journal,power_mw,111.617
journal,setup_slack_ns,0.113245
journal,synth_cells,38328
journal,timed_endpoints,46700
journal,wire_length_um,643077
journal_1ghz,bench_commit_latency_max_cycles,7
journal_1ghz,bench_drain_latency_max_cycles,19
journal_1ghz,bench_drain_latency_mean_cycles,19
journal_1ghz,bench_drain_rate_pct,100
journal_1ghz,bench_ingress_rate_pct,100
journal_1ghz,bench_serve_hold_max_cycles,762
journal_1ghz,bench_stall_rate_pct,9.86
journal_1ghz,cell_area_um2,7998.25
journal_1ghz,core_area_um2,74276.4
journal_1ghz,die_area_um2,74649.6
journal_1ghz,excepted_endpoints,228
journal_1ghz,exceptions,7
journal_1ghz,hold_slack_ns,0.006347
journal_1ghz,max_delays_ns,1
journal_1ghz,period_ns,1
journal_1ghz,power_mw,130.921
journal_1ghz,setup_slack_ns,0.027245
journal_1ghz,synth_cells,38328
journal_1ghz,timed_endpoints,46700
journal_1ghz,wire_length_um,643077
journal_bank,cell_area_um2,1628.76
journal_bank,core_area_um2,12410.3
journal_bank,die_area_um2,12410.3
journal_bank,excepted_endpoints,0
journal_bank,exceptions,1
journal_bank,hold_slack_ns,0.01006
journal_bank,period_ns,1.176
journal_bank,power_mw,21.606
journal_bank,setup_slack_ns,0.105964
journal_bank,synth_cells,7512
journal_bank,timed_endpoints,9210
journal_bank,wire_length_um,136209
journal_bank_1ghz,cell_area_um2,1628.76
journal_bank_1ghz,core_area_um2,12410.3
journal_bank_1ghz,die_area_um2,12410.3
journal_bank_1ghz,excepted_endpoints,0
journal_bank_1ghz,exceptions,1
journal_bank_1ghz,hold_slack_ns,0.01006
journal_bank_1ghz,period_ns,1
journal_bank_1ghz,power_mw,25.3414
journal_bank_1ghz,setup_slack_ns,0.043964
journal_bank_1ghz,synth_cells,7512
journal_bank_1ghz,timed_endpoints,9210
journal_bank_1ghz,wire_length_um,136209
rehearsal_bank,cell_area_um2,1628.76
rehearsal_bank,core_area_um2,12410.3
rehearsal_bank,die_area_um2,12410.3
rehearsal_bank,excepted_endpoints,0
rehearsal_bank,exceptions,1
rehearsal_bank,hold_slack_ns,0.01006
rehearsal_bank,period_ns,1.176
rehearsal_bank,power_mw,21.6062
rehearsal_bank,setup_slack_ns,0.106415
rehearsal_bank,synth_cells,7388
rehearsal_bank,timed_endpoints,9212
rehearsal_bank,wire_length_um,136263
rehearsal_bank_1ghz,cell_area_um2,1628.76
rehearsal_bank_1ghz,core_area_um2,12410.3
rehearsal_bank_1ghz,die_area_um2,12410.3
rehearsal_bank_1ghz,excepted_endpoints,0
rehearsal_bank_1ghz,exceptions,1
rehearsal_bank_1ghz,hold_slack_ns,0.01006
rehearsal_bank_1ghz,period_ns,1
rehearsal_bank_1ghz,power_mw,25.3416
rehearsal_bank_1ghz,setup_slack_ns,0.044415
rehearsal_bank_1ghz,synth_cells,7388
rehearsal_bank_1ghz,timed_endpoints,9212
rehearsal_bank_1ghz,wire_length_um,136263
rehearsal_bank_top,bench_commit_latency_max_cycles,6
rehearsal_bank_top,bench_drain_latency_max_cycles,19
rehearsal_bank_top,bench_drain_latency_mean_cycles,19
rehearsal_bank_top,bench_drain_rate_pct,100
rehearsal_bank_top,bench_ingress_rate_pct,100
rehearsal_bank_top,bench_serve_hold_max_cycles,762
rehearsal_bank_top,bench_stall_rate_pct,10.95
rehearsal_bank_top,cell_area_um2,7998.25
rehearsal_bank_top,core_area_um2,74276.4
rehearsal_bank_top,die_area_um2,74649.6
rehearsal_bank_top,excepted_endpoints,228
rehearsal_bank_top,exceptions,7
rehearsal_bank_top,hold_slack_ns,0.006347
rehearsal_bank_top,max_delays_ns,1.176
rehearsal_bank_top,period_ns,1.176
rehearsal_bank_top,power_mw,111.617
rehearsal_bank_top,setup_slack_ns,0.113245
rehearsal_bank_top,synth_cells,38328
rehearsal_bank_top,timed_endpoints,46700
rehearsal_bank_top,wire_length_um,643077
rehearsal_bank_top_1ghz,bench_commit_latency_max_cycles,7
rehearsal_bank_top_1ghz,bench_drain_latency_max_cycles,19
rehearsal_bank_top_1ghz,bench_drain_latency_mean_cycles,19
rehearsal_bank_top_1ghz,bench_drain_rate_pct,100
rehearsal_bank_top_1ghz,bench_ingress_rate_pct,100
rehearsal_bank_top_1ghz,bench_serve_hold_max_cycles,762
rehearsal_bank_top_1ghz,bench_stall_rate_pct,9.86
rehearsal_bank_top_1ghz,cell_area_um2,7998.25
rehearsal_bank_top_1ghz,core_area_um2,74276.4
rehearsal_bank_top_1ghz,die_area_um2,74649.6
rehearsal_bank_top_1ghz,excepted_endpoints,228
rehearsal_bank_top_1ghz,exceptions,7
rehearsal_bank_top_1ghz,hold_slack_ns,0.006347
rehearsal_bank_top_1ghz,max_delays_ns,1
rehearsal_bank_top_1ghz,period_ns,1
rehearsal_bank_top_1ghz,power_mw,130.922
rehearsal_bank_top_1ghz,setup_slack_ns,0.027245
rehearsal_bank_top_1ghz,synth_cells,38328
rehearsal_bank_top_1ghz,timed_endpoints,46700
rehearsal_bank_top_1ghz,wire_length_um,643077
rehearsal_revision,bench_commit_latency_max_cycles,6
rehearsal_revision,bench_drain_latency_max_cycles,19
rehearsal_revision,bench_drain_latency_mean_cycles,19
rehearsal_revision,bench_drain_rate_pct,100
rehearsal_revision,bench_ingress_rate_pct,100
rehearsal_revision,bench_serve_hold_max_cycles,762
rehearsal_revision,bench_stall_rate_pct,10.95
rehearsal_revision,cell_area_um2,7998.25
rehearsal_revision,core_area_um2,74276.4
rehearsal_revision,die_area_um2,74649.6
rehearsal_revision,excepted_endpoints,228
rehearsal_revision,exceptions,7
rehearsal_revision,hold_slack_ns,0.006347
rehearsal_revision,max_delays_ns,1.176
rehearsal_revision,period_ns,1.176
rehearsal_revision,power_mw,111.617
rehearsal_revision,setup_slack_ns,0.113245
rehearsal_revision,synth_cells,38256
rehearsal_revision,timed_endpoints,46700
rehearsal_revision,wire_length_um,643077
rehearsal_revision_1ghz,bench_commit_latency_max_cycles,7
rehearsal_revision_1ghz,bench_drain_latency_max_cycles,19
rehearsal_revision_1ghz,bench_drain_latency_mean_cycles,19
rehearsal_revision_1ghz,bench_drain_rate_pct,100
rehearsal_revision_1ghz,bench_ingress_rate_pct,100
rehearsal_revision_1ghz,bench_serve_hold_max_cycles,762
rehearsal_revision_1ghz,bench_stall_rate_pct,9.86
rehearsal_revision_1ghz,cell_area_um2,7998.25
rehearsal_revision_1ghz,core_area_um2,74276.4
rehearsal_revision_1ghz,die_area_um2,74649.6
rehearsal_revision_1ghz,excepted_endpoints,228
rehearsal_revision_1ghz,exceptions,7
rehearsal_revision_1ghz,hold_slack_ns,0.006347
rehearsal_revision_1ghz,max_delays_ns,1
rehearsal_revision_1ghz,period_ns,1
rehearsal_revision_1ghz,power_mw,130.921
rehearsal_revision_1ghz,setup_slack_ns,0.027245
rehearsal_revision_1ghz,synth_cells,38256
rehearsal_revision_1ghz,timed_endpoints,46700
rehearsal_revision_1ghz,wire_length_um,643077
