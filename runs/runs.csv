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
bank_m4_pads,rqs_bank,whole sign-off with one-cut supply vias,0.0,0.0,8.2,,0,3461.1
top_east_end,rqs_sorter,run 1 global route with the SRAMs facing each other,-320.8,-248031.1,-202.7,40,,
top_east_end,rqs_sorter,run 2 detailed placement with a region (failed),,,,,,
top_east_end,rqs_sorter,run 5 global route with the cells moved back,0.0,0.0,10.0,31,,
top_east_end,rqs_sorter,run 5 routed and repaired,0.0,0.0,8.5,,0,
top_east_end,rqs_sorter,run 5 whole sign-off,0.0,0.0,7.9,,0,4092.9
final_signoff,rqs_bank,make signoff at 632a869,0.0,0.0,11.8,,0,3492.4
final_signoff,rqs_sorter,make signoff at 632a869,0.0,0.0,8.9,,0,4090.7
final_signoff,rqs_bank,release run at 02d9bbb,0.0,0.0,11.8,,0,3492.4
final_signoff,rqs_sorter,release run at 02d9bbb,0.0,0.0,8.9,,0,4090.7
eco_1_1,rqs_sorter-eco,trial with random-word cones (equiv and gatesim failed),0.0,0.0,8.9,,0,4090.6
eco_1_1,rqs_sorter-eco,make signoff at 8479bd8 (proved cones),0.0,0.0,8.9,,0,4091.8
grade_900mhz_trial,rqs_bank_900mhz,detailed placement at 1.111 ns,0.0,0.0,-9.6,,,
grade_900mhz_trial,rqs_sorter_900mhz,detailed placement at 1.111 ns (func),-296.4,,-10.6,,,
grade_900mhz_trial,rqs_bank_900mhz,routed trial (sign-off timing only),0.0,0.0,11.4,,,
grade_900mhz_trial,rqs_sorter_900mhz,routed trial (sign-off timing only),-25.7,-25.7,10.4,,,
grade_900mhz_east_end,rqs_sorter_900mhz,run 1 density 0.95 (global route failed),,,,25291,,
grade_900mhz_east_end,rqs_sorter_900mhz,run 3 region with timing-driven placement (routed),0.0,0.0,,0,,
grade_900mhz_east_end,rqs_sorter_900mhz,run 4 region without timing-driven placement (routed),0.0,0.0,,0,,
grade_900mhz_signoff,rqs_bank_900mhz,make signoff at d9e7cd3,0.0,0.0,11.4,,0,3471.1
grade_900mhz_signoff,rqs_sorter_900mhz,make signoff at d9e7cd3,0.0,0.0,7.9,,0,4056.8
grade_900mhz_signoff,rqs_bank_900mhz,release run at f30492d,0.0,0.0,11.4,,0,3471.1
grade_900mhz_signoff,rqs_sorter_900mhz,release run at f30492d (failed on the bench's run),0.0,0.0,7.9,,0,4056.8
bench_list_bound,rqs_bank,make signoff at 47fc976 (fixed bench),0.0,0.0,11.8,,0,3492.4
bench_list_bound,rqs_sorter,make signoff at 47fc976 (fixed bench),0.0,0.0,8.9,,0,4090.7
bench_list_bound,rqs_sorter-eco,make signoff at 47fc976 (fixed bench),0.0,0.0,8.9,,0,4091.8
bench_list_bound,rqs_bank_900mhz,make signoff at 47fc976 (fixed bench),0.0,0.0,11.4,,0,3471.1
bench_list_bound,rqs_sorter_900mhz,make signoff at 47fc976 (fixed bench),0.0,0.0,7.9,,0,4056.8
bench_list_bound,rqs_bank_900mhz,release run at 24bf300,0.0,0.0,11.4,,0,3471.1
bench_list_bound,rqs_sorter_900mhz,release run at 24bf300,0.0,0.0,7.9,,0,4056.8
derivative_64_first_pass,rqs_bank_64,final trial at 1307 sites (layout extraction),0.0,0.0,9.1,,,
derivative_64_first_pass,rqs_bank_64,final at 1340 sites with 5-bit sets (layout extraction),0.0,0.0,8.3,,,
derivative_64_first_pass,rqs_bank_64,final at 1340 sites with 4-bit sets (layout extraction),0.0,0.0,9.3,,,
derivative_64_first_pass,rqs_sorter_64,detailed route with the 1.x M7 offset (failed),,,,8,163,
derivative_64_first_pass,rqs_sorter_64,detailed route with the M7 offset of 3.656 um,,,,8,0,
derivative_64_signoff,rqs_bank_64,make signoff at 849952c,0.0,0.0,5.8,,0,2694.4
derivative_64_signoff,rqs_sorter_64,make signoff at 849952c,0.0,0.0,10.1,,0,4169.1
derivative_64_signoff,rqs_bank,make signoff at 849952c (byte for byte as 47fc976),0.0,0.0,11.8,,0,3492.4
derivative_64_signoff,rqs_sorter,make signoff at 849952c (byte for byte as 47fc976),0.0,0.0,8.9,,0,4090.7
derivative_64_signoff,rqs_sorter-eco,make signoff at 849952c (byte for byte as 47fc976),0.0,0.0,8.9,,0,4091.8
derivative_64_signoff,rqs_bank_900mhz,make signoff at 849952c (byte for byte as 47fc976),0.0,0.0,11.4,,0,3471.1
derivative_64_signoff,rqs_sorter_900mhz,make signoff at 849952c (byte for byte as 47fc976),0.0,0.0,7.9,,0,4056.8
derivative_64_signoff,rqs_bank_64,release run at 95de089,0.0,0.0,5.8,,0,2694.4
derivative_64_signoff,rqs_sorter_64,release run at 95de089,0.0,0.0,10.1,,0,4169.1
eco_1_2,rqs_bank-eco2,fill edit at layout extraction (compare loop missed),-339.4,,12.5,,,
eco_1_2,rqs_bank-eco2,stay edit first placement at layout extraction (set counter missed),-28.1,,12.5,,,
eco_1_2,rqs_bank-eco2,stay edit as built at layout extraction,0.0,0.0,12.5,,0,
eco_1_2_signoff,rqs_bank-eco2,make signoff at f44f1ec,0.0,0.0,11.8,,0,3493.3
eco_1_2_signoff,rqs_sorter-eco2,make signoff at f44f1ec,0.0,0.0,8.9,,0,4091.8
eco_1_2_signoff,rqs_bank-eco2,release run at 3a4b57f,0.0,0.0,11.8,,0,3493.3
eco_1_2_signoff,rqs_sorter-eco2,release run at 3a4b57f,0.0,0.0,8.9,,0,4091.8
grade_2_1,rqs_bank_900mhz,first layout of the 1.2 copy at layout extraction,0.0,0.0,7.3,,,3528.2
grade_2_1,rqs_bank_900mhz,development sign-off of the 1.2 copy,0.0,0.0,8.5,,0,3528.2
grade_2_1,rqs_sorter_900mhz,development sign-off of the 1.2 copy,0.0,0.0,8.6,,0,4089.3
grade_2_1_signoff,rqs_bank_900mhz,make signoff at 83a68d1,0.0,0.0,8.5,,0,3528.2
grade_2_1_signoff,rqs_sorter_900mhz,make signoff at 83a68d1,0.0,0.0,8.6,,0,4089.3
grade_2_1_signoff,rqs_bank_900mhz,release run at df2ebd7,0.0,0.0,8.5,,0,3528.2
grade_2_1_signoff,rqs_sorter_900mhz,release run at df2ebd7,0.0,0.0,8.6,,0,4089.3
derivative_3_1,rqs_bank_64,first layout of the 1.2 copy at layout extraction,0.0,0.0,10.7,,,2698.0
derivative_3_1,rqs_bank_64,development sign-off of the 1.2 copy,0.0,0.0,5.3,,0,2698.0
derivative_3_1,rqs_sorter_64,development sign-off of the 1.2 copy,0.0,0.0,7.8,,0,4080.5
derivative_3_1_signoff,rqs_bank_64,make signoff at 7f15867,0.0,0.0,5.3,,0,2698.0
derivative_3_1_signoff,rqs_sorter_64,make signoff at 7f15867,0.0,0.0,7.8,,0,4080.5
derivative_3_1_signoff,rqs_bank_64,release run at 29ef692,0.0,0.0,5.3,,0,2698.0
derivative_3_1_signoff,rqs_sorter_64,release run at 29ef692,0.0,0.0,7.8,,0,4080.5
release_1_3,rqs_bank,development sign-off of the repaired sources,0.0,0.0,6.5,,0,3489.1
release_1_3,rqs_sorter,first layout: sign-off PASS but flat output budget 792.6 of 750 ps,0.0,0.0,,,0,
release_1_3,rqs_sorter_64,first layout: flat output budget 761.4 of 750 ps (layout extraction),0.0,0.0,,,,
release_1_3,rqs_sorter,east end region placement: output share 726.7 ps (layout extraction),0.0,0.0,,,,
release_1_3,rqs_sorter_64,east end region placement: output share 937.4 ps (layout extraction),0.0,0.0,,,,
release_1_3,rqs_sorter_64,move-back without timing-driven placement: share 741.4 ps and scan out minimum share -0.6 ps,0.0,0.0,,,,
release_1_3,rqs_sorter,repair held to output budgets: development sign-off,0.0,0.0,8.1,,0,4112.3
release_1_3,rqs_sorter_64,repair held to output budgets: development sign-off,0.0,0.0,10.6,,0,4260.6
release_1_3,rqs_bank_900mhz,development sign-off of the repaired sources,0.0,0.0,8.5,,0,3528.2
release_1_3,rqs_sorter_900mhz,development sign-off of the repaired sources,0.0,0.0,9.0,,0,4115.8
release_1_3,rqs_bank_64,development sign-off of the repaired sources,0.0,0.0,5.3,,0,2698.0
release_1_3,rqs_bank,make signoff --release at 6b8a286,0.0,0.0,6.5,,0,3489.1
release_1_3,rqs_sorter,make signoff --release at 6b8a286,0.0,0.0,8.1,,0,4112.3
release_1_3,rqs_bank_900mhz,make signoff --release at 6b8a286,0.0,0.0,8.5,,0,3528.2
release_1_3,rqs_sorter_900mhz,make signoff --release at 6b8a286,0.0,0.0,9.0,,0,4115.8
release_1_3,rqs_bank_64,make signoff --release at 6b8a286,0.0,0.0,5.3,,0,2698.0
release_1_3,rqs_sorter_64,make signoff --release at 6b8a286,0.0,0.0,10.6,,0,4260.6
