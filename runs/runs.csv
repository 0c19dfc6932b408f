run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,date
pair_engine_place_1,pair_engine,4_place,0.057,0.000,-0.073,,,311471,,2026-12-24
pair_engine_place_2,pair_engine,4_place,-0.146,-0.437,-0.415,,,285250,,2026-12-24
pair_engine_place_3,pair_engine,4_place,1.621,0.000,-0.387,,,321179,,2026-12-24
associator_place_1,associator,4_place_grt,-0.259,-0.912,0.090,0,,4244387,,2026-12-24
associator_place_2,associator,4_place_grt,0.242,0.000,0.089,0,,4238690,,2026-12-24
pair_engine_place_4,pair_engine,4_place,2.354,0.000,-0.347,,,293527,,2026-12-24
pair_engine_place_5,pair_engine,4_place,3.297,0.000,-0.307,,,177760,e61bc40,2026-12-24
associator_place_3,associator,4_place_grt,0.782,0.000,0.088,0,,4811801,,2026-12-24
pair_engine_route_1,pair_engine,5_1_cts,1.944,0.000,0.055,,,190340,,2026-12-24
pair_engine_route_2,pair_engine,5_2_grt,1.206,0.000,0.062,8935,,190549,,2026-12-24
pair_engine_route_3,pair_engine,5_3_route,0.187,0.000,0.041,0,23436,191346,,2026-12-24
associator_place_4,associator,4_place_grt,-0.316,-7.461,0.120,0,,3936814,0b717da,2026-12-24
pair_engine_route_4,pair_engine,5_3_route,0.004,0.000,0.027,0,145,190505,3114474,2026-12-24
associator_route_1,associator,5_2_grt,-0.173,-0.320,-0.032,0,,3999803,8a50900,2026-12-24
pair_engine_route_5,pair_engine,6_final,-3.162,-87.31,-0.050,0,0,185651,8a50900,2026-12-24
associator_route_2,associator,6_final,-0.920,-5.321,-0.173,0,0,,8c8eca3,2026-12-24
pair_engine_route_6,pair_engine,5_3_route,-2.430,-33.42,-0.023,814,0,195979,0218a21,2026-12-24
pair_engine_route_7,pair_engine,6_final,0.241,0.000,0.027,552,0,202175,60d5e95,2026-12-24
associator_route_3,associator,5_3_route,-0.038,-0.038,0.086,0,399,4582198,60d5e95,2026-12-24
associator_route_4,associator,5_2_grt,0.421,0.000,0.073,0,,4582464,044636b,2026-12-24
pair_engine_route_8,pair_engine,6_final,0.308,0.000,0.020,822,0,202528,044636b,2026-12-24
associator_route_5,associator,6_final,-0.291,-10.341,-0.026,0,0,4589626,6052f05,2026-12-25
pair_engine_route_9,pair_engine,6_final,0.756,0.000,0.004,,0,214819,5fbe46f,2026-12-25
pair_engine_route_10,pair_engine,6_final,1.001,0.000,0.038,,0,212925,c28294c,2026-12-25
associator_route_6,associator,6_final,-1.965,-448.637,0.042,0,0,4585964,,2026-12-25
associator_route_7,associator,6_final,-1.610,-279.271,0.027,0,0,4587989,dcbbca5,2026-12-25
associator_route_8,associator,6_final,0.031,0.000,0.011,0,0,4587412,56c4d66,2026-12-25
associator_route_9,associator,6_final,0.038,0.000,0.008,0,0,4587323,6e30591,2026-12-25
pair_engine_eco_1,pair_engine,7_eco detailed route stopped,,,,18244,25086,,60e8317,2026-12-25
pair_engine_attempt_control,pair_engine,5_2_grt,-0.467,-4.221,0.031,2900,,204213,efda633,2026-12-25
pair_engine_attempt_a,pair_engine,5_2_grt,-2.139,-8.831,-0.027,13334,,206757,,2026-12-25
pair_engine_attempt_b,pair_engine,5_2_grt,-0.272,-0.607,0.044,4081,,203749,efda633,2026-12-25
pair_engine_attempt_c,pair_engine,5_2_grt,0.341,0.000,0.052,410,,203154,efda633,2026-12-25
pair_engine_eco_1_start_10,pair_engine,7_eco detailed route stopped,,,,17099,46363,,1cfde4a,2026-12-25
pair_engine_route_11,pair_engine,6_final,0.628,0.000,0.047,427,0,203225,581a70f,2026-12-25
associator_route_10,associator,6_final,-0.086,-0.121,0.022,0,0,4058064,af83036,2026-12-25
associator_route_11,associator,6_final,0.054,0.000,0.021,0,0,4055331,de9c091,2026-12-25
pair_engine_eco_1_start_12,pair_engine,7_eco detailed route,,,,2357,0,,3838eb3,2026-12-25
release_1_engine,pair_engine,6_final,0.628,0.000,0.047,427,0,203225,1c33903,2026-12-26
release_1_top,associator,6_final,0.054,0.000,0.021,0,0,4055324,b77bed9,2026-12-26
release_1_eco_stage,pair_engine,7_eco,1.056,0.000,0.031,2544,0,206079,ed71a93,2026-12-26
release_1_eco_repair,pair_engine,7_eco_repair,1.349,0.000,-0.044,,0,206405,ed71a93,2026-12-26
release_1_eco_repair_2,pair_engine,7_eco_repair_2,0.500,0.000,0.045,,0,206487,e956f11,2026-12-26
release_1_eco_signoff_1,pair_engine,6_final,0.213,0.000,0.043,,0,206684,e454597,2026-12-27
release_1_eco_signoff_2,pair_engine,6_final,0.538,0.000,0.043,,0,206756,90ae8b5,2026-12-27
release_1_top_eco_signoff_1,associator,6_final,0.235,0.000,0.030,,0,4055324,e454597,2026-12-27
release_1_eco_signoff_3,pair_engine,6_final,-0.879,-7.345,0.043,,0,206999,2ccd2f8,2026-12-27
release_1_eco_signoff_4,pair_engine,6_final,0.538,0.000,0.043,,0,207089,7964816,2026-12-27
release_1_top_eco_signoff_2,associator,6_final,0.233,0.000,0.030,,0,4055324,7964816,2026-12-27
release_1_top_eco_signoff_3,associator,6_final,0.233,0.000,0.030,,0,4055324,7964816,2026-12-27
release_2_engine,pair_engine,6_final,0.628,0.000,0.047,427,0,203225,f26279f,2026-12-27
release_2_top,associator,6_final,0.054,0.000,0.021,0,0,4055324,f26279f,2026-12-27
release_2_eco_stage,pair_engine,7_eco,1.056,0.000,0.031,2544,0,206079,f26279f,2026-12-27
release_3_engine,pair_engine,6_final,0.628,0.000,0.047,427,0,203225,6e6555e,2026-12-28
release_3_top,associator,6_final,-0.474,-0.772,0.019,0,0,4063260,7468123,2026-12-28
release_4_top,associator,6_final,-0.059,-0.117,0.018,,0,4065436,782acd9,2026-12-28
release_5_engine_eco,pair_engine_eco,6_final,0.555,0.000,0.045,,0,207089,d0878c1,2026-12-28
release_5_top_eco,associator_eco,6_final,0.190,0.000,0.021,,0,4065590,3277baf,2026-12-28
release_6_top_eco,associator_eco,6_final,0.189,0.000,0.021,,0,4065470,0643005,2026-12-28
