run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
bank_first_placement,rqs_bank,synthesis,-162.8,-74201.3,,,,4089.1
bank_first_placement,rqs_bank,detailed placement,0.0,0.0,-10.8,,,4872
bank_first_placement,rqs_bank,trial clock tree,0.0,0.0,3.3,90,,4955
top_first_placement,rqs_sorter,synthesis,-62.1,-3240.8,,,,2120
top_first_placement,rqs_sorter,detailed placement,0.0,0.0,-9.8,0,,2738
top_first_route,rqs_sorter,clock tree,0.0,0.0,10.0,,,3666
top_first_route,rqs_sorter,global route,0.0,0.0,10.0,0,,4196
top_first_route,rqs_sorter,routed and repaired,0.0,0.0,9.8,0,0,4241
top_first_route,rqs_sorter,first whole sign-off,0.0,0.0,9.6,0,0,4336
bank_first_route,rqs_bank,global route with a channel west of the tag column,0.0,0.0,,103,,5068
bank_first_route,rqs_bank,global route with the tag column flush west,0.0,0.0,,19,,
bank_first_route,rqs_bank,first whole sign-off (run 2),0.0,0.0,9.1,2,0,5007
bank_first_route,rqs_bank,final whole sign-off (run 4),0.0,0.0,8.0,1,0,5020
top_first_route,rqs_sorter,second whole sign-off,0.0,0.0,4.3,0,1987,4404
top_first_route,rqs_sorter,third whole sign-off,0.0,0.0,4.3,0,1987,4404
