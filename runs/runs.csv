run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
lmp_mig_place,2026-12-23,d9d5630,lmp_mig,place,0.062,0.000,-0.007,0,,1745.2
lmp_port_place,2026-12-23,d9d5630,lmp_port,place,-1.211,-560.536,-1.243,0,,7833.6
lmp_port_place,2026-12-23,722706c,lmp_port,place,-0.007,-0.020,-0.006,0,,7859.8
lmp_mig_place,2026-12-23,722706c,lmp_mig,place,0.059,0.000,-0.007,0,,1745.9
lmp_port_place,2026-12-23,c779e09,lmp_port,place,-0.003,-0.013,-0.006,154,,7894.6
lmp_mig_place,2026-12-23,c779e09,lmp_mig,place,0.064,0.000,-0.007,0,,1744.9
lmp_mig_back1,2026-12-23,74e3fbe,lmp_mig,cts,0.010,0.000,0.014,,,2108.5
lmp_port_place_1646,2026-12-23,74e3fbe,lmp_port,place,-0.004,-0.031,-0.006,0,,7934.2
lmp_mig_place_1646,2026-12-23,74e3fbe,lmp_mig,place,0.045,0.000,-0.007,0,,1747.5
lmp_mig_back1,2026-12-23,74e3fbe,lmp_mig,route,0.017,0.000,0.015,0,0,2110.9
lmp_mig_back1,2026-12-23,74e3fbe,lmp_mig,final,0.037,0.000,0.012,,,2110.9
lmp_port_place_1711,2026-12-23,74e3fbe,lmp_port,place,-0.004,-0.031,-0.006,0,,7934.2
lmp_mig_place_1711,2026-12-23,74e3fbe,lmp_mig,place,0.045,0.000,-0.007,0,,1747.5
lmp_mig_back1,2026-12-23,74e3fbe,lmp_mig,signoff,0.036,0.000,0.012,,0,2111.0
lmp_mig_back2,2026-12-23,6c4d3c6,lmp_mig,cts,0.010,0.000,0.014,,,2103.7
lmp_port_place_1743,2026-12-23,6c4d3c6,lmp_port,place,-0.004,-0.031,-0.006,0,,7934.2
lmp_mig_place_1743,2026-12-23,6c4d3c6,lmp_mig,place,0.045,0.000,-0.007,0,,1747.5
lmp_mig_back2,2026-12-23,6c4d3c6,lmp_mig,route,0.017,0.000,0.012,0,0,2106.5
lmp_mig_back2,2026-12-23,6c4d3c6,lmp_mig,final,0.039,0.000,0.010,,,2106.5
lmp_mig_back3,2026-12-23,5c737d9,lmp_mig,cts,0.010,0.000,0.014,,,2103.7
lmp_mig_back3,2026-12-23,5c737d9,lmp_mig,route,0.017,0.000,0.012,0,0,2106.5
lmp_mig_back3,2026-12-23,5c737d9,lmp_mig,final,0.039,0.000,0.010,,,2106.5
lmp_mig_back3,2026-12-23,5c737d9,lmp_mig,signoff,0.035,0.000,0.008,,0,2106.5
lmp_mig_back4,2026-12-23,96dba5a,lmp_mig,cts,0.010,0.000,0.014,,,2103.7
lmp_mig_back4,2026-12-23,c8d743d,lmp_mig,route,0.017,0.000,0.012,0,0,2106.5
lmp_mig_back4,2026-12-23,c8d743d,lmp_mig,final,0.039,0.000,0.010,,,2106.5
lmp_mig_back4,2026-12-23,c8d743d,lmp_mig,signoff,0.035,0.000,0.008,,0,2106.5
lmp_mig_cts,2026-12-23,64cd38e,lmp_mig,cts,0.010,0.000,0.014,,,2103.7
lmp_mig_route,2026-12-23,64cd38e,lmp_mig,route,0.017,0.000,0.012,0,0,2106.5
lmp_mig_final,2026-12-23,64cd38e,lmp_mig,final,0.039,0.000,0.010,,,2106.5
lmp_port_place_2045,2026-12-23,64cd38e,lmp_port,place,-0.003,-0.021,-0.006,0,,7936.6
lmp_mig_cts,2026-12-23,f8a57e7,lmp_mig,cts,0.010,0.000,0.014,,,2103.7
lmp_mig_route,2026-12-23,e804e1c,lmp_mig,route,0.016,0.000,0.012,0,0,2107.2
lmp_mig_final,2026-12-23,e804e1c,lmp_mig,final,0.037,0.000,0.005,,,2107.2
lmp_port_cts,2026-12-23,e804e1c,lmp_port,cts,0.006,0.000,0.010,,,9388.0
lmp_port_cts,2026-12-23,528c0c4,lmp_port,cts,0.006,0.000,0.010,,,9388.6
lmp_port_cts,2026-12-23,321547d,lmp_port,cts,0.004,0.000,0.011,,,9349.8
lmp_port_place_0311,2026-12-24,f22bf89,lmp_port,place,-0.002,-0.002,-0.006,0,,7904.4
lmp_port_cts,2026-12-24,f22bf89,lmp_port,cts,0.005,0.000,0.014,,,9163.6
lmp_port_route,2026-12-24,2fa54e9,lmp_port,route,-0.068,-20.316,-0.012,0,882,9207.7
lmp_port_final,2026-12-24,2fa54e9,lmp_port,final,-0.059,-8.327,-0.015,,,9207.7
lmp_port_cts_pin_corridors,2026-12-24,5c16713,lmp_port,cts,-0.068,-0.575,0.008,,,9156.9
lmp_port_route_pin_corridors,2026-12-24,5c16713,lmp_port,route,-0.160,-2.030,-0.021,0,206,9203.4
lmp_mig_cts,2026-12-24,5dabcc8,lmp_mig,cts,0.038,0.000,0.015,,,2101.5
lmp_mig_route_top_tracks,2026-12-24,7904df0,lmp_mig,route,0.011,0.000,0.015,0,0,2105.1
lmp_mig_final_top_tracks,2026-12-24,7904df0,lmp_mig,final,0.040,0.000,0.010,,,2105.1
lmp_port_cts_top_tracks,2026-12-24,7904df0,lmp_port,cts,-0.023,-0.036,0.014,,,9183.4
lmp_port_route_top_tracks_gr,2026-12-24,7904df0,lmp_port,route,-0.050,-2.208,-0.009,0,,
lmp_mig_cts,2026-12-24,00c93c3,lmp_mig,cts,0.010,0.000,0.014,,,2109.3
lmp_mig_route,2026-12-24,00c93c3,lmp_mig,route,0.012,0.000,0.015,0,0,2111.7
lmp_mig_final,2026-12-24,00c93c3,lmp_mig,final,0.042,0.000,0.009,,,2111.7
lmp_port_cts_first_hooks,2026-12-24,18c1e59,lmp_port,cts,-0.050,-0.154,0.011,,,9125.3
lmp_port_cts,2026-12-24,0d87886,lmp_port,cts,-0.040,-0.927,0.011,,,9119.9
lmp_port_route,2026-12-24,d58328b,lmp_port,route,-0.022,-0.034,-0.001,0,0,9186.9
lmp_port_final_eco_balance,2026-12-24,d58328b,lmp_port,final,0.005,0.000,-0.059,,,9200.9
lmp_port_final,2026-12-24,ef1dad8,lmp_port,final,0.005,0.000,0.007,,,9189.4
trial_cts_far,2026-12-24,cc92bfe,lmp_port,cts,-0.040,-0.927,0.011,,,9117.7
lmp_mig_cts,2026-12-24,cc92bfe,lmp_mig,cts,0.010,0.000,0.014,,,2109.3
lmp_mig_route,2026-12-24,cc92bfe,lmp_mig,route,0.012,0.000,0.015,0,0,2111.7
lmp_mig_final,2026-12-24,cc92bfe,lmp_mig,final,0.042,0.000,0.009,,,2111.7
lmp_port_cts,2026-12-24,cc92bfe,lmp_port,cts,-0.040,-0.927,0.011,,,9117.7
lmp_port_route,2026-12-25,6712c7c,lmp_port,route,-0.031,-0.225,-0.003,0,0,9171.4
lmp_port_7_eco1,2026-12-25,6712c7c,lmp_port,final,-0.033,-0.050,-0.003,,,9174.9
lmp_port_final,2026-12-25,65d2dce,lmp_port,final,-0.050,-0.106,0.006,,,9175.5
trial_eco2_estimate,2026-12-25,3b1d955,lmp_port,final,-0.012,-0.012,0.006,,,9175.7
trial_eco1_estimate,2026-12-25,3b1d955,lmp_port,final,-0.034,-0.055,0.006,,,9179.0
trial_eco1_split,2026-12-25,b60f991,lmp_port,final,-0.007,-0.007,0.006,,,9179.5
lmp_mig_cts,2026-12-25,3b1d955,lmp_mig,cts,0.010,0.000,0.014,,,2109.3
lmp_mig_route,2026-12-25,3b1d955,lmp_mig,route,0.012,0.000,0.015,0,0,2111.7
lmp_mig_final,2026-12-25,3b1d955,lmp_mig,final,0.042,0.000,0.009,,,2111.7
lmp_port_cts,2026-12-25,3b1d955,lmp_port,cts,-0.040,-0.927,0.011,,,9117.7
lmp_port_route,2026-12-25,b60f991,lmp_port,route,-0.031,-0.225,-0.003,0,0,9171.4
lmp_port_7_eco1,2026-12-25,b60f991,lmp_port,final,-0.007,-0.007,0.006,,,9179.5
lmp_port_7_eco2,2026-12-25,b60f991,lmp_port,final,0.006,0.000,0.006,,,9179.5
lmp_port_final,2026-12-25,b60f991,lmp_port,final,0.006,0.000,0.006,,,9179.5
lmp_mig_cts,2026-12-25,01d32f6,lmp_mig,cts,0.010,0.000,0.014,,,2109.3
lmp_mig_route,2026-12-25,01d32f6,lmp_mig,route,0.012,0.000,0.015,0,0,2111.7
lmp_mig_final,2026-12-25,01d32f6,lmp_mig,final,0.042,0.000,0.009,,,2111.7
lmp_port_cts,2026-12-25,01d32f6,lmp_port,cts,-0.040,-0.927,0.011,,,9117.7
lmp_port_route,2026-12-25,01d32f6,lmp_port,route,-0.031,-0.225,-0.003,0,0,9171.4
lmp_port_7_eco1,2026-12-25,01d32f6,lmp_port,final,-0.007,-0.007,0.006,,,9179.5
lmp_port_7_eco2,2026-12-25,01d32f6,lmp_port,final,0.006,0.000,0.006,,,9179.5
lmp_port_final,2026-12-25,01d32f6,lmp_port,final,0.006,0.000,0.006,,,9179.5
trial_fix_lmp_port_cts,2026-12-25,5991767,lmp_port,cts,-0.024,-0.042,0.014,,,9026.0
lmp_mig_cts,2026-12-25,d61fa7c,lmp_mig,cts,0.010,0.000,0.014,,,2109.3
lmp_mig_route,2026-12-25,d61fa7c,lmp_mig,route,0.012,0.000,0.015,0,0,2111.7
lmp_mig_final,2026-12-25,d61fa7c,lmp_mig,final,0.042,0.000,0.009,,,2111.7
lmp_port_cts,2026-12-25,d61fa7c,lmp_port,cts,-0.024,-0.042,0.014,,,9026.0
lmp_port_route,2026-12-25,d61fa7c,lmp_port,route,-0.029,-0.590,-0.000,0,0,9076.8
lmp_port_7_eco1,2026-12-25,5762f80,lmp_port,final,-0.013,-0.081,-0.005,,,9087.1
lmp_port_7_eco1,2026-12-25,2a1c321,lmp_port,final,-0.013,-0.081,-0.005,,,9087.1
lmp_port_7_eco2,2026-12-25,2a1c321,lmp_port,final,-0.022,-0.050,0.005,,,9090.8
lmp_port_final,2026-12-25,2a1c321,lmp_port,final,-0.022,-0.022,0.005,,,9090.8
lmp_mig_cts,2026-12-25,5546a40,lmp_mig,cts,0.010,0.000,0.014,,,2109.3
lmp_mig_route,2026-12-25,5546a40,lmp_mig,route,0.012,0.000,0.015,0,0,2111.7
lmp_mig_final,2026-12-25,5546a40,lmp_mig,final,0.036,0.000,0.008,,,2111.7
lmp_port_cts,2026-12-25,5546a40,lmp_port,cts,-0.027,-0.138,0.014,,,9020.4
lmp_port_route,2026-12-26,5546a40,lmp_port,route,-0.033,-2.831,0.004,0,0,9063.7
lmp_port_7_eco1,2026-12-26,5546a40,lmp_port,final,-0.005,-0.016,0.001,,,9072.0
lmp_port_7_eco2,2026-12-26,5546a40,lmp_port,final,-0.002,-0.005,0.001,,,9072.1
lmp_port_final,2026-12-26,5546a40,lmp_port,final,0.001,0.000,0.001,,,9072.1
trial_eco_clock_slew,2026-12-26,f2617df,lmp_port,final,-0.003,-0.003,0.004,,,9080.5
lmp_mig_cts,2026-12-26,f2617df,lmp_mig,cts,0.010,0.000,0.014,,,2109.3
lmp_mig_route,2026-12-26,f2617df,lmp_mig,route,0.012,0.000,0.015,0,0,2111.7
lmp_mig_final,2026-12-26,f2617df,lmp_mig,final,0.036,0.000,0.008,,,2111.7
lmp_port_cts,2026-12-26,f2617df,lmp_port,cts,-0.027,-0.138,0.014,,,9020.4
lmp_port_route,2026-12-26,f2617df,lmp_port,route,-0.045,-2.842,0.004,0,0,9074.4
lmp_port_7_eco1,2026-12-26,f2617df,lmp_port,final,-0.003,-0.003,0.004,,,9080.5
lmp_port_7_eco2,2026-12-26,f2617df,lmp_port,final,0.008,0.000,0.005,,,9080.8
lmp_port_final,2026-12-26,f2617df,lmp_port,final,0.008,0.000,0.005,,,9080.8
trial_eco_port_refeed,2026-12-26,3fdec32,lmp_port,final,0.008,0.000,0.003,,,9080.8
lmp_port_7_eco1,2026-12-26,3fdec32,lmp_port,final,-0.004,-0.004,0.000,,,9080.5
lmp_port_7_eco2,2026-12-26,3fdec32,lmp_port,final,0.008,0.000,0.002,,,9081.0
lmp_port_final,2026-12-26,3fdec32,lmp_port,final,0.008,0.000,0.002,,,9081.0
lmp_mig_cts,2026-12-26,fc9b071,lmp_mig,cts,0.010,0.000,0.014,,,2109.3
lmp_mig_route,2026-12-26,fc9b071,lmp_mig,route,0.012,0.000,0.015,0,0,2111.7
lmp_mig_final,2026-12-26,fc9b071,lmp_mig,final,0.036,0.000,0.008,,,2111.7
lmp_port_cts,2026-12-26,fc9b071,lmp_port,cts,-0.027,-0.138,0.014,,,9020.4
lmp_port_route,2026-12-26,fc9b071,lmp_port,route,-0.045,-2.842,0.004,0,0,9074.4
lmp_port_7_eco1,2026-12-26,fc9b071,lmp_port,final,-0.004,-0.004,0.000,,,9080.5
lmp_port_7_eco2,2026-12-26,fc9b071,lmp_port,final,0.008,0.000,0.002,,,9081.0
lmp_port_final,2026-12-26,fc9b071,lmp_port,final,0.008,0.000,0.002,,,9081.0
lmp_port_eco_trial1,2026-12-26,160cf51,lmp_port,eco,-0.151,,0.002,,0,
lmp_port_eco_final,2026-12-26,444e2c0,lmp_port,eco,0.008,0.000,0.002,,0,9018.9
lmp_port_eco_final,2026-12-27,a44172d,lmp_port,eco,0.008,0.000,0.002,,0,9018.9
lmp_mig_cts,2026-12-27,dba567a,lmp_mig,cts,0.010,0.000,0.014,,,2109.3
lmp_mig_route,2026-12-27,dba567a,lmp_mig,route,0.012,0.000,0.015,0,0,2111.7
lmp_mig_final,2026-12-27,dba567a,lmp_mig,final,0.036,0.000,0.008,,,2111.7
lmp_port_cts,2026-12-27,6c46b95,lmp_port,cts,-0.038,-0.167,0.014,,,9277.0
lmp_port_route,2026-12-27,59b64a5,lmp_port,route,-0.040,-0.275,-0.004,1,0,9340.9
lmp_port_7_eco1,2026-12-27,59b64a5,lmp_port,final,-0.035,-0.060,-0.007,,,9352.0
lmp_port_7_eco2,2026-12-27,59b64a5,lmp_port,final,-0.026,-0.042,0.006,,,9355.9
lmp_mig_cts,2026-12-27,0200745,lmp_mig,cts,0.010,0.000,0.014,,,2109.3
lmp_mig_route,2026-12-27,0200745,lmp_mig,route,0.012,0.000,0.015,0,0,2111.7
lmp_mig_final,2026-12-27,0200745,lmp_mig,final,0.036,0.000,0.008,,,2111.7
lmp_port_cts,2026-12-27,0200745,lmp_port,cts,-0.090,-0.782,0.013,,,9269.0
lmp_port_route,2026-12-27,b08c384,lmp_port,route,-0.054,-0.770,-0.009,0,0,9340.9
lmp_port_7_eco1,2026-12-27,b08c384,lmp_port,final,-0.012,-0.012,-0.009,,,9356.0
lmp_port_7_eco2,2026-12-27,b08c384,lmp_port,final,0.005,0.000,0.005,,,9357.0
lmp_port_final,2026-12-27,b08c384,lmp_port,final,0.004,0.000,0.004,,,9359.9
