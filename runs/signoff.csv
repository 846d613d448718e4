name,figure,value
vesoul_rf,bench_conflict_free_latency_cycles,4
vesoul_rf,bench_conflict_free_sets_per_cycle,1
vesoul_rf,bench_sustained_sets_per_cycle,0.9313
vesoul_rf,bench_virus_end_ns,3049.59
vesoul_rf,bench_virus_idle_bank_cycles,0
vesoul_rf,bench_virus_start_ns,228.92
vesoul_rf,bench_write_wait_max_cycles,19
vesoul_rf,cell_area_um2,9946.49
vesoul_rf,core_area_um2,67932
vesoul_rf,die_area_um2,69072.5
vesoul_rf,excepted_endpoints,102
vesoul_rf,exceptions,14
vesoul_rf,hold_slack_ns,0.006201
vesoul_rf,max_delays_ns,0.943
vesoul_rf,period_ns,0.943
vesoul_rf,power_mw,170.101
vesoul_rf,setup_slack_ns,0.016799
vesoul_rf,synth_cells,62616
vesoul_rf,timed_endpoints,91050
vesoul_rf,wire_length_um,933082
vesoul_rf-eco1,bench_conflict_free_latency_cycles,4
vesoul_rf-eco1,bench_conflict_free_sets_per_cycle,1
vesoul_rf-eco1,bench_sustained_sets_per_cycle,0.9313
vesoul_rf-eco1,bench_virus_end_ns,3049.59
vesoul_rf-eco1,bench_virus_idle_bank_cycles,0
vesoul_rf-eco1,bench_virus_start_ns,228.92
vesoul_rf-eco1,bench_write_wait_max_cycles,19
vesoul_rf-eco1,cell_area_um2,10142.3
vesoul_rf-eco1,core_area_um2,67932
vesoul_rf-eco1,die_area_um2,69072.5
vesoul_rf-eco1,excepted_endpoints,102
vesoul_rf-eco1,exceptions,14
vesoul_rf-eco1,hold_slack_ns,0.00538
vesoul_rf-eco1,max_delays_ns,0.943
vesoul_rf-eco1,period_ns,0.943
vesoul_rf-eco1,power_mw,173.289
vesoul_rf-eco1,setup_slack_ns,0.023704
vesoul_rf-eco1,synth_cells,62515
vesoul_rf-eco1,timed_endpoints,91056
vesoul_rf-eco1,wire_length_um,921040
