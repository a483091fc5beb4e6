run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
trial_synthesis,4436d78,synthesis,,,,,,6286.9,50544
placement_1,4436d78,detailed placement,-0.016,-0.081,,,,6853.6,50551
placement_2,(RTL of 00:42),detailed placement,0.042,0.000,,,,9243.6,65986
placement_3,341f504,detailed placement,0.0417,0.000,,,,9216.7,65789
cts_first,(RTL of 00:42),clock trees,-0.2804,-365.859,0.0093,,,,
cts_balanced,(RTL of 00:42),clock trees,0.0099,0.000,0.0096,,,,
global_route,(RTL of 00:42),global route,0.0056,0.000,0.0098,0,,,71879
route_1,341f504,detailed route,-0.0058,-0.006,0.0026,0,0,,
signoff_routed,fb637f1,sign-off of the finished routed copy,-0.005849,,0.002635,,0,9874.5,
eco_3,0eb6969,ECO,,,,,DRT-1231,,
cts_plain,fcf73fd,clock trees,0.0074,0.000,0.0100,,,,
global_route_2,fcf73fd,global route,0.0137,0.000,0.0120,0,,,
route_2,fcf73fd,detailed route,,,,0,0,,
signoff_route2,fcf73fd,sign-off of the finished routed copy,-0.006248,,-0.020883,,0,10048,
eco_4,7ebce7f,ECO,,,,,DRT-1231,,
eco_5,67c58f7,ECO,,,,,DRT-1231 then retry (not finished),,
eco_6,deb50b6,ECO,,,,,1442 router markers (killed for memory),,
eco_7,8678ee0,ECO (swaps only),0.0024,0.000,-0.0299,,,,
signoff_eco7,8678ee0,sign-off of the final database,0.002427,,-0.020327,,0,10047.5,72471
eco_8,d3c3e7f,ECO (swaps only),0.0024,0.000,0.0003,,,,
signoff_final,d3c3e7f,sign-off of the final database,0.002427,,0.000326,,0,10047.5,72471
global_route_3a,977e937,global route (draft repair order; stopped before detailed route),0.0219,0.000,0.0019,0,,,
global_route_3,977e937,global route,0.0219,0.000,0.0120,0,,,
route_3,977e937,detailed route,,,,0,0,,
eco_9,977e937,ECO (swaps only),0.0156,0.000,0.0002,,,,
signoff_route3,977e937,sign-off of the final database (with a stale pending row),0.015553,,0.000158,,0,10068.4,72710
signoff_pass,977e937,sign-off of the final database (signoff/pending removed),0.015553,,0.000158,,0,10068.4,72710
global_route_4t,(work tree before 3c72e1c),global route (trial; uncalibrated estimate; not routed further),0.0205,0.000,0.0120,0,,,
global_route_4,168d2e1,global route (run release_1),0.0232,0.000,0.0160,0,,,
route_4,168d2e1,detailed route (run release_1),0.0255,0.000,-0.0069,0,0,,
eco_10t,168d2e1,ECO with hold buffers routed again (copy of route_4; stopped at 1428 router markers),,,,,1428,,
signoff_release1,168d2e1,sign-off of the final database,0.025519,,-0.006897,,0,10260.8,75753
global_route_5,d0d28d3,global route (run release_2; hold margin 25 ps),0.0233,0.000,0.0250,0,,,
route_5,d0d28d3,detailed route (run release_2; killed out of memory in the fourth pass at 267 markers),,,,0,267,,
global_route_6,7e5e011,global route (run release_3; hold margin 25 ps),0.0233,0.000,0.0250,0,,,
route_6,7e5e011,detailed route (run release_3; 8 passes; extracted in the ECO stage; no swap needed),0.0320,0.000,0.0049,0,0,,
signoff_release3,7e5e011,sign-off of the final database (release 1.0; SIGNOFF PASS with --release),0.031992,,0.004856,,0,10688.6,81635
global_route_7,32a3346,global route (run release_4; hold margin 25 ps; as release_3),0.0233,0.000,0.0250,0,,,
route_7,32a3346,detailed route (run release_4; 8 passes; extracted in the ECO stage; as release_3),0.0320,0.000,0.0049,0,0,,
signoff_release4,32a3346,sign-off of the final database (release 1.0.1; SIGNOFF PASS with --release and the lock compared),0.031992,,0.004856,,0,10688.6,81635
global_route_c1,52f7c6c+,global route (release_3's placement; tree without hold repair; clock derates; hold margin 15 ps; 6525 hold buffers),0.0201,0.000,0.0150,0,,,
global_route_c2,52f7c6c+,global route (plain registers in nine clusters; clock derates; hold margin 15 ps; 5715 hold buffers),0.0250,0.000,0.0150,0,,,
global_route_c3,52f7c6c+,global route (clusters and scan chains in clock order; hold margin 15 ps; 490 hold buffers),0.0133,0.000,0.0150,0,,,
global_route_c3_25,52f7c6c+,global route (as global_route_c3 with a hold margin of 25 ps; 4301 hold buffers),0.0140,0.000,0.0250,0,,,
route_c3,52f7c6c+,detailed route of global_route_c3 (5 passes; extracted in the ECO stage; netlist fails structure and equivalence: scan outputs moved off their buffers),0.0126,0.000,0.0041,0,0,,68633
global_route_c4,52f7c6c+,global route (as global_route_c3 with setup repaired after the last slew repair; 490 hold buffers),0.0241,0.000,0.0150,0,,,
global_route_c5,52f7c6c+,global route (HEAD's tree and route stages; derates fitted on route_c3; hold margin 16 ps; 546 hold buffers),0.0233,0.000,0.0160,0,,,
route_c5,bdbb899,detailed route of global_route_c5 (5 passes; extracted in the ECO stage; hold misses at FF on the head of scan chain 0; not finished),0.0098,0.000,-0.0009,0,0,,
placement_8,2450844,detailed placement (run release_5; memory macros timed by corner),0.0713,0.000,,,,9304.3,66212
global_route_8,2450844,global route (run release_5; hold margin 25 ps; 9107 hold buffers),0.0156,0.000,0.0250,0,,,
route_8,2450844,detailed route (run release_5; 7 passes; extracted in the ECO stage; no swap needed),0.0205,0.000,0.0102,0,0,,
signoff_release5,360d230,sign-off of the final database (layout from 2450844; SIGNOFF FAIL: rtl and record),0.007987,,0.010239,,0,10753.5,82391
placement_9,b811c7c,detailed placement (run release_6; write mask from one register),0.0568,0.000,,,,9294.7,66186
global_route_9,b811c7c,global route (run release_6; SDC read after parasitics; hold margin 25 ps),0.0216,0.000,0.0250,0,,,
route_9,b811c7c,detailed route (run release_6; 7 passes; extracted in the ECO stage; one setup miss that two swaps met at +11.4 ps),-0.0133,-0.0133,0.0083,0,0,,
signoff_release6,b811c7c,sign-off of the final database (release 1.0.2; SIGNOFF PASS with --release and --record),0.011394,,0.008327,,0,10767.3,82658
