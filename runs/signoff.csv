name,figure,value
lfe_partition,bench_depth_to_remap_cycles,6
lfe_partition,bench_key_to_result_cycles,14
lfe_partition,bench_lookups_per_cycle,4
lfe_partition,bench_move_full_load_cycles,2832
lfe_partition,bench_nexthop_write_mgmt_cycles,9
lfe_partition,bench_virus_lookups_per_cycle,3.967
lfe_partition,bench_virus_moves,4
lfe_partition,cell_area_um2,3426.59
lfe_partition,core_area_um2,15519.5
lfe_partition,die_area_um2,16615.3
lfe_partition,excepted_endpoints,0
lfe_partition,exceptions,2
lfe_partition,hold_slack_ns,0.007453
lfe_partition,period_ns,1.176
lfe_partition,power_mw,15.5016
lfe_partition,setup_slack_ns,0.137688
lfe_partition,synth_cells,15515
lfe_partition,timed_endpoints,34394
lfe_partition,wire_length_um,193438
lfe_top,bench_depth_to_remap_cycles,6
lfe_top,bench_key_to_result_cycles,14
lfe_top,bench_lookups_per_cycle,4
lfe_top,bench_move_full_load_cycles,2832
lfe_top,bench_nexthop_write_mgmt_cycles,9
lfe_top,bench_virus_lookups_per_cycle,3.967
lfe_top,bench_virus_moves,4
lfe_top,cell_area_um2,8337.51
lfe_top,core_area_um2,120787
lfe_top,die_area_um2,173765
lfe_top,excepted_endpoints,23614
lfe_top,exceptions,14
lfe_top,hold_slack_ns,0.009835
lfe_top,max_delays_ns,23.0919
lfe_top,period_ns,1.176
lfe_top,power_mw,83.827
lfe_top,setup_slack_ns,0.09701
lfe_top,synth_cells,41754
lfe_top,timed_endpoints,71442
lfe_top,wire_length_um,609039
lfe_top_high_water,bench_depth_to_remap_cycles,6
lfe_top_high_water,bench_key_to_result_cycles,14
lfe_top_high_water,bench_lookups_per_cycle,4
lfe_top_high_water,bench_move_full_load_cycles,2832
lfe_top_high_water,bench_nexthop_write_mgmt_cycles,9
lfe_top_high_water,bench_virus_lookups_per_cycle,3.967
lfe_top_high_water,bench_virus_moves,4
lfe_top_high_water,cell_area_um2,8405.01
lfe_top_high_water,core_area_um2,120787
lfe_top_high_water,die_area_um2,173765
lfe_top_high_water,eco_cells_over_budget,170.5
lfe_top_high_water,excepted_endpoints,23776
lfe_top_high_water,exceptions,14
lfe_top_high_water,hold_slack_ns,0.007785
lfe_top_high_water,max_delays_ns,23.0934
lfe_top_high_water,period_ns,1.176
lfe_top_high_water,power_mw,83.9465
lfe_top_high_water,setup_slack_ns,0.092945
lfe_top_high_water,synth_cells,41965
lfe_top_high_water,timed_endpoints,71928
lfe_top_high_water,wire_length_um,620690
lfe_top_nexthop_access,bench_depth_to_remap_cycles,6
lfe_top_nexthop_access,bench_key_to_result_cycles,14
lfe_top_nexthop_access,bench_lookups_per_cycle,4
lfe_top_nexthop_access,bench_move_full_load_cycles,2832
lfe_top_nexthop_access,bench_nexthop_stall_mgmt_cycles,9
lfe_top_nexthop_access,bench_nexthop_write_mgmt_cycles,9
lfe_top_nexthop_access,bench_virus_lookups_per_cycle,3.967
lfe_top_nexthop_access,bench_virus_moves,4
lfe_top_nexthop_access,cell_area_um2,8417.47
lfe_top_nexthop_access,core_area_um2,120787
lfe_top_nexthop_access,die_area_um2,173765
lfe_top_nexthop_access,eco_cells_over_budget,603
lfe_top_nexthop_access,excepted_endpoints,23778
lfe_top_nexthop_access,exceptions,14
lfe_top_nexthop_access,hold_slack_ns,0.007813
lfe_top_nexthop_access,max_delays_ns,23.0935
lfe_top_nexthop_access,period_ns,1.176
lfe_top_nexthop_access,power_mw,83.9715
lfe_top_nexthop_access,setup_slack_ns,0.092596
lfe_top_nexthop_access,synth_cells,41767
lfe_top_nexthop_access,timed_endpoints,71934
lfe_top_nexthop_access,wire_length_um,625695
