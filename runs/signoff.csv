name,figure,value
belitung_eq,bench_triples_per_kcycle,23272
belitung_eq,cell_area_um2,4422.03
belitung_eq,core_area_um2,82640.6
belitung_eq,die_area_um2,84082.7
belitung_eq,excepted_endpoints,2160
belitung_eq,exceptions,18
belitung_eq,hold_slack_ns,0.006577
belitung_eq,max_delays_ns,1
belitung_eq,period_ns,1
belitung_eq,power_mw,302.856
belitung_eq,setup_slack_ns,0.032819
belitung_eq,synth_cells,22737
belitung_eq,timed_endpoints,31584
belitung_eq,wire_length_um,524332
eq_tile,bench_triples_per_kcycle,23272
eq_tile,cell_area_um2,3537.12
eq_tile,core_area_um2,5915.4
eq_tile,die_area_um2,6269.4
eq_tile,excepted_endpoints,0
eq_tile,exceptions,2
eq_tile,hold_slack_ns,0.006508
eq_tile,period_ns,1
eq_tile,power_mw,9.93914
eq_tile,setup_slack_ns,0.035663
eq_tile,synth_cells,18791
eq_tile,timed_endpoints,19324
eq_tile,wire_length_um,115170
