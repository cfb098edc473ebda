name,figure,value
journal_bank,bench_drain_rate_pct,100
journal_bank,bench_ingress_rate_pct,100
journal_bank,bench_stall_rate_pct,10.85
journal_bank,cell_area_um2,1587.19
journal_bank,core_area_um2,12410.3
journal_bank,die_area_um2,12410.3
journal_bank,excepted_endpoints,0
journal_bank,exceptions,1
journal_bank,hold_slack_ns,0.009949
journal_bank,period_ns,1.176
journal_bank,power_mw,29.8824
journal_bank,setup_slack_ns,0.106135
journal_bank,synth_cells,7068
journal_bank,timed_endpoints,9146
journal_bank,wire_length_um,132552
