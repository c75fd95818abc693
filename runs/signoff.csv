name,figure,value
platte_sae,bench_core_cycles_per_set,2.875
platte_sae,bench_steer_cycles,5
