name,figure,value
pekan_sce,bench_cycles_per_match,4.00683
pekan_sce,bench_ic_per_cycle,4
pekan_sce,cell_area_um2,8381.88
pekan_sce,core_area_um2,78645.9
pekan_sce,die_area_um2,79866.2
pekan_sce,excepted_endpoints,266
pekan_sce,exceptions,38
pekan_sce,hold_slack_ns,0.008157
pekan_sce,match_interval_ratio,1.00171
pekan_sce,max_delays_ns,10.941
pekan_sce,period_ns,0.941
pekan_sce,power_mw,142.045
pekan_sce,setup_slack_ns,0.000983
pekan_sce,synth_cells,45350
pekan_sce,timed_endpoints,67901
pekan_sce,wire_length_um,588877
sce_partition,bench_cycles_per_match,4.00683
sce_partition,bench_ic_per_cycle,4
sce_partition,cell_area_um2,2450.45
sce_partition,core_area_um2,10633.5
sce_partition,die_area_um2,11089.7
sce_partition,excepted_endpoints,0
sce_partition,exceptions,4
sce_partition,hold_slack_ns,0.010376
sce_partition,period_ns,0.941
sce_partition,power_mw,22.8564
sce_partition,setup_slack_ns,0.015382
sce_partition,synth_cells,16819
sce_partition,timed_endpoints,14121
sce_partition,wire_length_um,111890
