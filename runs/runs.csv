run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,commit
place-1,2026-12-25,stub_finder,detail_place,-0.013,-0.013,0.000,,,207255,64613ac
place-1,2026-12-25,gourami_sbr,detail_place,-1.413,-49.174,0.000,,,438724,64613ac
place-2,2026-12-25,stub_finder,detail_place,-0.076,-0.785,0.000,,,208229,31a2ead
place-2,2026-12-25,gourami_sbr,detail_place,-0.068,-0.068,0.000,,,433653,31a2ead
route-1,2026-12-25,stub_finder,final,-0.458,-0.800,-0.050,447,0,250374,21ecd06
signoff-1,2026-12-25,stub_finder,sign-off,-0.494,-0.922,-0.066,,0,250370,734b04f
top-route-1,2026-12-25,gourami_sbr,global_route,-6.588,,0.000,11151,,480000,21ecd06
route-3,2026-12-25,stub_finder,final,-0.373,-1.840,0.100,633,0,284424,2ff983b
top-route-2,2026-12-25,gourami_sbr,final,-0.001,-0.000,0.060,0,0,519572,7afdc9d
route-4,2026-12-25,stub_finder,final,-0.113,-0.230,0.096,0,0,278908,795465f
signoff-2,2026-12-25,stub_finder,sign-off,-0.131,-0.282,0.099,,0,278908,795465f
flat-1,2026-12-25,both,flat timing,-0.440,-16.016,-0.131,,,,2ff983b+7afdc9d
top-route-3,2026-12-25,gourami_sbr,detail_route (stopped),-1.299,,0.032,,,,1908f74
route-5,2026-12-25,stub_finder,final,0.125,0.000,0.060,0,0,278260,56cccc9
top-signoff-1,2026-12-25,gourami_sbr,sign-off,-0.033,-0.085,,,8192,519572,201b8f2
signoff-3,2026-12-25,stub_finder,sign-off,0.103,0.000,0.067,,0,278260,56cccc9
top-route-4,2026-12-25,gourami_sbr,final,-0.332,-1.850,0.079,0,0,533860,56cccc9
flat-2,2026-12-25,both,flat timing,-0.508,-4.884,0.041,,,,56cccc9
top-signoff-2,2026-12-25,gourami_sbr,sign-off,-0.363,-2.147,0.074,,0,533860,56cccc9
signoff-4,2026-12-25,stub_finder,sign-off,0.103,0.000,0.067,,0,278260,066bab1
top-route-5,2026-12-25,gourami_sbr,final,0.059,0.000,0.079,0,0,534569,6d186a1
flat-3,2026-12-25,both,flat timing,-0.114,-0.769,0.041,,,,066bab1
top-signoff-3,2026-12-25,gourami_sbr,sign-off,0.035,0.000,0.074,,0,534569,066bab1
top-signoff-4,2026-12-25,gourami_sbr,sign-off,0.035,0.000,0.074,,0,534569,a51a9ce
flat-4,2026-12-25,both,flat timing,0.035,0.000,0.067,,,,f0b9477
release-1,2026-12-26,stub_finder,sign-off,0.103,0.000,0.067,0,0,278260,2cfabf2
release-1,2026-12-26,gourami_sbr,sign-off,0.020,0.000,0.091,0,0,543600,2cfabf2
release-1,2026-12-26,both,flat timing,0.020,0.000,0.067,,,,2cfabf2
release-2,2026-12-26,stub_finder,sign-off,0.103,0.000,0.067,0,0,278260,66b1125
release-2,2026-12-26,gourami_sbr,sign-off,0.123,0.000,0.091,0,0,543618,66b1125
release-2,2026-12-26,both,flat timing,0.103,0.000,0.067,,,,66b1125
balance-1,2026-12-26,gourami_sbr,eco to flat timing,0.056,0.000,0.067,0,0,,ff395bf
release-3,2026-12-26,stub_finder,sign-off,0.103,0.000,0.067,0,0,278260,ff395bf
release-3,2026-12-26,gourami_sbr,sign-off,0.344,0.000,0.092,0,0,543500,ff395bf
release-3,2026-12-26,both,flat timing,0.103,0.000,0.067,,,,ff395bf
eco-1 trial 1,2026-12-26,gourami_sbr_eco,detail_route,-1.172,,0.090,0,0,,658ac20
eco-1 trial 5,2026-12-26,gourami_sbr_eco,detail_route,0.174,0.000,0.091,0,0,546280,5e04771
eco-1 trial 6,2026-12-26,gourami_sbr_eco,repair,0.198,0.000,0.090,0,0,,52c5975
release-4,2026-12-26,stub_finder,sign-off,0.103,0.000,0.067,0,0,278260,52c5975
release-4,2026-12-26,gourami_sbr,sign-off,0.344,0.000,0.092,0,0,543500,52c5975
release-4,2026-12-26,both,flat timing,0.103,0.000,0.067,,,,52c5975
release-4,2026-12-26,gourami_sbr_eco,sign-off,0.198,0.000,0.090,0,0,546192,52c5975
release-4,2026-12-26,both with ECO,flat timing,0.103,0.000,0.067,,,,52c5975
eco-2,2026-12-26,gourami_sbr_eco,routed repair,0.198,0.000,0.093,,0,,433caf6
respin-1,2026-12-26,stub_finder,sign-off,0.188,0.000,0.092,0,0,283030,8bd4e31
respin-1,2026-12-26,gourami_sbr,detail_route,0.010,0.000,0.079,0,,,8bd4e31
clock-1,2026-12-26,gourami_sbr,detail_route,0.080,0.000,0.052,0,0,,1176192
release-5,2026-12-26,stub_finder,sign-off,0.188,0.000,0.092,0,0,283032,1176192
release-5,2026-12-26,gourami_sbr,sign-off,0.418,0.000,0.063,0,0,548671,1176192
release-5,2026-12-26,both,flat timing,0.188,0.000,0.063,,,,1176192
respin-2,2026-12-26,gourami_sbr,routed ECO,0.366,0.000,0.064,,0,,bed39b3
respin-3,2026-12-26,gourami_sbr,detail_route,0.079,0.000,0.063,,0,,c591a8b
respin-3,2026-12-26,gourami_sbr,routed ECO,0.419,0.000,0.064,,0,,c591a8b
release-6,2026-12-26,stub_finder,sign-off,0.188,0.000,0.092,0,0,283032,9398565
release-6,2026-12-26,gourami_sbr,sign-off,0.353,0.000,0.062,0,0,548684,9398565
release-6,2026-12-26,both,flat timing,0.188,0.000,0.062,,,,9398565
link-1,2026-12-26,gourami_sbr_eco,sign-off,0.353,0.000,0.063,0,0,548684,9c246de
release-7,2026-12-26,stub_finder,sign-off,0.188,0.000,0.092,0,0,283032,81e475f
release-7,2026-12-26,gourami_sbr,sign-off,0.353,0.000,0.062,0,0,548684,81e475f
release-7,2026-12-26,both,flat timing,0.188,0.000,0.062,,,,81e475f
release-7,2026-12-26,gourami_sbr_eco,sign-off,0.353,0.000,0.063,0,0,548684,81e475f
release-7,2026-12-26,both with ECO,flat timing,0.188,0.000,0.063,,,,81e475f
power-1,2026-12-27,stub_finder,final (ungated RTL; buf_4 leaves and buf_8 tree),-0.077,,0.077,,0,,4c56078
repair-1,2026-12-27,gourami_sbr,detail_route (release-7 global route; no pin swaps),0.054,0.000,0.064,,0,,c965409
release-8,2026-12-27,stub_finder,cts (failed: port register 0.262 ns off the mean),,,,,,,c965409
gate-1,2026-12-27,stub_finder,cts (gates and port leaves to the 90th percentile; encoder gated),-0.112,-0.266,0.000,,,,242e0a2
gate-1,2026-12-27,stub_finder,final,0.052,0.000,0.068,0,0,,242e0a2
gate-1,2026-12-27,gourami_sbr,global_route (release-7 partition views),0.000,0.000,0.000,,,,242e0a2
release-9,2026-12-27,stub_finder,sign-off (failed: clock slew 245 ps on one pin; control mutants 13 of 20),0.052,0.000,0.079,0,0,289622,242e0a2
release-9,2026-12-27,gourami_sbr,detail_route (stopped in the routed ECO),0.061,0.000,0.029,0,0,,242e0a2
release-10,2026-12-27,stub_finder,sign-off (failed: control mutants 13 of 20),0.080,0.000,0.078,0,0,289226,a6344b0
release-10,2026-12-27,gourami_sbr,detail_route (stopped: GRT-0116 in routed repair's incremental global route),0.007,,0.020,,,,a6344b0
rec-10,2026-12-27,gourami_sbr,detail_route (release-10 resumed with the incremental route fix; three repair rounds),0.059,,0.021,,0,,d494bc5
release-11,2026-12-27,stub_finder,sign-off (SIGNOFF PASS),0.080,0.000,0.078,0,0,289226,c2e9fb0
release-11,2026-12-27,gourami_sbr,sign-off (failed: hold -0.005 ns at fast on a scan hop; slew 3.486 ns on a scan enable net),0.405,0.000,-0.005,0,0,543759,c2e9fb0
release-12,2026-12-27,stub_finder,sign-off (SIGNOFF PASS),0.052,0.000,0.077,0,0,289916,106f2d3
release-12,2026-12-27,gourami_sbr,sign-off (SIGNOFF PASS; layout targets failed on utilization 53.3%),0.349,0.000,0.024,0,0,543906,106f2d3
tree-1,2026-12-27,stub_finder,eco (part-1: buf_8 tree levels),0.061,0.000,0.074,0,0,285245,f77899b
tree-1,2026-12-27,stub_finder,global_route (part-2: buffers 200 um apart),-0.046,-0.235,0.000,,,,812e91f
tree-1,2026-12-27,stub_finder,cts (part-3: hold margin 0.03 ns),0.047,0.000,0.000,,,280929,812e91f
tree-1,2026-12-27,gourami_sbr,global_route (top-1: buf_8 tree levels; release-12 partition views),0.023,0.000,0.000,,,,f77899b
tree-1,2026-12-27,gourami_sbr,cts (top-2: buffers 200 um apart; release-12 partition views),0.050,0.000,0.000,,,521961,812e91f
tree-1,2026-12-27,gourami_sbr,eco (buf_8 tree levels on part-1's views),0.383,0.000,0.012,0,0,536304,f77899b
release-13,2026-12-27,stub_finder,sign-off (SIGNOFF PASS),0.059,0.000,0.086,0,0,285245,f77899b
release-13,2026-12-27,gourami_sbr,sign-off (SIGNOFF PASS; every project check passed),0.372,0.000,0.025,0,0,536299,f77899b
