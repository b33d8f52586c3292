name,figure,value
noc_fabric,bench_buffered_hop_cycles,3
noc_fabric,bench_bypass_hop_cycles,3
noc_fabric,bench_cycles,3595
noc_fabric,bench_display_cycles,5
noc_fabric,bench_half_end_ns,2208.4
noc_fabric,bench_half_start_ns,279.5
noc_fabric,bench_idle_end_ns,2217.1
noc_fabric,bench_idle_start_ns,399.5
noc_fabric,bench_link_flits_per_kcycle,1000
noc_fabric,bench_single_class_flits_per_kcycle,800
noc_fabric,bench_workload_end_ns,2568.4
noc_fabric,bench_workload_start_ns,370.4
noc_fabric,cell_area_um2,4277.64
noc_fabric,core_area_um2,103350
noc_fabric,die_area_um2,104930
noc_fabric,excepted_endpoints,104
noc_fabric,exceptions,7
noc_fabric,hold_slack_ns,0.005149
noc_fabric,max_delays_ns,10.909
noc_fabric,period_ns,0.909
noc_fabric,power_mw,142.172
noc_fabric,setup_slack_ns,-0.081441
noc_fabric,synth_cells,22729
noc_fabric,timed_endpoints,33640
noc_fabric,wire_length_um,377590
router_tile,bench_cycles,3240
router_tile,bench_half_end_ns,1114.5
router_tile,bench_half_start_ns,205.5
router_tile,bench_idle_end_ns,1085.5
router_tile,bench_idle_start_ns,176.5
router_tile,bench_link_flits_per_kcycle,1000
router_tile,bench_single_class_flits_per_kcycle,800
router_tile,bench_workload_end_ns,932.7
router_tile,bench_workload_flits_per_kcycle,3375
router_tile,bench_workload_start_ns,205.5
router_tile,cell_area_um2,4980.66
router_tile,core_area_um2,9395.42
router_tile,die_area_um2,9818.83
router_tile,excepted_endpoints,0
router_tile,exceptions,1
router_tile,hold_slack_ns,0.005535
router_tile,period_ns,0.909
router_tile,power_mw,16.0012
router_tile,setup_slack_ns,0.010312
router_tile,synth_cells,22641
router_tile,timed_endpoints,39349
router_tile,wire_length_um,239641
