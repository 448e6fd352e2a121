run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,note
01_slice_trial,2026-12-22,svd_slice,synth,,,,,,3256,10730,4212dc0,1832 flops; SLVT 0.3% of cells; register files included in the area
01_slice_trial,2026-12-22,svd_slice,place,0.116,0.000,-0.000,,,3528,,4212dc0,func and mbist alike; hold not yet repaired
01_slice_trial,2026-12-22,svd_slice,cts,0.036,0.000,0.009,,,3552,,4212dc0,flow repair stopped at -0.003 ns on bist_mode to the register files
02_test_pin_budget,2026-12-22,svd_slice,synth,,,,,,3280,10657,4212dc0,static test pins without outside delay in the flow SDC
02_test_pin_budget,2026-12-22,svd_slice,place,0.135,0.000,0.000,,,3520,11566,4212dc0,func and mbist alike; SLVT 0.8% of placed cells
02_test_pin_budget,2026-12-22,svd_slice,cts,0.089,0.000,0.009,,,,,4212dc0,estimated parasitics after the tree and repair
03_top_trial,2026-12-22,ulithi_svd,synth,-0.041,-1.323,,,,4305,25675,4212dc0,slice as a black box; 7402 flops; SLVT 1.0%; static pins on the stream budget
03_top_trial,2026-12-22,ulithi_svd,synth,-0.036,,,,,4292,25508,4212dc0,static pins without outside delay; 7369 flops; SLVT 1.6%; estimate before layout
04_rtl_update,2026-12-22,svd_slice,synth,,,,,,3334,10979,4212dc0,RTL grew to 1964 flops; outline 54.000 x 125.280 um at 52.2%
04_rtl_update,2026-12-22,svd_slice,place,0.136,0.000,-0.000,,,3586,11801,4212dc0,func and mbist alike; 8 chains of 246 flops; SLVT 0.7% of placed cells
06_top_floorplan,2026-12-22,ulithi_svd,place,0.064,0.000,0.010,,,5949,36528,9e987d2,func and mbist alike; trial slice views from the placed slice; area without the slices; 15 core chains of 493 flops
10_top_slice_views,2026-12-22,ulithi_svd,place,0.107,0.000,0.009,,,5956,36632,e173834,func and mbist alike; routed slice's hand-off views; area without the slices; early run passed; 15 core chains of 493 flops
07_slice_clock_tree,2026-12-22,svd_slice,cts,0.112,0.000,0.010,,,3678,,e173834,register files on BUFx12f fed two levels above the nearest leaf; 699 hold buffers; flop spread 16.1 ps at SS and 18.1 ps at FF
08_slice_route,2026-12-22,svd_slice,grt,0.105,0.000,,0,,3686,,e173834,no overflow after three congestion rounds; 246 hold buffers at global route
08_slice_route,2026-12-22,svd_slice,route,0.119,0.000,0.002,,0,3686,,e173834,extracted; hold 3.0 ps in sign-off's timing; 95399 um of wire
08_slice_route,2026-12-22,svd_slice,eco,0.117,0.000,0.013,,0,3700,,e173834,hold ECO on extracted wires; 283 hold buffers and 182 resized cells
09_slice_signoff,2026-12-22,svd_slice,signoff,0.128,0.000,0.013,,0,3700,13198,e173834,failed on the missing bench test and the missing [[inserted]] entry; all layout and timing checks passed
11_slice_signoff,2026-12-22,svd_slice,signoff,0.128,0.000,0.013,,0,3700,13198,ebd7fdf,SIGNOFF PASS svd_slice (29 passed) on the run 09 layout with the final benches; IR 0.23% of 1.0%
15_top_signoff_first,2026-12-22,ulithi_svd,signoff,0.060,0.000,0.013,,0,6437,28172,809caec,SIGNOFF FAIL; gatesim structure and ir passed but kept stale pending rows; crossings open on the reset bypass and scan_out[64]; IR passed on the 5.4 um mesh; area without the slices
16_top_signoff_second,2026-12-22,ulithi_svd,signoff,0.060,0.000,0.013,,0,6368,27541,18173e4,SIGNOFF FAIL on gatesim (slice assertion before reset from seed 3) and levels (slice GDS rebuilt); crossings 15 of 15; area without the slices
17_signoff_both,2026-12-22,svd_slice,signoff,0.128,0.000,0.013,,0,3666,10979,00a326b,SIGNOFF PASS svd_slice (28 passed); IR 0.23% of 1.0%; area with the register files
17_signoff_both,2026-12-22,ulithi_svd,signoff,0.060,0.000,0.013,,0,6368,27541,00a326b,SIGNOFF PASS ulithi_svd (29 passed); IR 1.21% VDD and 1.34% VSS of 2.0%; area without the slices
19_drc_draws,2026-12-22,svd_slice,drc,,,,,0,,,052b94e,DRC deck seeds 2 and 3: PASS on 36 of 78 windows each
19_drc_draws,2026-12-22,ulithi_svd,drc,,,,,0,,,052b94e,DRC deck seeds 2 and 3: PASS on 181 of 901 windows each
20_bench_spacing_and_resets,2026-12-22,ulithi_svd,bench,,,,,0,,,4ed051b,bench 12 of 12; reset port checks in every run; coverage 97.7% lines 94.1% branches; mutants 26 of 30 and 17 of 20
21_outline_at_53_percent,2026-12-22,svd_slice,signoff,0.139,0.000,0.013,,0,3664,10979,4320dd4,SIGNOFF PASS svd_slice (28 passed); 56.160 x 123.120 um at 53.32% placed; IR 0.23%
21_outline_at_53_percent,2026-12-22,ulithi_svd,signoff,0.076,0.000,0.014,,0,6382,27541,4320dd4,SIGNOFF FAIL on ir (stale bump table); --only ir PASS at f6bf9d1 with 1.15% VDD and 1.28% VSS; read cycle 2 cells
22_release_signoff,2026-12-22,svd_slice,signoff,0.139,0.000,0.013,,0,3664,10979,d7125e5,clean make signoff from a fresh clone: SIGNOFF PASS svd_slice (29 passed); IR 0.23%
22_release_signoff,2026-12-22,ulithi_svd,signoff,0.076,0.000,0.014,,0,6382,27541,d7125e5,clean make signoff from a fresh clone: SIGNOFF PASS ulithi_svd (30 passed); IR 1.15% VDD and 1.28% VSS; own checks and flat timing PASS; 2790 s
23_release_check,2026-12-22,svd_slice,signoff,0.139,0.000,0.013,,0,3664,10979,315283b,make signoff at tag v1.0 from a fresh clone: SIGNOFF PASS svd_slice (29 passed); figures equal to run 22
23_release_check,2026-12-22,ulithi_svd,signoff,0.076,0.000,0.014,,0,6382,27541,315283b,make signoff at tag v1.0 from a fresh clone: SIGNOFF PASS ulithi_svd (30 passed); own checks and flat timing PASS; 2949 s
24_bench_handshake_and_reset_delay,2026-12-23,ulithi_svd,bench,,,,,,,,48a3683,top bench reaches HS_CLEAR (core_clk at 16 ns for seven accesses) and times the APB reset synchronizer at 3 edges each way; coverage 98.02% lines 94.58% branches
25_irq_eco_first,2026-12-23,ulithi_svd_irq,signoff,0.076,0.000,0.013,,0,,27756,f7cb80b,first ECO of the 1.1 interrupt on the routed 1.0 top: 317 cells added 50 removed 0 moved 605 nets rerouted; 28 checks passed; record failed (no row yet); coverage and mutants not run
26_irq_bench,2026-12-23,ulithi_svd_irq,bench,,,,,,,,82db0fd,interrupt bench patch: monitor in 12 runs and checks in 6; 13 faulty RTL copies each caught; coverage 98.1% lines 94.7% branches; mutants 26/30 and 17/20 (default draw); seed 2 draw 25/30 with survivors in 1.0 logic
27_irq_record,2026-12-23,ulithi_svd_irq,signoff,0.076,0.000,0.013,,0,,27756,82db0fd,whole sign-off of the 1.1 top with --record: SIGNOFF PASS (30 passed); coverage 98.05%/94.68%; mutants 86.7%/85%; 30.8 min
28_release_1_1_signoff,2026-12-23,svd_slice,signoff,0.139,0.000,0.013,,0,3664,10979,8c0583d,clean make signoff from a fresh clone: SIGNOFF PASS svd_slice (29 passed); GDS equal to runs 21 to 23
28_release_1_1_signoff,2026-12-23,ulithi_svd,signoff,0.076,0.000,0.014,,0,6382,27541,8c0583d,clean make signoff from a fresh clone: SIGNOFF PASS ulithi_svd (30 passed); GDS equal to runs 21 to 23; own checks and flat timing PASS
28_release_1_1_signoff,2026-12-23,ulithi_svd_irq,signoff,0.076,0.000,0.013,,0,6413,27756,8c0583d,clean make signoff from a fresh clone: SIGNOFF PASS ulithi_svd_irq (31 passed); ECO 317 added 0 moved 605 rerouted; own checks, equivalence and flat timing PASS; 89.0 min in all
29_power_analysis_1_1,2026-12-23,svd_slice+ulithi_svd_irq,analysis,,,,,,,,381415e,workload power of release 1.1 by part from the signed-off reports: register file clock pins 27.45 of 39.64 mW in the slice; estimate after gating 13.90 mW slice and 121.67 mW top
30_release_1_2_layout,2026-12-23,svd_slice_gated,signoff,0.127,0.000,0.013,,0,1984,10995,4c460d5,1.2 slice laid out again on the 1.0 outline with gated register file clocks (tap 3 levels): SIGNOFF PASS (30 passed) with --record; power 13.79 mW (1.1: 39.64)
30_release_1_2_layout,2026-12-23,ulithi_svd_gated,signoff,0.049,0.000,0.012,,0,6374,27661,4c460d5,1.2 top laid out again on the 1.0 floorplan with 1.1 pins (tap 4 levels; 6 delay buffers): SIGNOFF PASS (31 passed) with --record; power 120.67 mW (1.1: 331.89); first try failed frozen pins (274 moved)
31_release_1_2_signoff,2026-12-23,svd_slice,signoff,0.139,0.000,0.013,,0,1979,10979,4c460d5,clean make signoff from a fresh clone: SIGNOFF PASS svd_slice (29 passed); GDS equal to the release
31_release_1_2_signoff,2026-12-23,ulithi_svd,signoff,0.076,0.000,0.014,,0,6382,27541,4c460d5,clean make signoff from a fresh clone: SIGNOFF PASS ulithi_svd (30 passed); GDS equal to the release
31_release_1_2_signoff,2026-12-23,ulithi_svd_irq,signoff,0.076,0.000,0.013,,0,6413,27756,4c460d5,clean make signoff from a fresh clone: SIGNOFF PASS ulithi_svd_irq (31 passed); GDS equal to the release
31_release_1_2_signoff,2026-12-23,svd_slice_gated,signoff,0.127,0.000,0.013,,0,1984,10995,4c460d5,clean make signoff from a fresh clone: SIGNOFF PASS svd_slice_gated (31 passed); 13.79 mW; GDS equal to run 30
31_release_1_2_signoff,2026-12-23,ulithi_svd_gated,signoff,0.049,0.000,0.012,,0,6374,27661,4c460d5,clean make signoff from a fresh clone: SIGNOFF PASS ulithi_svd_gated (32 passed); 120.67 mW; GDS equal to run 30; own checks and flat timing of all tops PASS; 125.4 min in all
32_timing_1_2_at_1_ghz,2026-12-23,svd_slice_gated+ulithi_svd_gated,analysis,-0.127,-16.135,0.012,,,,,b28319a,signed-off 1.2 layouts timed with the 1.3 constraints at 1.000 ns: slice -45.5 ps at 11 endpoints and top -126.6 ps at 350 (FMA stages; exponent unit; chase control; reset into clock gates); hold and shift pass
33_release_1_3_layout,2026-12-23,svd_slice_fast,signoff,0.065,0.000,0.013,,0,1998,11011,995e0e8,1.3 slice at 1.000 ns on the 1.0 outline with SLVT priced at 0.1 (0.4 gave 53.50% start): SIGNOFF PASS (30 passed) with --record; 14.54 mW; start 53.40%
33_release_1_3_layout,2026-12-23,ulithi_svd_fast,signoff,0.023,0.000,0.013,,0,6445,27927,ffe14a4,1.3 top at 1.000 ns (second layout): SIGNOFF PASS (31 passed) with --record; 128.48 mW; read path check failed (4 cells on bd_ram's read bits) and was fixed in 14e18f0
34_release_1_3_signoff,2026-12-23,svd_slice_fast,signoff,0.065,0.000,0.013,,0,1998,11011,71ebc4e,make signoff from a fresh clone: SIGNOFF PASS svd_slice_fast; GDS as run 33; run stopped later by a full disk
34_release_1_3_signoff,2026-12-23,ulithi_svd_fast,signoff,0.018,0.000,0.013,,0,6447,27927,71ebc4e,make signoff from a fresh clone: SIGNOFF PASS ulithi_svd_fast (32 passed); 128.48 mW; 1.0 and 1.2 levels PASS too; 1.1 top sign-off and all own checks and flat timings not reached (disk full)
35_release_1_3_signed_off,2026-12-24,svd_slice_fast,signoff,0.065,0.000,0.013,,0,1998,11011,264cd1c,make signoff from a fresh clone (122.6 min): every step passed; SIGNOFF PASS on all seven configurations; 1.3 GDS as runs 33 and 34
35_release_1_3_signed_off,2026-12-24,ulithi_svd_fast,signoff,0.018,0.000,0.013,,0,6447,27927,264cd1c,make signoff from a fresh clone: SIGNOFF PASS (32 passed); checks-fast and flat-timing-fast pass (flat setup +0.022 ns; hops +0.548 ns); 125 endpoints within 50 ps; figures recorded with --record
36_release_1_3_results,2026-12-24,ulithi_svd_fast,analysis,0.022,0.000,0.013,,,,,e980b62,make results-fast on run 35's layouts: scan shift; BIST and flat timing of the 1.3 levels into results/release_1.3
37_release_1_4_layout,2026-12-24,svd_slice_spare,signoff,0.072,0.000,0.013,,0,2010,11011,25f4963,working build: 15 spare clusters (195 cells; 1.45%); net renamed spare_cNNN_low after sign-off could not read the netlist; SIGNOFF PASS (30; record written); 14.48 mW
37_release_1_4_layout,2026-12-24,ulithi_svd_spare,signoff,0.018,0.000,0.013,,0,6639,28285,25f4963,working build: reach 24 um gave 0.9% spares so 18 um (49 clusters; 637 cells; 1.35%); reset tap ECO took core_rst_n to s_axis_tready from -7.9 to +83 ps at route; SIGNOFF PASS (31; record written); 128.25 mW
38_release_1_4_signed_off,2026-12-24,svd_slice_spare,signoff,0.072,0.000,0.013,,0,2010,11011,25f4963,make signoff from a fresh clone (68.1 min): every step passed; 1.0 to 1.3 GDS as released; SIGNOFF PASS (31); 1.4 GDS as run 37
38_release_1_4_signed_off,2026-12-24,ulithi_svd_spare,signoff,0.018,0.000,0.013,,0,6639,28285,25f4963,make signoff from a fresh clone: SIGNOFF PASS (32); checks-spare and flat-timing-spare pass (flat setup +0.018 ns; hops +0.555 ns); 104 endpoints within 50 ps; 637 spares (1.35%)
39_tie_cell_estimate,2026-12-24,ulithi_svd_spare,synth,,,,,,4700,28294,c7e7ca4,synthesis estimate missed by 60 ps on test_mode into u_apb_rst_sync; the same RTL with the tie cells replaced by a constant met with 6 ps (28057 cells; area 4649.2)
40_release_1_4_1_eco,2026-12-24,ulithi_svd_metal,signoff,0.018,0.000,0.013,,0,6639,47155,3d9506c,working build: revision stage then 24 spares in 8 clusters; dont-touch let the router move a V4 via so every other net FIXED; only 55 listed nets changed on M1 to M4; equivalence through a synthesis of the 1.4.1 RTL (both EQUIVALENT); SIGNOFF PASS (31; record written); 128.25 mW
41_release_1_4_1_signed_off,2026-12-24,svd_slice_spare,signoff,0.072,0.000,0.013,,0,2010,11011,8b4377e,make signoff from a fresh clone (85.9 min): every step passed; 1.0 to 1.4 GDS as released; SIGNOFF PASS (31)
41_release_1_4_1_signed_off,2026-12-24,ulithi_svd_metal,signoff,0.018,0.000,0.013,,0,6639,47155,8b4377e,make signoff from a fresh clone: revision stage frozen PASS; only listed nets changed; both equivalence proofs EQUIVALENT; SIGNOFF PASS (32; record 20 of 20); checks-metal and flat-timing-metal pass; GDS 913cd059 as run 40; make handoff with nothing copied in
42_release_1_5_layout,2026-12-25,ulithi_svd_fix,synth,,,,,,4883,29732,b4c399c,estimate logs registered a stage early; synthesis estimate misses by 59 ps on the tie-cell path of run 39
42_release_1_5_layout,2026-12-25,ulithi_svd_fix,place,-0.135,-0.154,0.009,,,,,b4c399c,u_chase.k0 to mem_waddr; first layout had -0.068 and 38.7 ps on the estimate loop at route
42_release_1_5_layout,2026-12-25,ulithi_svd_fix,route,0.038,0.000,0.013,,0,,,b4c399c,second layout: own spare check failed (two spares moved up to 3.49 um from their centroid; reach 33.25 um)
42_release_1_5_layout,2026-12-25,ulithi_svd_fix,signoff,0.048,0.000,0.013,,0,6757,29723,74aedb1,second layout: SIGNOFF PASS (31; record written); worst setup smin_block_max to smin_zero
42_release_1_5_layout,2026-12-25,ulithi_svd_fix,route,0.050,0.000,0.013,,0,,,4fee436,spares FIRM from the clock tree stage: 48 clusters within 2.05 um; reach 18.28 um; GDS 2daee8f4
42_release_1_5_layout,2026-12-25,ulithi_svd_fix,signoff,0.055,0.000,0.013,,0,6774,29723,556b709,working build: SIGNOFF PASS (31; record written); 128.42 mW; mutants 26 of 30; checks-fix and flat timing pass (+0.055 ns)
43_release_1_5_signed_off,2026-12-25,svd_slice_spare,signoff,0.072,0.000,0.013,,0,2010,11011,556b709,make signoff from a fresh clone (73 min): every step passed; 1.0 to 1.4 GDS as released; SIGNOFF PASS (31)
43_release_1_5_signed_off,2026-12-25,ulithi_svd_fix,signoff,0.055,0.000,0.013,,0,6774,29723,556b709,make signoff from a fresh clone: SIGNOFF PASS (32; record 18 of 18); GDS 2daee8f4 as run 42; checks-fix and flat timing (+0.055 ns) pass; make handoff with nothing copied in
