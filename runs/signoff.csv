name,figure,value
sce_partition,bench_cycles_per_match,4.00674
sce_partition,bench_ic_per_cycle,4
sce_partition,cell_area_um2,2451.07
sce_partition,core_area_um2,10633.5
sce_partition,die_area_um2,11089.7
sce_partition,excepted_endpoints,0
sce_partition,exceptions,5
sce_partition,hold_slack_ns,0.001622
sce_partition,period_ns,0.941
sce_partition,power_mw,22.8149
sce_partition,setup_slack_ns,0.015013
sce_partition,synth_cells,20210
sce_partition,timed_endpoints,12336
sce_partition,wire_length_um,113277
