name,figure,value
markeb_txf,bench_aes128_cycles_per_block,4.048
markeb_txf,bench_cycles_per_block,4.668
markeb_txf,cell_area_um2,12968.3
markeb_txf,core_area_um2,49128.8
markeb_txf,die_area_um2,51079
markeb_txf,excepted_endpoints,332
markeb_txf,exceptions,9
markeb_txf,hold_slack_ns,0.002327
markeb_txf,max_delays_ns,0.941
markeb_txf,period_ns,0.941
markeb_txf,power_mw,86.5962
markeb_txf,setup_slack_ns,0.007456
markeb_txf,synth_cells,84257
markeb_txf,timed_endpoints,53280
markeb_txf,wire_length_um,694266
markeb_txf_eco1,bench_aes128_cycles_per_block,4.048
markeb_txf_eco1,bench_cycles_per_block,4.668
markeb_txf_eco1,cell_area_um2,12980.5
markeb_txf_eco1,core_area_um2,49128.8
markeb_txf_eco1,die_area_um2,51079
markeb_txf_eco1,excepted_endpoints,328
markeb_txf_eco1,exceptions,9
markeb_txf_eco1,hold_slack_ns,0.002222
markeb_txf_eco1,max_delays_ns,0.941
markeb_txf_eco1,period_ns,0.941
markeb_txf_eco1,power_mw,86.5606
markeb_txf_eco1,setup_slack_ns,0.007999
markeb_txf_eco1,synth_cells,84985
markeb_txf_eco1,timed_endpoints,53228
markeb_txf_eco1,wire_length_um,698177
