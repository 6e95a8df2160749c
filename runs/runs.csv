run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,commit
top_place_01,top,place,-850.1,-112078,-5.7,0,,83393,e632dd7
top_place_02a,top,place,-391.1,-83365,-5.5,,,85159,0c92da2
top_place_02b,top,place,-36.8,-370,-5.7,22747,,85254,0c92da2
top_place_02c,top,place,-7.4,-7.4,-5.1,0,,85190,0c92da2
lane_place_01,lane,place,13.6,0,-5.4,0,,,d4b07d1
lane_cts_01,lane,cts,26.2,0,3.6,,,10375,e632dd7
lane_route_01,lane,route,94.2,0,10.5,0,0,10443,e632dd7
lane_route_02,lane,route,46.9,0,11.6,0,0,10477,e632dd7
lane_route_03,lane,route,48.0,0,11.3,0,0,10772,8aa97e4
top_place_03a,top,place,42.7,0,-5.7,1245,,88390,1076a28
top_place_03b,top,place,29.7,0,-5.8,1025,,88486,1076a28
lane_route_04,lane,route,45.0,0,11.0,0,0,10803,76f745b
top_cts_01,top,cts,-34.0,-160,9.6,,,89501,76f745b
top_route_01,top,route,-91.7,-251,7.1,0,104,90293,76f745b
lane_signoff_01,lane,signoff,54.5,0,10.5,0,0,4400,a1e7520
top_route_02a,top,route,-101.9,-279.0,4.4,0,0,90227,ce09809
top_route_02b,top,global_route,-81.6,-1287.5,5.6,0,,,ce09809
top_route_02c,top,route,-44.2,-131.2,3.8,0,0,90374,ce09809
top_route_03,top,route,6.1,0,9.2,0,0,90370,a8b2dcd
top_route_04a,top,route,7.9,0,11.7,0,0,90486,d2fe974
top_route_04b,top,route,15.4,0,10.8,0,0,90574,801838c
top_route_04c,top,route,21.0,0,5.7,0,0,90156,f97086c
top_route_05,top,route,20.9,0,12.1,0,0,90193,b39318a
lane_signoff_02,lane,signoff,54.5,0,10.5,0,0,4400,65d121b
top_signoff_01,top,signoff,17.8,0,5.3,0,0,9999,b39318a
make_signoff_01,lane,signoff,54.5,0,10.5,0,0,4400,53a427a
make_signoff_01,top,signoff,12.0,0,10.3,0,0,10394,53a427a
release_1_0,lane,signoff,54.5,0,10.5,0,0,4400,53a427a
release_1_0,top,signoff,12.0,0,10.3,0,0,10394,53a427a
make_signoff_02a,lane,signoff,88.0,0,7.9,0,0,4429,bfd2e3c
make_signoff_02a,top,signoff,18.5,0,13.6,0,0,10738,bfd2e3c
make_signoff_02,lane,signoff,88.0,0,7.9,0,0,4429,20fee7f
make_signoff_02,top,signoff,18.5,0,13.6,0,0,10738,20fee7f
release_1_1,lane,signoff,88.0,0,7.9,0,0,4429,20fee7f
release_1_1,top,signoff,18.5,0,13.6,0,0,10738,20fee7f
top_metal_01a,top,metal,7.0,0,14.2,0,0,10738,95cdc38
top_metal_01b,top,metal,7.0,0,14.2,0,0,10738,d6681d4
top_metal_01,top,metal,7.0,0,14.2,0,0,10738,cd3eab4
make_signoff_03,lane,signoff,88.0,0,7.9,0,0,4429,910b61a
make_signoff_03,top,signoff,18.8,0,13.6,0,0,10738,910b61a
release_1_2,lane,signoff,88.0,0,7.9,0,0,4429,910b61a
release_1_2,top,signoff,18.8,0,13.6,0,0,10738,910b61a
power_02,lane,trial,72.9,0,8.0,,,,4e69228
power_02,top,trial,26.2,0,11.9,,,,4e69228
power_03,top,trial,29.8,0,6.9,,,,4e69228
make_signoff_04,lane,signoff,72.9,0,8.0,0,0,4390,ef2a3b3
make_signoff_04,top,signoff,16.4,0,12.3,0,0,10718,ef2a3b3
release_1_3,lane,signoff,72.9,0,8.0,0,0,4390,ef2a3b3
release_1_3,top,signoff,16.4,0,12.3,0,0,10718,ef2a3b3
hold_02_A,top,trial,-10.2,-10.2,12.1,,,90505,2976998
hold_02_D,top,trial,-5.6,-5.6,14.0,,,,2976998
hold_02_F,top,trial,-36.5,-115.2,12.4,,,,2976998
hold_02_G,top,trial,-33.7,-4549.9,12.3,,,,2976998
hold_02_H,top,trial,10.5,0,12.0,,,,2976998
hold_02_I,top,trial,7.2,0,6.4,,,,2976998
hold_02_J,top,trial,7.4,0,12.5,,,,2976998
hold_02_K,top,trial,26.6,0,12.1,,,,2976998
hold_02_L,top,trial,24.7,0,12.2,,,90628,b23e6a2
hold_02_N,top,trial,19.4,0,12.0,,,,b23e6a2
hold_02_O,top,trial,13.4,0,12.2,,,,b23e6a2
hold_02_P,top,trial,5.5,0,14.2,,,,b23e6a2
hold_02_Q,top,trial,21.0,0,14.2,,,,bf3879b
hold_02_R,top,trial,23.1,0,14.2,,,,bf3879b
make_signoff_05,lane,signoff,117.9,0,6.7,0,0,4380,8454654
make_signoff_05,top,signoff,16.8,0,13.9,0,0,10350,8454654
release_1_4,lane,signoff,117.9,0,6.7,0,0,4380,8454654
release_1_4,top,signoff,16.8,0,13.9,0,0,10350,8454654
hold_03_A,top,trial,21.8,0,14.2,,,,78866ee
hold_03_C,top,trial,23.0,0,14.2,,,,78866ee
hold_03_D,top,trial,24.4,0,14.2,,,,78866ee
hold_03_F,top,trial,21.7,0,12.1,,,,78866ee
hold_03_E,top,trial,23.3,0,12.1,,,,78866ee
hold_03_G,top,trial,26.8,0,12.1,,,,78866ee
hold_03_H,top,trial,30.6,0,12.1,,,,78866ee
make_signoff_06,lane,signoff,117.9,0,6.7,0,0,4380,e8df238
make_signoff_06,top,signoff,23.6,0,9.1,0,0,10204,e8df238
release_1_4,lane,signoff,117.9,0,6.7,0,0,4380,e8df238
release_1_4,top,signoff,23.6,0,9.1,0,0,10204,e8df238
clock_02,top,route,15.5,0,12.1,0,0,,b9bc770
make_signoff_07,lane,signoff,117.2,0,6.4,0,0,4345,b9bc770
make_signoff_07,top,signoff,19.1,0,8.0,0,0,9935,b9bc770
release_1_5,lane,signoff,117.2,0,6.4,0,0,4345,b9bc770
bumps_01,top,ir,,,,,,,2392d06
clock_03,top,route,30.9,0,12.1,0,0,,7004b38
make_signoff_08,lane,signoff,118.9,0,9.3,0,0,4471,5a35be3
make_signoff_08,top,signoff,32.1,0,2.8,0,0,10054,5a35be3
release_1_6,lane,signoff,118.9,0,9.3,0,0,4471,5a35be3
release_1_6,top,signoff,32.1,0,2.8,0,0,10054,5a35be3
