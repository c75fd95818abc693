name,figure,value
platte_sae,bench_core_cycles_per_set,2.875
platte_sae,bench_steer_cycles,5
platte_sae,cell_area_um2,1.03617e+06
platte_sae,core_area_um2,3.88255e+06
platte_sae,die_area_um2,4.05273e+06
platte_sae,excepted_endpoints,5392
platte_sae,exceptions,13
platte_sae,hold_slack_ns,0.022441
platte_sae,max_delays_ns,34.6
platte_sae,period_ns,8.695
platte_sae,power_mw,54.4865
platte_sae,setup_slack_ns,0.424565
platte_sae,synth_cells,55844
platte_sae,timed_endpoints,32998
platte_sae,wire_length_um,3.26517e+06
