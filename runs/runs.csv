run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001,2026-12-25,0e58e95,global_place,-0.484,-5.173,-0.662,0.0986,not run,3477798
001,2026-12-25,0e58e95,detail_place,0.405,0.000,-0.644,0.0986,not run,3487436
002,2026-12-25,fce6a93,global_place,-0.484,-5.173,-0.662,0.0986,not run,3477798
002,2026-12-25,fce6a93,detail_place,0.462,0.000,-0.647,0.0986,not run,3487830
003,2026-12-25,fce6a93,detail_place,-0.790,-9.146,-0.618,0.0986,not run,3480982
004,2026-12-25,fce6a93,global_place,-221.894,-1768314.157,-0.633,0.0991,not run,3435189
004,2026-12-25,fce6a93,detail_place,-2.121,-138.342,-0.562,0.0991,not run,3497562
005,2026-12-25,89882bb,synth LANES=4,,,,,not run,975730
005,2026-12-25,89882bb,synth LANES=5,,,,,not run,1064150
005,2026-12-25,89882bb,synth LANES=6,,,,,not run,1124457
006,2026-12-25,4bc7be3,detail_place,0.632,0.000,-0.561,,not run,
007,2026-12-25,367bc5c,post_cts,0.587,0.000,0.100,,not run,
007,2026-12-25,367bc5c,global_route,0.641,0.000,0.097,0,not run,
007,2026-12-25,367bc5c,detail_route,0.366,0.000,0.050,0,0,3576535
008,2026-12-25,12eebcc,signoff,0.724,0.000,0.061,0,1306756,3576535
009,2026-12-25,0baf51a,post_cts,0.558,0.000,0.100,,not run,3586581
009,2026-12-25,0baf51a,global_route,0.822,0.000,0.099,6,not run,3602587
009,2026-12-25,0baf51a,detail_route,0.579,0.000,0.049,6,0,3602593
009,2026-12-25,0baf51a,signoff --only timing and logic,0.843,0.000,0.059,6,not run,3602593
010,2026-12-25,f879579,post_cts,0.575,0.000,0.100,,not run,
010,2026-12-25,f879579,global_route,0.768,0.000,0.100,0,not run,
010,2026-12-25,f879579,detail_route,0.503,0.000,0.054,0,0,3597220
010,2026-12-25,f879579,signoff stopped at mutants (clocks failed),,,,0,0,3597220
011,2026-12-25,6a61304,post_cts,0.617,0.000,0.100,,not run,
011,2026-12-25,6a61304,global_route,0.767,0.000,0.100,0,not run,
011,2026-12-25,6a61304,detail_route,0.787,0.000,0.058,0,0,3605608
011,2026-12-25,6a61304,signoff PASS,0.849,0.000,0.061,0,0,3605608
012,2026-12-25,uncommitted,global_route,0.753,0.000,0.078,0,not run,
013,2026-12-25,uncommitted,global_route,0.737,0.000,0.078,0,not run,
013,2026-12-25,uncommitted,detail_route,0.495,0.000,0.089,0,0,3588399
014,2026-12-25,uncommitted,global_route,0.827,0.000,0.091,0,not run,
014,2026-12-25,uncommitted,detail_route,0.641,0.000,0.054,0,0,3591068
015,2026-12-25,uncommitted,global_route,0.820,0.000,0.127,0,not run,
015,2026-12-25,uncommitted,detail_route,0.746,0.000,0.098,0,0,3625122
016,2026-12-25,91a8eaf,global_route,0.827,0.000,0.080,0,not run,
016,2026-12-25,91a8eaf,detail_route,0.792,0.000,0.078,0,0,3589130
016,2026-12-25,3977e15,signoff FAIL (drc),0.872,0.000,0.084,0,5,3589130
017,2026-12-25,uncommitted,global_route,,,,1,not run,
018,2026-12-25,c4a4eb5,detail_route,0.807,0.000,0.080,0,0,3589358
019,2026-12-25,uncommitted,global_route,,,,1,not run,
020,2026-12-25,uncommitted,global_route,,,,1,not run,
021,2026-12-25,uncommitted,global_route,,,,1,not run,
022,2026-12-25,uncommitted,final,0.585,0.000,0.058,0,not run,3601030
023,2026-12-25,uncommitted,global_route,,,,1,not run,
024,2026-12-25,uncommitted,global_route,,,,1,not run,
025,2026-12-25,uncommitted,final,0.467,0.000,0.080,0,not run,3592476
026,2026-12-25,uncommitted,final,0.484,0.000,0.071,0,not run,3593488
027,2026-12-25,uncommitted,final,0.405,0.000,0.069,0,not run,3592310
028,2026-12-25,uncommitted,global_route,,,,3,not run,
029,2026-12-25,uncommitted,global_route,,,,1,not run,
030,2026-12-25,uncommitted,final,0.453,0.000,0.053,0,not run,3581308
031,2026-12-25,uncommitted,final,0.481,0.000,0.077,0,not run,3590237
034,2026-12-25,uncommitted,final,-0.014,-0.014,0.073,0,not run,3596219
035,2026-12-25,uncommitted,final,0.785,0.000,0.068,0,not run,3586454
036,2026-12-25,uncommitted,final,0.559,0.000,0.063,0,not run,3584997
037,2026-12-25,uncommitted,final,0.490,0.000,0.074,0,not run,3589763
038,2026-12-25,82abe14,final,0.785,0.000,0.068,0,not run,3586454
039,2026-12-25,82abe14,signoff PASS,0.884,0.000,0.088,0,0,3586454
040,2026-12-26,91b1742,signoff PASS,0.884,0.000,0.088,0,0,3586454
041,2026-12-26,431bb6f,signoff FAIL (faults),0.884,0.000,0.088,0,0,3586454
042,2026-12-26,3353d2b,signoff PASS (release),0.884,0.000,0.088,0,0,3586454
043,2026-12-26,587e187,final,0.684,0.000,0.059,0,not run,not kept
043,2026-12-26,bb2ce44,final,0.660,0.000,0.046,0,0,3602678
044,2026-12-26,bb2ce44,signoff FAIL (power ir goals),0.874,0.000,0.053,0,0,3602678
045,2026-12-26,4078940,signoff partial (record),0.874,0.000,0.053,0,not run,3602678
046,2026-12-26,bb2ce44,final (full-width via stacks; global route 1 edge over),0.512,0.000,0.038,1,not run,not kept
047,2026-12-26,538a933,signoff partial (record),0.857,0.000,0.032,0,not run,3600902
048,2026-12-26,538a933,signoff FAIL (record),0.857,0.000,0.032,0,0,3600902
049,2026-12-26,e4c60e3,signoff PASS (release),0.857,0.000,0.032,0,0,3600902
050,2026-12-26,e612bcc,detail_place (trial; square outline),0.866,0.000,-0.594,0.0992,not run,3515037
050,2026-12-26,e612bcc,global_route (trial; square outline),0.876,0.000,0.069,0,not run,3615302
050,2026-12-26,e612bcc,detail_place (trial; tall outline),0.708,0.000,-0.623,0.0999,not run,3515485
050,2026-12-26,e612bcc,global_route (trial; tall outline),0.712,0.000,0.034,0,not run,3610177
051,2026-12-26,5399d45,final (trial geometry; spares 250.3 um short),0.284,0.000,0.049,0,not run,not kept
051,2026-12-26,5399d45,global_route (spares on every row; spine at bank 5),,,,1,not run,not kept
051,2026-12-26,5399d45,global_route (spine a gcell wider),,,,1,not run,not kept
051,2026-12-26,5399d45,global_route (upper lane channel a gcell higher),,,,1,not run,not kept
051,2026-12-26,89db78a,global_route (both),0.445,0.000,0.066,0,not run,3608493
051,2026-12-26,89db78a,final (hold repaired on the balanced tree),0.626,0.000,0.081,0,not run,3600482
052,2026-12-26,89db78a,signoff FAIL (drc: GatPoly density; scan output run chain 4),0.946,0.000,0.084,0,1,3600482
053,2026-12-26,41b1c25,global_route (chain ends on datapath registers; north channel),,,,1,not run,not kept
053,2026-12-26,41b1c25,global_route (the same; north channel 7.2 um higher),,,,1,not run,not kept
053,2026-12-26,41b1c25,final (chain ends nearest the scan pads; clk spread 0.212 ns),0.386,0.000,0.080,0,not run,not kept
054,2026-12-26,ba46950,signoff PASS (release); make signoff FAILED on the scan output run,0.946,0.000,0.084,0,0,3600482
055,2026-12-27,91d8d43,signoff PASS (record); make signoff own checks passed,0.857,0.000,0.032,0,0,3600901
056,2026-12-27,c26a326,signoff PASS (release); make signoff own checks passed,0.857,0.000,0.032,0,0,3600901
