name,figure,value
siskin_uoc,bench_uops_per_cycle,10.67
siskin_uoc,cell_area_um2,4053.63
siskin_uoc,core_area_um2,155943
siskin_uoc,die_area_um2,156487
siskin_uoc,excepted_endpoints,428
siskin_uoc,exceptions,7
siskin_uoc,hold_slack_ns,0.009193
siskin_uoc,max_delays_ns,18.4161
siskin_uoc,period_ns,0.833
siskin_uoc,power_mw,229.728
siskin_uoc,setup_slack_ns,0.001313
siskin_uoc,synth_cells,24152
siskin_uoc,timed_endpoints,28326
siskin_uoc,wire_length_um,721283
siskin_uoc-b0-layout,bench_uops_per_cycle,10.67
siskin_uoc-b0-layout,cell_area_um2,4060.37
siskin_uoc-b0-layout,core_area_um2,155943
siskin_uoc-b0-layout,die_area_um2,156487
siskin_uoc-b0-layout,excepted_endpoints,432
siskin_uoc-b0-layout,exceptions,7
siskin_uoc-b0-layout,hold_slack_ns,0.008281
siskin_uoc-b0-layout,max_delays_ns,18.4161
siskin_uoc-b0-layout,period_ns,0.833
siskin_uoc-b0-layout,power_mw,229.749
siskin_uoc-b0-layout,setup_slack_ns,0.001607
siskin_uoc-b0-layout,synth_cells,24168
siskin_uoc-b0-layout,timed_endpoints,28338
siskin_uoc-b0-layout,wire_length_um,723521
uoc_bank,bench_uops_per_cycle,10.67
uoc_bank,cell_area_um2,8480.18
uoc_bank,core_area_um2,22168.6
uoc_bank,die_area_um2,23587.2
uoc_bank,excepted_endpoints,0
uoc_bank,exceptions,1
uoc_bank,hold_slack_ns,0.001607
uoc_bank,period_ns,0.833
uoc_bank,power_mw,47.8241
uoc_bank,setup_slack_ns,0.006062
uoc_bank,synth_cells,35843
uoc_bank,timed_endpoints,51122
uoc_bank,wire_length_um,357236
uoc_bank-b0-layout,bench_uops_per_cycle,10.67
uoc_bank-b0-layout,cell_area_um2,8483.82
uoc_bank-b0-layout,core_area_um2,22168.6
uoc_bank-b0-layout,die_area_um2,23587.2
uoc_bank-b0-layout,excepted_endpoints,0
uoc_bank-b0-layout,exceptions,1
uoc_bank-b0-layout,hold_slack_ns,0.001907
uoc_bank-b0-layout,period_ns,0.833
uoc_bank-b0-layout,power_mw,47.8134
uoc_bank-b0-layout,setup_slack_ns,0.007098
uoc_bank-b0-layout,synth_cells,35931
uoc_bank-b0-layout,timed_endpoints,51122
uoc_bank-b0-layout,wire_length_um,355519
uoc_delivery,bench_uops_per_cycle,10.67
uoc_delivery,cell_area_um2,6722.39
uoc_delivery,core_area_um2,15781.2
uoc_delivery,die_area_um2,16070.4
uoc_delivery,excepted_endpoints,0
uoc_delivery,exceptions,1
uoc_delivery,hold_slack_ns,0.005188
uoc_delivery,period_ns,0.833
uoc_delivery,power_mw,25.0353
uoc_delivery,setup_slack_ns,0.003857
uoc_delivery,synth_cells,32939
uoc_delivery,timed_endpoints,34264
uoc_delivery,wire_length_um,497391
