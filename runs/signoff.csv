name,figure,value
belitung_eq,bench_triples_per_kcycle,23272
belitung_eq,cell_area_um2,4541.1
belitung_eq,core_area_um2,82640.6
belitung_eq,die_area_um2,84082.7
belitung_eq,excepted_endpoints,2160
belitung_eq,exceptions,18
belitung_eq,hold_slack_ns,0.00736
belitung_eq,max_delays_ns,1
belitung_eq,period_ns,1
belitung_eq,power_mw,307.214
belitung_eq,setup_slack_ns,0.092285
belitung_eq,synth_cells,22643
belitung_eq,timed_endpoints,31526
belitung_eq,wire_length_um,531364
belitung_eq_eco1,bench_triples_per_kcycle,23272
belitung_eq_eco1,cell_area_um2,4543.19
belitung_eq_eco1,core_area_um2,82640.6
belitung_eq_eco1,die_area_um2,84082.7
belitung_eq_eco1,excepted_endpoints,2160
belitung_eq_eco1,exceptions,18
belitung_eq_eco1,hold_slack_ns,0.00736
belitung_eq_eco1,max_delays_ns,1
belitung_eq_eco1,period_ns,1
belitung_eq_eco1,power_mw,307.218
belitung_eq_eco1,setup_slack_ns,0.092294
belitung_eq_eco1,synth_cells,22642
belitung_eq_eco1,timed_endpoints,31534
belitung_eq_eco1,wire_length_um,531867
eq_tile,bench_triples_per_kcycle,23272
eq_tile,cell_area_um2,3678.58
eq_tile,core_area_um2,5915.4
eq_tile,die_area_um2,6269.4
eq_tile,excepted_endpoints,0
eq_tile,exceptions,2
eq_tile,hold_slack_ns,0.007611
eq_tile,period_ns,1
eq_tile,power_mw,10.3938
eq_tile,setup_slack_ns,0.03484
eq_tile,synth_cells,18791
eq_tile,timed_endpoints,19284
eq_tile,wire_length_um,111496
