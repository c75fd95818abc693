name,figure,value
platte_sae,bench_core_cycles_per_set,2.875
platte_sae,bench_steer_cycles,5
platte_sae,cell_area_um2,988917
platte_sae,core_area_um2,3.88255e+06
platte_sae,die_area_um2,4.05273e+06
platte_sae,excepted_endpoints,5356
platte_sae,exceptions,13
platte_sae,hold_slack_ns,0.036966
platte_sae,max_delays_ns,34
platte_sae,period_ns,8.695
platte_sae,power_mw,51.092
platte_sae,setup_slack_ns,0.314397
platte_sae,synth_cells,55233
platte_sae,timed_endpoints,32474
platte_sae,wire_length_um,3.21781e+06
