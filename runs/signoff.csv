name,figure,value
sce,bench_timestep_cycles,3294
sce,cell_area_um2,7993.56
sce,core_area_um2,33437.5
sce,die_area_um2,35027.5
sce,excepted_endpoints,110
sce,exceptions,10
sce,hold_slack_ns,0.006131
sce,max_delays_ns,0.889
sce,period_ns,0.889
sce,power_mw,105.095
sce,setup_slack_ns,0.023023
sce,synth_cells,55597
sce,timed_endpoints,32882
sce,wire_length_um,481050
