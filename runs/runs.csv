level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells
lpe_lane,synth-1,synthesis,-58.5,-1491.8,,,,1925.2,,10632
lpe_editor,synth-1,synthesis,-102.4,-2095.9,,,,5178.8,,33305
lpe_lane,place-1,placement,35.3,0.0,-3.5,,,2374.4,51.7,12332
lpe_editor,place-1,placement,118.9,0.0,-8.6,,,6243.7,46.7,38019
bootes_lpe,synth-1,synthesis,-126.2,-3142.5,,,,2930.9,,19117
bootes_lpe,place-1,placement,-215.6,,13.4,,,5376.0,84.1,37378
bootes_lpe,place-2,placement,-74.4,-264.3,14.0,,,5486.6,84.2,38920
bootes_lpe,place-3,placement,-78.0,-202.1,14.1,,,5368.3,84.1,37748
bootes_lpe,place-4,placement,27.5,0.0,14.1,,,5426.7,84.2,35774
lpe_lane,cts-1,clock tree,2.6,0.0,-41.1,,,3403.7,57.3,19131
lpe_lane,cts-2,clock tree,15.5,0.0,6.1,,,3481.1,57.7,19898
lpe_lane,route-1,global route,,,,30636,,,,
lpe_lane,cts-3,clock tree,3.6,0.0,6.0,,,3309.3,56.8,18521
lpe_lane,route-2,detailed route,36.0,0.0,6.4,0,0,3389.6,57.2,19337
lpe_lane,route-3,detailed route,35.2,0.0,6.1,0,0,3392.8,57.2,19341
lpe_lane,gds-1,final,35.2,0.0,6.1,0,0,3392.8,57.2,19341
lpe_editor,cts-1,clock tree,87.8,0.0,-15.2,,,6519.5,48.8,42098
lpe_editor,cts-2,clock tree,91.9,0.0,6.0,,,6862.8,51.3,46789
lpe_editor,route-1,detailed route,130.7,0.0,0.6,0,0,6922.9,51.7,47361
lpe_editor,gds-1,final,130.7,0.0,0.6,0,0,6922.9,51.7,47361
lpe_editor,signoff-1,sign-off slack and electrical,145.0,,1.6,,,,,
lpe_lane,signoff-1,sign-off slack and electrical,39.8,,6.1,,,,,
lpe_lane,signoff-2,sign-off slack and electrical,39.8,,5.7,,,,,
bootes_lpe,cts-1,clock tree,,,6.0,,,6046.8,84.7,48517
bootes_lpe,cts-2,clock tree,0.7,0.0,6.0,,,5415.4,84.2,41001
bootes_lpe,route-1,global route,,,,20596,,,,
bootes_lpe,route-2,global route,,,,1,,,,
bootes_lpe,route-3,global route,,,,1,,,,
bootes_lpe,cts-3,clock tree,37.2,0.0,6.0,,,5374.2,84.1,43424
bootes_lpe,route-4,detailed route,-5.2,-5.2,6.9,1,12674,,,
bootes_lpe,cts-4,clock tree,-14.4,-14.4,4.9,,,6167.3,84.8,44690
bootes_lpe,route-5,detailed route,29.6,0.0,6.4,0,0,6364.8,85.0,45502
bootes_lpe,gds-1,final,29.6,0.0,6.4,0,0,6364.8,85.0,45502
bootes_lpe,flat-1,flat timing,53.1,0.0,5.0,,,,,
bootes_lpe,cts-5,clock tree,-16.4,-16.4,5.7,,,6283.5,84.9,46510
bootes_lpe,route-6,detailed route,-6.9,-6.9,6.4,0,0,6514.6,85.1,48690
bootes_lpe,gds-2,final,-6.9,-6.9,6.4,0,0,6514.6,85.1,48690
bootes_lpe,flat-2,flat timing,-6.7,-6.7,5.0,,,,,
bootes_lpe,cts-6,clock tree,-16.4,-16.4,5.7,,,6283.5,84.9,46510
bootes_lpe,route-7,detailed route,79.4,0.0,6.3,0,0,6528.4,85.2,48806
bootes_lpe,gds-3,final,79.4,0.0,6.3,0,0,6528.4,85.2,48806
bootes_lpe,flat-3,flat timing,66.3,0.0,5.0,,,,,
bootes_lpe,flat-4,flat timing,66.3,0.0,5.0,,,,,
lpe_lane,route-4,detailed route,36.8,0.0,8.0,0,1,3204.7,53.8,16729
lpe_lane-final,route-1,detailed route,63.2,0.0,8.7,0,1,3472.6,55.2,18211
lpe_editor-final,cts-1,clock tree,101.4,0.0,6.7,,,6500.9,48.6,40280
lpe_editor-final,route-1,detailed route,134.7,0.0,3.1,0,0,6538.7,48.9,40651
lpe_lane,gds-2,final,42.2,0.0,7.9,0,0,3184.5,52.9,16517
lpe_lane-final,gds-1,final,45.8,0.0,7.9,0,0,3483.3,54.4,18191
lpe_editor,gds-2,final,147.1,0.0,6.0,0,0,6166.4,48.6,38172
lpe_editor-final,gds-1,final,141.2,0.0,6.6,0,0,6466.8,50.9,39834
lpe_lane,gds-3,final,48.7,0.0,8.1,0,0,3215.6,53.1,16883
lpe_lane-final,gds-2,final,57.5,0.0,6.4,0,0,3477.6,54.4,18315
lpe_editor,gds-3,final,144.8,0.0,6.2,0,0,6202.8,49.5,38344
lpe_editor-final,gds-2,final,143.6,0.0,6.5,0,0,6496.4,51.9,40156
lpe_editor,gds-4,final,147.9,0.0,0.9,0,0,6136.1,48.8,37887
lpe_editor-final,gds-3,final,117.7,0.0,7.5,0,0,6465.1,51.4,39881
bootes_lpe,gds-4,final,30.1,0.0,8.9,0,0,6310.0,81.9,47656
bootes_lpe,flat-5,flat timing,25.2,0.0,6.7,,,,,
bootes_lpe,gds-5,final,45.6,0.0,7.1,0,0,6632.2,82.1,53325
bootes_lpe,gds-6,final,69.0,0.0,11.0,0,0,6185.9,81.8,47334
bootes_lpe,flat-6,flat timing,59.4,0.0,6.7,,,,,
lpe_lane,gds-4,final,43.4,0.0,5.6,0,0,3232.4,53.1,17175
lpe_lane-final,gds-3,final,31.8,0.0,7.7,0,0,3485.0,54.4,18425
lpe_editor,gds-5,final,148.8,0.0,0.1,0,0,6200.0,49.3,38652
lpe_editor-final,gds-4,final,116.8,0.0,7.9,0,0,6529.8,51.9,40570
bootes_lpe,gds-7,final,91.1,0.0,8.3,0,0,6347.1,81.9,49040
bootes_lpe,flat-7,flat timing,74.7,0.0,5.6,,,,,
bootes_lpe,gds-8,final,33.6,0.0,3.9,0,0,6284.6,81.8,48140
bootes_lpe,flat-8,flat timing,33.3,0.0,5.6,,,,,
bootes_lpe,gds-9,final,40.6,0.0,9.6,0,0,6332.6,81.9,49131
bootes_lpe,flat-9,flat timing,22.5,0.0,5.6,,,,,
