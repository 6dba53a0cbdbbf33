level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells
lpe_lane,synth-1,synthesis,-58.5,-1491.8,,,,1925.2,,10632
lpe_editor,synth-1,synthesis,-102.4,-2095.9,,,,5178.8,,33305
lpe_lane,place-1,placement,35.3,0.0,-3.5,,,2374.4,51.7,12332
lpe_editor,place-1,placement,118.9,0.0,-8.6,,,6243.7,46.7,38019
