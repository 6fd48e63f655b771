name,figure,value
dab_branch,bench_carriers_per_symbol,1536
dab_branch,bench_prs_cycles,26986
dab_branch,cell_area_um2,599643
dab_branch,core_area_um2,1.42503e+06
dab_branch,die_area_um2,1.44549e+06
dab_branch,excepted_endpoints,0
dab_branch,exceptions,5
dab_branch,hold_slack_ns,0.040661
dab_branch,period_ns,8.566
dab_branch,power_mw,7.89295
dab_branch,setup_slack_ns,0.61054
dab_branch,synth_cells,33565
dab_branch,timed_endpoints,20935
dab_branch,wire_length_um,1.99785e+06
dab_sync,bench_carriers_per_symbol,1536
dab_sync,bench_prs_cycles,26986
dab_sync,cell_area_um2,476088
dab_sync,core_area_um2,7.01592e+06
dab_sync,die_area_um2,7.03851e+06
dab_sync,excepted_endpoints,8
dab_sync,exceptions,10
dab_sync,hold_slack_ns,0.075301
dab_sync,max_delays_ns,4
dab_sync,period_ns,8.566
dab_sync,power_mw,52.6202
dab_sync,setup_slack_ns,0.069562
dab_sync,synth_cells,26727
dab_sync,timed_endpoints,17267
dab_sync,wire_length_um,2.2131e+06
dab_sync_eco1,bench_carriers_per_symbol,1536
dab_sync_eco1,bench_prs_cycles,26474
dab_sync_eco1,cell_area_um2,473540
dab_sync_eco1,core_area_um2,7.01592e+06
dab_sync_eco1,die_area_um2,7.03851e+06
dab_sync_eco1,excepted_endpoints,8
dab_sync_eco1,exceptions,10
dab_sync_eco1,hold_slack_ns,0.054948
dab_sync_eco1,max_delays_ns,4
dab_sync_eco1,period_ns,8.566
dab_sync_eco1,power_mw,52.0258
dab_sync_eco1,setup_slack_ns,0.490448
dab_sync_eco1,synth_cells,26118
dab_sync_eco1,timed_endpoints,17007
dab_sync_eco1,wire_length_um,2.34132e+06
