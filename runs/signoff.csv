name,figure,value
sce,bench_timestep_cycles,3294
sce,cell_area_um2,8076.65
sce,core_area_um2,33437.5
sce,die_area_um2,35027.5
sce,excepted_endpoints,110
sce,exceptions,10
sce,hold_slack_ns,0.009693
sce,max_delays_ns,0.889
sce,period_ns,0.889
sce,power_mw,105.05
sce,setup_slack_ns,0.028096
sce,synth_cells,55974
sce,timed_endpoints,32855
sce,wire_length_um,475459
