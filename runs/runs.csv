run,date,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,utilization_pct,cells,wns_fast_ns,hold_fast_ns,hold_share_pct,run_time_s
place-1,2026-12-19,uncommitted,map_lane,4_place,1.198,0.000,-0.203,0,not run,150071,52.25,7619,,,,
place-2,2026-12-19,uncommitted,asarum_map,1_floorplan failed,,,,,not run,,,,,,,
place-3,2026-12-19,uncommitted,map_lane,4_place,1.198,0.000,-0.203,0,not run,150071,52.25,7619,,,,
place-3,2026-12-19,uncommitted,asarum_map,4_place,0.650,0.000,-0.199,0,not run,145040,83.02,5924,,,,
place-4,2026-12-19,uncommitted,map_lane,4_place,1.237,0.000,-0.209,0,not run,150466,52.28,7701,,,,
place-4,2026-12-19,uncommitted,asarum_map,4_place,-0.705,-1.409,-0.197,0,not run,145716,83.03,5877,,,,
place-5,2026-12-19,uncommitted,map_lane,4_place,1.030,0.000,-0.200,0,not run,149893,52.26,7629,,,,
place-5,2026-12-19,uncommitted,asarum_map,4_place,0.409,0.000,-0.199,0,not run,150178,83.12,6745,,,,
place-6,2026-12-19,uncommitted,map_lane,4_place,1.750,0.000,-0.172,0,not run,150492,52.26,7569,,,,
place-6,2026-12-19,uncommitted,asarum_map,4_place,0.645,0.000,-0.198,0,not run,148924,83.09,6605,,,,
cts-1,2026-12-19,uncommitted,map_lane,5_cts,1.522,0.000,0.313,,not run,158263,53.03,8201,2.776,0.101,0.22,4
cts-2,2026-12-19,uncommitted,map_lane,5_cts,1.259,0.000,0.292,,not run,168162,54.02,8918,2.972,0.092,6.34,4
cts-3,2026-12-19,uncommitted,map_lane,5_cts,1.673,0.000,0.141,,not run,162031,53.41,8547,3.145,0.097,2.33,4
route-1,2026-12-19,uncommitted,map_lane,6_route,1.648,0.000,0.232,0,0,164704,53.68,8877,3.096,0.100,3.38,16
route-1,2026-12-19,uncommitted,map_lane,7_finish,1.717,0.000,0.190,0,0,164704,53.68,8877,3.171,0.077,3.38,5
top-1,2026-12-19,uncommitted,asarum_map,6_route failed,,,,70,not run,,,,,,,6
top-1,2026-12-19,uncommitted,asarum_map,7_finish,0.464,0.000,0.166,0,0,162211,83.34,8018,2.319,0.051,2.73,8
route-2,2026-12-19,uncommitted,map_lane,7_finish,1.511,0.000,0.189,0,0,171076,53.69,9232,3.126,0.069,4.24,32
route-2,2026-12-19,uncommitted,map_lane,7_finish,1.697,0.000,0.154,0,0,167992,53.39,8994,3.273,0.066,3.01,32
top-2,2026-12-19,uncommitted,asarum_map,6_route failed,,,,0,not run,,,,,,,62
top-2,2026-12-19,uncommitted,asarum_map,7_finish,-0.207,-0.207,0.086,0,0,162460,83.40,8021,2.302,0.046,3.89,24
top-2,2026-12-19,uncommitted,asarum_map,7_finish,0.704,0.000,0.065,0,0,160524,83.36,7842,2.475,0.049,4.18,25
top-2,2026-12-20,uncommitted,asarum_map,8_finish,0.704,0.000,0.065,0,0,160522,83.36,7842,2.475,0.049,4.18,84
signoff-1,2026-12-20,uncommitted,map_lane,signoff layout and timing,1.595,,0.052,,0,167992,53.39,8994,,,,240
route-3,2026-12-20,uncommitted,map_lane,8_finish,1.572,0.000,0.137,0,0,169969,53.59,9152,3.101,0.057,3.28,51
route-3,2026-12-20,uncommitted,asarum_map,4_place,-0.696,-1.391,-0.199,0,not run,150434,83.17,6850,,,,51
route-3,2026-12-20,uncommitted,asarum_map,6_route failed,,,,3,not run,,,,,,,51
route-4,2026-12-20,uncommitted,map_lane,8_finish,1.547,0.000,0.178,0,0,170372,53.63,9065,3.153,0.077,3.38,90
route-4,2026-12-20,uncommitted,asarum_map,4_place,1.243,0.000,-0.199,0,not run,147672,83.12,6167,,,,90
route-4,2026-12-20,uncommitted,asarum_map,8_finish,0.551,0.000,0.174,0,0,158675,83.33,7522,2.511,0.061,3.62,90
route-5,2026-12-20,uncommitted,map_lane,8_finish,1.385,0.000,0.111,0,0,197935,53.59,10613,3.042,0.051,2.98,66
route-5,2026-12-20,uncommitted,asarum_map,6_route failed,,,,1,not run,,,,,,,66
route-5,2026-12-20,uncommitted,asarum_map,8_finish,0.184,0.000,0.333,0,0,159087,83.51,7585,2.448,0.099,3.38,56
route-5,2026-12-20,uncommitted,map_lane,signoff layout timing drc lvs,1.375,,0.057,,0,197935,53.59,10613,,,,2230
signoff-2,2026-12-20,uncommitted,map_lane,8_finish,1.367,0.000,0.186,,0,197454,53.57,10484,3.106,0.078,2.93,
signoff-2,2026-12-20,uncommitted,map_lane,signoff whole,1.231,,0.069,,0,197454,53.57,10484,3.148,0.069,,3208
signoff-3,2026-12-20,uncommitted,map_lane,8_finish,1.507,0.000,0.162,0,0,197623,53.56,10600,3.105,0.072,3.02,
signoff-3,2026-12-20,uncommitted,asarum_map,4_place,-0.196,-0.390,-0.199,0,not run,147915,83.31,6280,,,,
signoff-3,2026-12-20,uncommitted,asarum_map,8_finish,-0.255,-0.398,0.167,0,0,166192,83.64,8194,2.365,0.025,6.94,
signoff-3,2026-12-20,uncommitted,asarum_map,signoff whole (stopped),-0.233,-0.453,,,,166192,83.64,8194,,,,2400
top-3,2026-12-20,e0ae9f4,asarum_map,4_place,-0.196,-0.390,-0.199,0,not run,147915,83.31,6280,,,,
top-3,2026-12-20,e0ae9f4,asarum_map,8_finish,-0.237,-3.245,0.146,0,0,164619,83.61,8061,2.367,0.021,6.04,
route-6,2026-12-20,767ebb3,map_lane,4_place,1.741,0.000,-0.163,0,not run,184682,52.10,9408,,,,
route-6,2026-12-20,767ebb3,map_lane,8_finish,1.522,0.000,0.156,0,0,199853,53.52,10639,3.143,0.065,2.65,
route-6,2026-12-20,767ebb3,asarum_map,4_place,-0.272,-0.543,-0.199,0,not run,150544,83.39,6582,,,,
route-6,2026-12-20,767ebb3,asarum_map,8_finish,0.220,0.000,0.304,0,0,163135,83.61,8078,2.394,0.102,3.90,
eco-1,2026-12-20,7069f62,map_lane,5_cts,1.494,0.000,0.229,,not run,215828,55.01,13536,2.998,0.098,5.28,
eco-1,2026-12-20,7069f62,map_lane,8_finish,1.491,0.000,0.180,0,0,217557,55.17,13779,3.080,0.074,5.39,
eco-1,2026-12-20,7069f62,asarum_map,5_cts,-0.742,-1.579,0.207,,not run,168489,83.71,9407,1.272,0.068,5.76,
eco-1,2026-12-20,7069f62,asarum_map,8_finish,0.487,0.000,0.075,0,0,178490,83.88,11015,2.436,0.022,9.04,
eco-2,2026-12-20,e116141,asarum_map,5_cts,-1.850,-24.826,0.158,,not run,169750,83.73,9245,1.125,0.093,3.74,
eco-2,2026-12-20,e116141,asarum_map,8_finish,-0.776,-3.724,0.137,0,0,178967,83.89,10683,2.016,0.044,6.49,
stage-timing-1,2026-12-21,ecad29c,asarum_map,8_finish (frozen; func),0.564,0.000,0.324,0,0,163135,83.61,8078,2.394,0.114,3.90,
stage-timing-1,2026-12-21,ecad29c,asarum_map,5_cts (kit update; func),0.171,0.000,0.158,,not run,169750,83.73,9245,2.207,0.099,3.74,
stage-timing-1,2026-12-21,ecad29c,asarum_map,8_finish (kit update; func),0.795,0.000,0.137,0,0,178967,83.89,10683,2.501,0.045,6.49,
fix-1,2026-12-21,c7dfc78,map_lane,8_finish,1.468,0.000,0.187,,0,220727,55.47,14053,3.045,0.076,5.32,
fix-1,2026-12-21,c7dfc78,asarum_map,8_finish (func),0.795,0.000,0.137,,0,178967,83.89,10683,2.501,0.045,6.49,
signoff-13,2026-12-21,d0269ad,map_lane,fix 8_finish (func),1.453,0.000,0.186,,0,220718,55.47,14055,3.038,0.076,5.32,
signoff-13,2026-12-21,4c692b3,asarum_map,fix 8_finish (func),0.795,0.000,0.137,,0,178967,83.89,10683,2.501,0.045,6.49,
fix-3,2026-12-23,94e4ffb,map_lane,8_finish,0.768,0.000,0.228,,0,226740,56.03,14645,3.052,0.098,5.63,
fix-3,2026-12-23,94e4ffb,asarum_map,8_finish (func),0.795,0.000,0.137,,0,178967,83.89,10683,2.501,0.045,6.49,
