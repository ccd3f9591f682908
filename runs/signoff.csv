name,figure,value
kielder_mra,bench_descriptors_per_cycle,1
kielder_mra,bench_latency_cycles,11
kielder_mra,bench_mbist_cycles,10797
kielder_mra,cell_area_um2,12006.3
kielder_mra,core_area_um2,38069.1
kielder_mra,die_area_um2,39880.5
kielder_mra,excepted_endpoints,17748
kielder_mra,exceptions,20
kielder_mra,hold_slack_ns,0.004885
kielder_mra,max_delays_ns,10.941
kielder_mra,period_ns,0.941
kielder_mra,power_mw,148.586
kielder_mra,setup_slack_ns,0.006109
kielder_mra,synth_cells,66685
kielder_mra,timed_endpoints,182995
kielder_mra,wire_length_um,729767
