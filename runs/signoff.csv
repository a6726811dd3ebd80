name,figure,value
sce,bench_timestep_cycles,3294
sce,synth_cells,55127
