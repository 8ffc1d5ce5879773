run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
bank_first_placement,rqs_bank,synthesis,-162.8,-74201.3,,,,4089.1
bank_first_placement,rqs_bank,detailed placement,0.0,0.0,-10.8,,,4872
bank_first_placement,rqs_bank,trial clock tree,0.0,0.0,3.3,90,,4955
top_first_placement,rqs_sorter,synthesis,-62.1,-3240.8,,,,2120
top_first_placement,rqs_sorter,detailed placement,0.0,0.0,-9.8,0,,2738
