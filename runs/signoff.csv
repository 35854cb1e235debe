name,figure,value
tempest_rdo,bench_ctu_cycles,3928
tempest_rdo,cell_area_um2,27881.3
tempest_rdo,core_area_um2,56362.1
tempest_rdo,die_area_um2,58463.6
tempest_rdo,excepted_endpoints,228
tempest_rdo,exceptions,11
tempest_rdo,hold_slack_ns,0.00465
tempest_rdo,max_delays_ns,10.9412
tempest_rdo,period_ns,0.94117
tempest_rdo,power_mw,112.864
tempest_rdo,setup_slack_ns,0.002963
tempest_rdo,synth_cells,134200
tempest_rdo,timed_endpoints,147822
tempest_rdo,wire_length_um,1.45184e+06
