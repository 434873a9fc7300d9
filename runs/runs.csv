run,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
slice-place-1,mie_slice,placement (repair_design),0.035,0.000,0.005,not run,not run,not recorded
slice-fences,mie_slice,placement (repair_design),-2.233,-1002.214,0.005,not run,not run,not recorded
slice-place-2,mie_slice,placement (repair_timing),0.056,0.000,0.005,not run,not run,6036
version-place-1,mie_version,placement (repair_design),-0.005,-0.005,-0.003,not run,not run,not recorded
version-place-2,mie_version,placement (repair_timing),0.057,0.000,0.001,not run,not run,12163
top-fences,mie_top,global placement (legalization failed),not reached,not reached,not reached,not run,not run,72365
top-place-1,mie_top,placement (repair_design),-1.492,-95.736,0.006,not run,not run,72365
top-place-2,mie_top,placement (repair_timing),-0.017,-0.017,0.010,not run,not run,73448
slice-place-3,mie_slice,placement (repair_timing) and trial global route,0.049,0.000,0.005,20,not run,5953
version-place-3,mie_version,placement (repair_timing) and trial global route,0.053,0.000,0.001,638,not run,12175
top-place-3,mie_top,placement (repair_timing) and trial global route,0.086,0.000,0.010,10135,not run,73434
version-place-4,mie_version,placement (repair_timing) and trial global route,0.052,0.000,0.004,96,not run,12189
top-place-4,mie_top,placement (repair_timing) and trial global route,-0.036,-0.036,0.009,69,not run,not recorded
top-place-5,mie_top,placement (repair_timing) and trial global route,0.042,0.000,0.008,5,not run,73519
slice-place-4,mie_slice,placement (repair_timing) and trial global route,0.050,0.000,0.005,9,not run,5993
version-place-5,mie_version,placement (repair_timing) and trial global route,0.058,0.000,0.002,85,not run,12163
top-place-6,mie_top,placement (repair_timing) and trial global route,-0.058,-0.381,0.009,2,not run,73469
slice-place-5,mie_slice,placement checks (68 supply pins open),not recorded,not recorded,not recorded,not run,not run,not recorded
top-place-7,mie_top,placement (repair_timing),0.068,0.000,0.010,not run,not run,not recorded
top-place-8,mie_top,placement (repair_timing) and trial global route,0.065,0.000,0.009,7,not run,not recorded
top-place-9,mie_top,placement (repair_timing) and trial global route,0.088,0.000,0.009,4,not run,not recorded
top-place-10,mie_top,placement (repair_timing) and trial global route,0.028,0.000,0.006,73,not run,not recorded
slice-place-6,mie_slice,placement (repair_timing) and trial global route,0.050,0.000,0.003,3,not run,6052
version-place-6,mie_version,placement (repair_timing) and trial global route,0.054,0.000,0.012,66,not run,12247
top-place-11,mie_top,placement (repair_timing) and trial global route,0.057,0.000,0.006,3,not run,73513
slice-cts-1,mie_slice,clock tree (repair_timing),0.042,0.000,0.009,not run,not run,6318
top-place-12,mie_top,placement (repair_timing) and trial global route,0.065,0.000,0.006,1,not run,73544
slice-cts-2,mie_slice,clock tree (repair_timing),0.034,0.000,0.009,not run,not run,not recorded
version-cts-1,mie_version,clock tree (repair_timing),0.003,0.000,0.009,not run,not run,not recorded
top-cts-1,mie_top,clock tree (repair_timing),-0.103,-0.108,0.007,not run,not run,not recorded
top-cts-2,mie_top,clock tree (repair_timing),0.024,0.000,-0.110,not run,not run,not recorded
top-cts-3,mie_top,clock tree (repair_timing),-0.064,-0.080,0.003,not run,not run,not recorded
slice-route-1,mie_slice,final (detailed route),0.030,0.000,0.013,7,0,not recorded
slice-route-2,mie_slice,final (detailed route),0.029,0.000,0.015,15,0,not recorded
version-route-1,mie_version,final (detailed route),0.055,0.000,0.010,21,2,not recorded
top-grt-1,mie_top,global route (pin access failed),not reached,not reached,not reached,not run,not run,not recorded
top-cts-4,mie_top,clock tree (repair_timing),0.029,0.000,0.004,not run,not run,not recorded
top-grt-2,mie_top,global route (repair_timing),-0.046,-0.096,0.010,13,not run,not recorded
slice-route-3,mie_slice,final (detailed route),0.028,0.000,0.012,13,0,not recorded
slice-route-4,mie_slice,final (detailed route),0.018,0.000,0.011,18,0,not recorded
slice-route-5,mie_slice,sign-off (whole run),0.065,0.000,0.011,14,0,4637
version-route-2,mie_version,final (detailed route),not recorded,not recorded,not recorded,60,0,not recorded
version-route-4,mie_version,sign-off (whole run),0.041,0.000,0.012,52,0,3866
top-route-1,mie_top,detailed route (did not close),0.020,0.000,0.027,10,54401,not recorded
top-route-2,mie_top,final (detailed route),0.043,0.000,0.027,2,2,not recorded
top-route-3,mie_top,sign-off (stopped before drc),0.035,0.000,-0.002,2,0,not recorded
top-route-4,mie_top,sign-off (whole run),0.026,0.000,0.019,7,0,4253
slice-gds-repro,mie_slice,final (twice on copies of one build),not timed,not timed,not timed,not run,not run,not recorded
top-deal-layers,mie_top,placement (deal buses on M6 and M7; dropped),not timed,not timed,not timed,not run,not run,not recorded
top-noise-1,mie_top,sign-off (slack and electrical only; slew failed on scan_en),0.009,0.000,0.014,4,not run,not recorded
top-noise-2,mie_top,sign-off (placement electrical slack routing clocks),0.014,0.000,0.014,2,not run,2870
base-signoff-1,mie_slice,sign-off (whole run; SIGNOFF PASS),0.065,0.000,0.011,not recorded,0,4637
base-signoff-1,mie_version,sign-off (whole run; SIGNOFF PASS),0.041,0.000,0.012,not recorded,0,3866
base-signoff-1,mie_top,sign-off (stopped in its run for the top-noise layout),not recorded,not recorded,not recorded,not recorded,not run,not recorded
base-signoff-2,mie_top,sign-off (stopped before drc; design failed on 13 bench runs),0.014,0.000,0.014,2,not run,2870
base-signoff-3,mie_slice,sign-off (whole run; SIGNOFF PASS),0.065,0.000,0.011,not recorded,0,4637
base-signoff-3,mie_version,sign-off (whole run; SIGNOFF PASS),0.041,0.000,0.012,not recorded,0,3866
base-signoff-3,mie_top,sign-off (ir failed at 2.18% on VDD; stopped in drc),0.014,0.000,0.014,2,not run,2870
top-ir-1,mie_top,sign-off (power and ir; M8 and M9 every 5.4 um; 1.62% VDD),0.013,0.000,0.011,not recorded,not run,not recorded
signoff-4,all,build (stopped after ten minutes; make job slots),not timed,not timed,not timed,not run,not run,not recorded
signoff-5,mie_slice,sign-off (whole run; SIGNOFF PASS),0.065,0.000,0.011,not recorded,0,4637
signoff-5,mie_version,sign-off (whole run; SIGNOFF PASS),0.041,0.000,0.012,not recorded,0,3866
signoff-5,mie_top,sign-off (whole run; SIGNOFF PASS),0.013,0.000,0.011,not recorded,0,2901
eco-slice-1,mie_slice_eco,sign-off (parasitics failed on unescaped names; stopped),not recorded,not recorded,not recorded,not recorded,not run,not recorded
eco-slice-2,mie_slice_eco,sign-off (whole run; all passed but record: no row yet),0.063,0.000,0.011,not recorded,0,4658
signoff-5,mie_slice_eco,sign-off (whole run; SIGNOFF PASS),0.063,0.000,0.011,not recorded,0,4658
signoff-5,mie_top_eco,sign-off (stopped before drc; 26 checks passed),0.013,0.000,0.011,not recorded,not run,not recorded
signoff-6,all,build of both revisions (sign-off refused --release with --record; stopped),not timed,not timed,not timed,not run,not run,not recorded
eco-top-5,mie_top_eco,sign-off (whole run on the signoff-5 build; SIGNOFF PASS),0.013,0.000,0.011,not recorded,0,2901
checks-eco-5,mie_top_eco,own checks of the ECO revision on the signoff-5 build (all passed; flat timing),0.022,0.000,0.013,not recorded,not run,not recorded
release-1,mie_slice,release run on the signoff-5 build (SIGNOFF PASS),0.065,0.000,0.011,not recorded,0,4637
release-1,mie_version,release run on the signoff-5 build (SIGNOFF PASS),0.041,0.000,0.012,not recorded,0,3866
release-1,mie_top,release run on the signoff-5 build (SIGNOFF PASS),0.013,0.000,0.011,not recorded,0,2901
release-1,mie_slice_eco,release run on the signoff-5 build (SIGNOFF PASS),0.063,0.000,0.011,not recorded,0,4658
release-1,mie_top_eco,release run on the signoff-5 build (SIGNOFF PASS),0.013,0.000,0.011,not recorded,0,2901
signoff-7,mie_slice,sign-off (whole run; SIGNOFF PASS),0.065,0.000,0.011,not recorded,0,4637
signoff-7,mie_version,sign-off (whole run; SIGNOFF PASS),0.041,0.000,0.012,not recorded,0,3866
signoff-7,mie_slice_eco,sign-off (whole run; SIGNOFF PASS),0.063,0.000,0.011,not recorded,0,4658
signoff-7,mie_top,sign-off (whole run; SIGNOFF PASS),0.013,0.000,0.011,not recorded,0,2901
signoff-7,mie_top_eco,sign-off (whole run; SIGNOFF PASS),0.013,0.000,0.011,not recorded,0,2901
checks-7,all,own checks of both revisions on the signoff-7 build (all passed; flat timing),0.022,0.000,0.013,not recorded,not run,not recorded
release-2,mie_slice,release run on the signoff-7 build (SIGNOFF PASS),0.065,0.000,0.011,not recorded,0,4637
release-2,mie_version,release run on the signoff-7 build (SIGNOFF PASS),0.041,0.000,0.012,not recorded,0,3866
release-2,mie_slice_eco,release run on the signoff-7 build (SIGNOFF PASS),0.063,0.000,0.011,not recorded,0,4658
release-2,mie_top,release run on the signoff-7 build (SIGNOFF PASS),0.013,0.000,0.011,not recorded,0,2901
release-2,mie_top_eco,release run on the signoff-7 build (SIGNOFF PASS; a first start stopped in drc at the end of a session),0.013,0.000,0.011,not recorded,0,2901
top-hold-1,mie_top,route (sign-off slack only: passed),0.0287,0.000,0.0114,not recorded,not run,2566
top-hold-2,mie_top,global route (per-gate early clocks; stopped),not recorded,not recorded,not recorded,not recorded,not run,not recorded
top-hold-3,mie_top,global route (grouped early clocks with 125 ps lead; -53 ps setup and -75 ps hold there; stopped),-0.053,-0.102,-0.075,not recorded,not run,2452
top-hold-4,mie_top,route (sign-off slack only: passed),0.0247,0.000,0.0191,not recorded,not run,2651
top-hold-5,mie_top,route (sign-off slack only: passed),0.0152,0.000,0.0043,not recorded,not run,2526
top-hold-6,mie_top,route (sign-off slack only: failed shift hold),0.0131,0.000,-0.0024,not recorded,not run,2526
top-hold-7,mie_top,route (sign-off slack only: passed),0.0151,0.000,0.0043,not recorded,not run,2506
top-hold-8,mie_top,route (sign-off slack only: passed),0.0339,0.000,0.0098,not recorded,not run,2573
top-hold-9,mie_top,route (sign-off slack only: passed),0.0225,0.000,0.0099,not recorded,not run,2568
top-place-1,mie_top,route (sign-off slack only: passed),0.0135,0.000,0.0098,not recorded,not run,not recorded
top-hold-10,mie_top,route (sign-off slack only: passed),0.0357,0.000,0.0071,not recorded,not run,2562
top-hold-11,mie_top,route (sign-off slack only: passed; whole sign-off stopped after 49 min with electrical and clocks failed),0.0393,0.000,0.0066,not recorded,not run,2499
top-hold-12,mie_top,route (sign-off slack only: passed),0.0205,0.000,0.0071,not recorded,not run,2450
top-hold-13,mie_top,detailed route (stopped),not recorded,not recorded,not recorded,not recorded,not run,not recorded
top-hold-14,mie_top,sign-off of both tops (stopped after 13 min: electrical slew and shift hold failed),not recorded,not recorded,-0.0188,not recorded,not run,2453
top-hold-15,mie_top,route (sign-off slack and electrical failed),0.0010,0.000,-0.0003,not recorded,not run,2489
top-hold-16,mie_top,route (sign-off slack passed; electrical failed on slew; clocks stopped),not recorded,not recorded,not recorded,not recorded,not run,2519
top-hold-17,mie_top,route (sign-off slack failed on shift hold; electrical failed on slew),not recorded,not recorded,-0.0042,not recorded,not run,not recorded
top-hold-18,mie_top,route (sign-off slack and electrical passed; clocks failed on port skew by 0.8 ps),0.0335,0.000,0.0059,not recorded,not run,2525
top-hold-19,mie_top,route (the same DEF as top-hold-18),0.0335,0.000,0.0059,not recorded,not run,2525
top-hold-20,mie_top,route (sign-off slack; electrical and clocks passed),0.0149,0.000,0.0070,not recorded,not run,2482
top-hold-21,mie_top,route (sign-off slack; electrical and clocks passed),0.0213,0.000,0.0010,not recorded,not run,2523
top-hold-22,mie_top,route (sign-off power only),not recorded,not recorded,not recorded,not recorded,not run,not recorded
top-hold-23,mie_top,route (census only),not recorded,not recorded,not recorded,not recorded,not run,not recorded
top-hold-24,mie_top,route (sign-off slack; electrical and clocks passed),0.0149,0.000,0.0024,not recorded,not run,2466
top-hold-25,mie_top,route (census only),not recorded,not recorded,not recorded,not recorded,not run,not recorded
top-hold-26,mie_top,route (census only; the same DEF as top-hold-27),not recorded,not recorded,not recorded,not recorded,not run,not recorded
top-hold-27,mie_top,sign-off (whole run; SIGNOFF FAIL: record on cell area; goals open on power),0.0149,0.000,0.0024,not recorded,0,2444
top-hold-27,mie_top_eco,sign-off (whole run; SIGNOFF FAIL: record on cell area; goals open on power),0.0149,0.000,0.0024,not recorded,0,2444
checks-top-hold-27,all,own checks of both revisions on the top-hold-27 build (flat timing FAIL at the ports: reference pins picked over every register; the router's timer on output budgets; the rest passed),-0.0062,-0.018,-0.0223,not recorded,not run,not recorded
checks-top-hold-27b,all,flat timing of both revisions on the top-hold-27 build with release 1.1's check (passed),0.0149,0.000,0.0004,not recorded,not run,not recorded
signoff-8,mie_slice,sign-off (whole run; SIGNOFF PASS),0.065,0.000,0.011,not recorded,0,4637
signoff-8,mie_version,sign-off (whole run; SIGNOFF PASS),0.041,0.000,0.012,not recorded,0,3866
signoff-8,mie_slice_eco,sign-off (whole run; SIGNOFF PASS),0.063,0.000,0.011,not recorded,0,4658
signoff-8,mie_top,sign-off (whole run; SIGNOFF PASS),0.0149,0.000,0.0024,not recorded,0,2444
signoff-8,mie_top_eco,sign-off (whole run; SIGNOFF PASS),0.0149,0.000,0.0024,not recorded,0,2444
checks-8,all,own checks of both revisions on the signoff-8 build (all passed; flat timing),0.0149,0.000,0.0004,not recorded,not run,not recorded
release-3,mie_slice,release run on the signoff-8 build (SIGNOFF PASS),0.065,0.000,0.011,not recorded,0,4637
release-3,mie_version,release run on the signoff-8 build (SIGNOFF PASS),0.041,0.000,0.012,not recorded,0,3866
release-3,mie_slice_eco,release run on the signoff-8 build (SIGNOFF PASS),0.063,0.000,0.011,not recorded,0,4658
release-3,mie_top,release run on the signoff-8 build (SIGNOFF PASS),0.0149,0.000,0.0024,not recorded,0,2444
release-3,mie_top_eco,release run on the signoff-8 build (SIGNOFF PASS),0.0149,0.000,0.0024,not recorded,0,2444
handoff-3,all,make handoff of both revisions on the signoff-8 build (every SDC stands alone),not recorded,not recorded,not recorded,not recorded,not run,not recorded
tb-stray-1,mie_top,RTL simulation of the directed run on release 1.1's RTL with the new bench (Verilator and four-state simulator: FAIL in case stray_response),not recorded,not recorded,not recorded,not recorded,not run,not recorded
tb-stray-2,mie_top,RTL simulation of the directed run with the table port mended (Verilator and four-state simulator: passed),not recorded,not recorded,not recorded,not recorded,not run,not recorded
top-port-0,mie_top,route (release 1.1's top rebuilt from cad5a00 for comparison; its picture equals release 1.1's),not recorded,not recorded,not recorded,not recorded,not run,not recorded
top-port-1,mie_top,sign-off --only slack electrical power placement clocks goals (setup FAIL on a key path into u_slice0),-0.000264,-0.000264,0.0028,not recorded,not run,2435
top-port-2,mie_top,sign-off --only slack electrical power goals (slack and electrical passed; the same layout as signoff-9),0.0187,0.000,0.0027,not recorded,not run,2436
top-port-3,mie_top,route (census only; not judged),not recorded,not recorded,not recorded,not recorded,not run,not recorded
flat-probe-1,all,flat timing with the SRAM derate on top-port-1 with the partitions' flow parasitics (passed),0.0032,0.000,0.0028,not recorded,not run,not recorded
signoff-9,mie_slice,sign-off (whole run; SIGNOFF PASS),0.065,0.000,0.011,not recorded,0,4637
signoff-9,mie_version,sign-off (whole run; SIGNOFF PASS),0.041,0.000,0.012,not recorded,0,3866
signoff-9,mie_slice_eco,sign-off (whole run; SIGNOFF PASS),0.063,0.000,0.011,not recorded,0,4658
signoff-9,mie_top,sign-off (whole run; SIGNOFF PASS),0.0187,0.000,0.0027,not recorded,0,2436
signoff-9,mie_top_eco,sign-off (whole run; SIGNOFF PASS),0.0187,0.000,0.0027,not recorded,0,2436
checks-9,all,own checks of both revisions on the signoff-9 build (all passed; flat timing with the SRAM derate),0.0206,0.000,0.0027,not recorded,not run,not recorded
cases-9,all,the flat timing check's three bad inputs on the signoff-9 build (each failed as it must),not recorded,not recorded,not recorded,not recorded,not run,not recorded
handoff-4,all,make handoff of both revisions on the signoff-9 build (every SDC stands alone),not recorded,not recorded,not recorded,not recorded,not run,not recorded
release-4,mie_slice,release run on the signoff-9 build (SIGNOFF PASS),0.065,0.000,0.011,not recorded,0,4637
release-4,mie_version,release run on the signoff-9 build (SIGNOFF PASS),0.041,0.000,0.012,not recorded,0,3866
release-4,mie_slice_eco,release run on the signoff-9 build (SIGNOFF PASS),0.063,0.000,0.011,not recorded,0,4658
release-4,mie_top,release run on the signoff-9 build (SIGNOFF PASS),0.0187,0.000,0.0027,not recorded,0,2436
release-4,mie_top_eco,release run on the signoff-9 build (SIGNOFF PASS),0.0187,0.000,0.0027,not recorded,0,2436
tb-first-entry-0,mie_top,RTL simulation of the bench's twelve runs in Verilator with the miss table's first-entry scan inverted in mie_version (all twelve passed),not recorded,not recorded,not recorded,not recorded,not run,not recorded
tb-first-entry-probe,mie_top,RTL simulation of tamper_fill with STATUS read after the error (STATUS 0x7 on the RTL and 0xF with the first-entry scan inverted; a probe outside the repository),not recorded,not recorded,not recorded,not recorded,not run,not recorded
bench-own-1,mie_top,RTL simulation of the project case busy_after_error (Verilator and four-state simulator: passed; BUSY read 0 at the first read),not recorded,not recorded,not recorded,not recorded,not run,not recorded
bench-own-fault-1,mie_top,RTL simulation of busy_after_error with the first-entry scan inverted (Verilator and four-state simulator: FAIL; STATUS 0x0000000f after 50 reads),not recorded,not recorded,not recorded,not recorded,not run,not recorded
