name,figure,value
uoc_bank,bench_uops_per_cycle,10.67
uoc_bank,cell_area_um2,8726.36
uoc_bank,core_area_um2,25261.9
uoc_bank,die_area_um2,26697.6
uoc_bank,excepted_endpoints,0
uoc_bank,exceptions,1
uoc_bank,hold_slack_ns,0.004811
uoc_bank,period_ns,0.833
uoc_bank,setup_slack_ns,-0.017351
uoc_bank,synth_cells,35843
uoc_bank,timed_endpoints,51122
uoc_bank,wire_length_um,489119
uoc_delivery,bench_uops_per_cycle,10.67
uoc_delivery,cell_area_um2,6553.29
uoc_delivery,core_area_um2,15781.2
uoc_delivery,die_area_um2,16070.4
uoc_delivery,excepted_endpoints,0
uoc_delivery,exceptions,1
uoc_delivery,hold_slack_ns,0.004362
uoc_delivery,period_ns,0.833
uoc_delivery,power_mw,25.0911
uoc_delivery,setup_slack_ns,0.002088
uoc_delivery,synth_cells,32939
uoc_delivery,timed_endpoints,34264
uoc_delivery,wire_length_um,421948
