run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
r01,2026-12-23,8c40a2b,place,-0.649,-22.140,,,,,
r02,2026-12-23,d37ee5f,place,0.614,0.000,0.304,,,2587754,
r03,2026-12-23,d37ee5f,route,-1.274,-9.419,0.102,24429,7512,,
r04,2026-12-23,0cce8b7,route,0.067,0.000,0.053,6217,,,
r05,2026-12-23,0cce8b7,final,0.073,0.000,0.087,1225,0,,
r06,2026-12-23,c78611d,signoff_slack,-10.665,,0.090,,,,
r07,2026-12-23,c78611d,cts,0.666,0.000,0.069,,,,
r08,2026-12-23,4fcadcb,final,0.234,0.000,0.053,706,0,2580246,57550
r09,2026-12-23,4054ab0,final,0.161,0.000,0.084,,0,,
r10,2026-12-23,f868f61,final,0.558,0.000,0.060,1148,0,2579746,57584
r11,2026-12-23,f868f61,signoff_slack,0.694,0.000,0.060,,,,
r12,2026-12-23,f868f61,route,0.697,0.000,0.051,201,,,
r13,2026-12-23,f07735f,signoff_full,0.694,0.000,0.060,1148,0,2579746,57584
r14,2026-12-23,fe82bea,final,0.502,0.000,0.105,175,0,2580204,57206
r15,2026-12-23,445d2ab,signoff_layout,0.721,0.000,0.105,175,0,2580204,57206
r16,2026-12-23,eaed8d4,signoff_full,0.721,0.000,0.105,175,0,2580204,57198
r19,2026-12-23,32b6061,global_route,0.560,0.000,0.055,12,,,
r20,2026-12-23,26b8bd9,final,0.593,0.000,0.053,16,0,2562005,57804
r21,2026-12-23,dc4395f,signoff_full,0.776,0.000,0.049,16,0,2562005,57804
r22,2026-12-23,8a1aa6b,signoff_release,0.776,0.000,0.049,16,0,2562005,57804
r23,2026-12-23,441a9bf,gear_eco,0.108,0.000,0.067,,0,,
r24,2026-12-23,441a9bf,signoff_gear,0.374,0.000,0.060,,0,2565260,58175
r25,2026-12-23,5a3a463,signoff_gear_equiv,,,,,,,
r26,2026-12-23,ac491d9,signoff_gear,0.374,0.000,0.060,,0,2565260,58175
r27,2026-12-23,18f3584,signoff_gear_release,0.374,0.000,0.060,,0,2565260,58175
r28,2026-12-23,1e1516e,signoff_mutants,,,,,,,
r29,2026-12-23,1e1516e,signoff_gear_mutants,,,,,,,
r30,2026-12-23,1e1516e,signoff_release,0.776,0.000,0.049,16,0,2562005,57804
r31,2026-12-23,1e1516e,signoff_gear_release,0.374,0.000,0.060,,0,2565260,58175
r32,2026-12-23,9454e45,rebuild,,,,,,,
r33,2026-12-23,9454e45,global_route_trial,0.531,0.000,0.058,1,,,
r34,2026-12-24,e82f26e,signoff_metal,0.776,0.000,0.049,,0,2562005,57804
r35,2026-12-24,3996a14,signoff_metal_release,0.776,0.000,0.049,,0,2562005,57804
r36,2026-12-24,c47f97a,make_signoff,,,,,,,
r37,2026-12-24,fd555a6,signoff_metal_release,0.776,0.000,0.049,,0,2562005,57804
r38,2026-12-24,fd555a6,clock_baseline,,,,,,,
r39,2026-12-24,2158eff,metal_taps,,,,,,,
r40,2026-12-24,b9eefcf,layout_b,0.573,0.000,0.064,16,,,56733
r41,2026-12-24,59f497f,signoff_b,0.768,0.000,0.062,,0,,56733
r42,2026-12-24,2c1b09e,make_signoff,,,,,,,
r43,2026-12-24,946df24,baseline_10ns,-1.427,,,,,,
r44,2026-12-24,628697a,layout_f100,0.147,0.000,0.071,34,0,2608845,258237
r45,2026-12-24,77420df,signoff_f100_fail,0.277,,0.078,,0,,
r46,2026-12-24,628697a,signoff_f100,0.186,0.000,0.078,,0,,
r47,2026-12-24,ad3b6c6,signoff_f100_release,0.186,0.000,0.078,,0,,
r48,2026-12-25,c03cf39,layout_compact,0.391,0.000,0.040,1009,0,2567556,170011
r49,2026-12-25,c03cf39,signoff_compact,0.534,0.000,0.007,,0,,57938
r50,2026-12-25,220a912,signoff_compact_release_make_signoff,0.534,0.000,0.007,,0,,57938
r51,2026-12-25,5fc3f71,layout_b,0.448,0.000,0.074,57,0,,56715
r52,2026-12-25,9827026,signoff_b_record_release,0.700,0.000,0.073,,0,,56715
r53,2026-12-25,9827026,make_signoff,0.700,0.000,0.073,,0,,56715
r54,2026-12-25,919ae03,layout_base,0.161,0.000,0.067,37,0,,
r54,2026-12-25,919ae03,layout_gear,-0.133,-0.133,0.074,3,0,,
r54,2026-12-25,919ae03,layout_metal,0.033,0.000,0.087,27,0,,
r54,2026-12-25,919ae03,layout_b,0.044,0.000,0.066,22,0,,
r54,2026-12-25,919ae03,layout_f100,-0.049,-0.105,0.052,1117,0,,
r54,2026-12-25,919ae03,layout_compact,,,,8975,5408,,
r55,2026-12-26,34a32bd,signoff_base_record,0.382,0.000,0.066,,0,,64166
r55,2026-12-26,34a32bd,signoff_gear_record,0.208,0.000,0.070,,0,,65513
r55,2026-12-26,34a32bd,signoff_metal_record,0.244,0.000,0.088,,0,,64142
r55,2026-12-26,34a32bd,signoff_b_record,0.406,0.000,0.064,,0,,64318
r55,2026-12-26,34a32bd,signoff_f100_record,0.143,0.000,0.051,,0,,76715
r56,2026-12-26,0293568,signoff_gear_record,0.208,0.000,0.070,,0,,65513
r56,2026-12-26,0293568,signoff_f100_record,0.082,0.000,0.051,,0,,76723
r56,2026-12-26,627cbb5,signoff_b_record,0.425,0.000,0.063,,0,,64000
r56,2026-12-26,627cbb5,signoff_base_release,0.382,0.000,0.066,,0,,64166
r56,2026-12-26,3eab200,signoff_gear_release,0.208,0.000,0.070,,0,,65513
r56,2026-12-26,4631d3f,signoff_compact_record,0.49975,0.000,0.082,,0,,63316
r56,2026-12-26,cdd8594,signoff_compact_record,0.49975,0.000,0.082,,0,,63316
r56,2026-12-26,cdd8594,signoff_f100_release,0.082,0.000,0.051,,0,,76723
r57,2026-12-26,beb75d7,signoff_gear_record,0.244,0.000,0.093,,0,,64857
r57,2026-12-26,beb75d7,signoff_metal_stopped,,,,,,,
r57,2026-12-26,fe17f8f,signoff_b_record,0.515,0.000,0.063,,0,,64004
r57,2026-12-26,8f76e40,signoff_metal_record,0.382,0.000,0.066,,0,,64166
r57,2026-12-26,8f76e40,signoff_compact_record,0.607,0.000,0.082,,0,,63319
r57,2026-12-26,617766b,signoff_gear_release,0.244,0.000,0.093,,0,,64857
r57,2026-12-26,617766b,signoff_metal_release,0.382,0.000,0.066,,0,,64166
r57,2026-12-26,ef6571b,signoff_b_release,0.515,0.000,0.063,,0,,64004
r57,2026-12-26,ef6571b,signoff_compact_release,0.607,0.000,0.082,,0,,63319
r58,2026-12-26,a880edf,bench_residual_bins,,,,,,,
r59,2026-12-27,b1b3c4e,ratio_mutants_make_signoff,,,,,0,,
r60,2026-12-27,73cc552,make_signoff,,,,,0,,
