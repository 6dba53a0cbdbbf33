name,figure,value
lpe_editor,bench_cycles,386
lpe_editor,bench_editor_latency_cycles,2
lpe_editor,cell_area_um2,6199.97
lpe_editor,core_area_um2,12704.9
lpe_editor,die_area_um2,13261.5
lpe_editor,excepted_endpoints,0
lpe_editor,exceptions,2
lpe_editor,hold_slack_ns,0.002387
lpe_editor,period_ns,0.952
lpe_editor,power_mw,12.3562
lpe_editor,setup_slack_ns,0.145529
lpe_editor,synth_cells,29679
lpe_editor,timed_endpoints,40364
lpe_editor,wire_length_um,247792
lpe_lane,bench_cycles,712
lpe_lane,bench_lane_contexts,12
lpe_lane,bench_lane_cycles_per_descriptor,3
lpe_lane,bench_lane_latency_cycles,12
lpe_lane,cell_area_um2,3232.36
lpe_lane,core_area_um2,19454.7
lpe_lane,die_area_um2,20091.5
lpe_lane,excepted_endpoints,0
lpe_lane,exceptions,2
lpe_lane,hold_slack_ns,0.005215
lpe_lane,period_ns,0.952
lpe_lane,power_mw,61.179
lpe_lane,setup_slack_ns,0.05595
lpe_lane,synth_cells,12435
lpe_lane,timed_endpoints,23968
lpe_lane,wire_length_um,220189
