name,figure,value
tempest_rdo,bench_ctu_cycles,3909
tempest_rdo,bench_power_from_ns,27
tempest_rdo,bench_power_to_ns,19621
tempest_rdo,cell_area_um2,27582.9
tempest_rdo,core_area_um2,56362.1
tempest_rdo,die_area_um2,58463.6
tempest_rdo,excepted_endpoints,232
tempest_rdo,exceptions,11
tempest_rdo,hold_slack_ns,0.000669
tempest_rdo,max_delays_ns,10.9412
tempest_rdo,period_ns,0.94117
tempest_rdo,setup_slack_ns,0.001583
tempest_rdo,synth_cells,134406
tempest_rdo,timed_endpoints,147900
tempest_rdo,wire_length_um,1.38943e+06
