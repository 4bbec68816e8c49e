name,figure,value
cdu,bench_hot_visits_per_cycle,12.006
cdu,cell_area_um2,6354.43
cdu,core_area_um2,287444
cdu,die_area_um2,289947
cdu,excepted_endpoints,6882
cdu,exceptions,8
cdu,hold_slack_ns,0.016661
cdu,max_delays_ns,4.909
cdu,period_ns,0.909
cdu,power_mw,432.663
cdu,setup_slack_ns,0.020604
cdu,synth_cells,24722
cdu,timed_endpoints,24742
cdu,wire_length_um,840334
cdu-eco_a,bench_hot_visits_per_cycle,12.006
cdu-eco_a,cell_area_um2,6377.7
cdu-eco_a,core_area_um2,287444
cdu-eco_a,die_area_um2,289947
cdu-eco_a,eco_cells_changed,178
cdu-eco_a,excepted_endpoints,6907
cdu-eco_a,exceptions,8
cdu-eco_a,hold_slack_ns,0.014138
cdu-eco_a,max_delays_ns,4.909
cdu-eco_a,period_ns,0.909
cdu-eco_a,power_mw,432.926
cdu-eco_a,setup_slack_ns,0.020758
cdu-eco_a,synth_cells,24881
cdu-eco_a,timed_endpoints,24849
cdu-eco_a,wire_length_um,845422
cdu-eco_ab,bench_hot_visits_per_cycle,12.006
cdu-eco_ab,cell_area_um2,6381.75
cdu-eco_ab,core_area_um2,287444
cdu-eco_ab,die_area_um2,289947
cdu-eco_ab,eco_cells_changed,32
cdu-eco_ab,excepted_endpoints,6913
cdu-eco_ab,exceptions,8
cdu-eco_ab,hold_slack_ns,0.000981
cdu-eco_ab,max_delays_ns,4.909
cdu-eco_ab,period_ns,0.909
cdu-eco_ab,power_mw,432.937
cdu-eco_ab,setup_slack_ns,0.02045
cdu-eco_ab,synth_cells,24796
cdu-eco_ab,timed_endpoints,24867
cdu-eco_ab,wire_length_um,846706
cdu_cluster,bench_hot_visits_per_cycle,12.006
cdu_cluster,cell_area_um2,13331.4
cdu_cluster,core_area_um2,27042.7
cdu_cluster,die_area_um2,27759.3
cdu_cluster,excepted_endpoints,0
cdu_cluster,exceptions,2
cdu_cluster,hold_slack_ns,0.004186
cdu_cluster,period_ns,0.909
cdu_cluster,power_mw,69.9953
cdu_cluster,setup_slack_ns,0.029726
cdu_cluster,synth_cells,63186
cdu_cluster,timed_endpoints,87930
cdu_cluster,wire_length_um,367044
cdu_cluster-eco_a,bench_hot_visits_per_cycle,12.006
cdu_cluster-eco_a,cell_area_um2,13346
cdu_cluster-eco_a,core_area_um2,27042.7
cdu_cluster-eco_a,die_area_um2,27759.3
cdu_cluster-eco_a,eco_cells_changed,107
cdu_cluster-eco_a,excepted_endpoints,0
cdu_cluster-eco_a,exceptions,2
cdu_cluster-eco_a,hold_slack_ns,0.004186
cdu_cluster-eco_a,period_ns,0.909
cdu_cluster-eco_a,power_mw,70.0465
cdu_cluster-eco_a,setup_slack_ns,0.021778
cdu_cluster-eco_a,synth_cells,63314
cdu_cluster-eco_a,timed_endpoints,88026
cdu_cluster-eco_a,wire_length_um,369474
