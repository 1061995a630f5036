run,date,commit,level,stage reached,WNS ns per clock,TNS,hold WNS,overflow,DRC count,area um2,note
place-1,2026-12-25,3d166f4,lra_channel,place,lane +0.318 core +0.274,0,-0.010,,,9104,ideal clocks; ten chains of 1154
place-1,2026-12-25,3d166f4,coronado_lra,place,lane -0.124 core +0.112 cfg +0.183,-1.822,-0.010,,,6048,scan feedthroughs miss; 23224 buffers from the crosstalk cure
route-1a,2026-12-25,dd40873,lra_channel,grt,lane +0.243 core +0.212,0,+0.007,11 at 25% / 0 at 10%,,9695,layer adjustment 25% and 15% overflow at the pin rows; 10% kept
route-1b,2026-12-25,dd40873,lra_channel,gds,lane +0.245 core +0.214,0,+0.003,0,0,9695,first routed partition; views from it; sign-off electrical fails on scan_en slew and two bare ports
route-2a,2026-12-25,dd40873,coronado_lra,place,lane -0.135 core +0.202 cfg +0.202,-2.441,+0.003,,,4276,crosstalk cure off: 2972 buffers in place of 23224
route-2b,2026-12-25,dd40873,coronado_lra,grt,lane -1.304 core +0.085 cfg +0.382,-185.834,-0.006,14471,,,hold cells on the PHY nets crowd the south edge; PHY nets left alone since
route-2c,2026-12-25,dd40873,coronado_lra,route,lane +0.138 core +0.255 cfg +0.402,0,-0.030,0,4272 pins without access,,SRAM row off the M4 tracks; moved to a 2.16 um grid
route-2d,2026-12-25,40d879b,coronado_lra,gds,lane +0.155 core +0.204 cfg +0.375,0,-0.025,0,0,6081,senders short at extraction (14-38 ps); trimmed after detailed route since; PHY hold -25 ps
route-3,2026-12-25,40d879b,lra_channel,gds,lane +0.168 core +0.204,0,+0.009,0,0,9699,three delay cells at each PHY input for the top's hold; scan_en slew 253 ps (limit 320)
route-3,2026-12-25,28cb8e3,coronado_lra,gds,lane +0.120 core +0.080 cfg +0.338,0,+0.012,0,0,6123,all flow checks met; SRAMs 30-48 ps ahead and senders 32-48 ps behind their partition at FF; sign-off slack 48 of 48
route-4a,2026-12-25,01c9ea9,lra_channel,gds,lane +0.168 core +0.204,0,+0.009,0,0,9699,current RTL (a353a1c); same figures as route-3
route-4a,2026-12-25,01c9ea9,coronado_lra,gds,lane +0.110 core +0.110 cfg +0.350,0,+0.011,0,0,6232,core_clk skew across the block 132 ps at SS (own check); senders 42-98 ps behind at SS
route-4b,2026-12-25,a3ed2d4,coronado_lra,gds,lane +0.106 core +0.111 cfg +0.388,0,+0.010,0,0,5597,senders without lag: core_clk skew 69 ps; all own clock and flat timing checks pass
S2,2026-12-25,82f941a,lra_channel,sign-off,lane +0.170,0,+0.009,0,0,9645,make signoff on a clean checkout: SIGNOFF PASS (27 checks)
T1,2026-12-25,2339afd,coronado_lra,sign-off,setup +0.066 at SS,0,+0.005,0,0,,whole run with --record on the same build; 25 checks pass; parasitics open on 2048 abutted PHY nets (tool); IR 1.09% VDD 1.35% VSS; routing levels record not ended when recorded
T2,2026-12-25,0a57341,coronado_lra,sign-off,setup +0.065 at SS,0,+0.005,0,0,5120,whole run with --record to its end: SIGNOFF OPEN (28 pass); only parasitics open on 2048 abutted PHY nets (tool); routing 0 violations; levels pass
CI-6,2026-12-25,dcb56a6,both,landing check,,,,,,,clean checkout 8 of 8 steps in 24 min; coverage 100/100 and 100/99.7; mutants 28/30 20/20 and 30/30 19/20; gatesim of this bench on the S2/T2 netlists 24/24 at each level
CI-7,2026-12-25,002f357,both,landing check,,,,,,,clean checkout 8 of 8 steps in 20 min; coverage 100/100 and 100/99.7; mutants 28/30 20/20 and 30/30 19/20; gatesim of this bench on the S2/T2 netlists 24/24 at each level
route-5,2026-12-25,3e67f95,lra_channel,gds,lane +0.168 core +0.204,0,+0.007,0,0,9721,RTL with the review fixes at the frozen outline; hold 7.9 lane 7.3 core at FF
route-5,2026-12-25,3e67f95,coronado_lra,gds,lane +0.107 core +0.085 cfg +0.371,0,+0.013,0,0,5433,own clock targets 32/32 flat timing 12/12 scan 68/68; flat hold +5.5 shift +7.9 func; hold paths per interface in route-5.rst
S3,2026-12-26,e92f422,lra_channel,sign-off,setup +0.172 at SS,0,+0.008,0,0,9646,whole run with --record on the route-5 layouts (fixed RTL): SIGNOFF PASS (27 checks); IR 0.23% VDD 0.23% VSS
CI-8,2026-12-26,cb060a6,both,landing check,,,,,,,clean checkout 10 of 10 steps in 21 min; coverage 100/100 and 100/100 (one top branch excluded with its reason); mutants 28/30 19/20 and 30/30 19/20; bench goals met at both levels
CI-9,2026-12-26,dc8a58e,both,landing check,,,,,,,clean checkout 10 of 10 steps in 20 min with the hand-off and model check and integration notes merged
CI-10,2026-12-26,0baf6a8,both,landing check,,,,,,,clean checkout 14 of 14 steps in 28 min at 3 sign-off cores beside a running sign-off; the far-training-hold and join-sequence mutation checks and their bad cases pass
route-6,2026-12-26,484cd9e,lra_channel,gds,lane +0.168 core +0.204,0,+0.008,0,0,9721,clean make signoff; final.def equal to route-5's
route-6,2026-12-26,484cd9e,coronado_lra,gds,lane +0.097 core +0.070 cfg +0.324,0,+0.011,0,0,5787,clean make signoff; top synthesized against the partition's final model (route-5's read an earlier one): 44563 cells; two delay cells at 424 ps of slew
S4,2026-12-26,484cd9e,lra_channel,sign-off,setup +0.172 at SS,0,+0.008,0,0,9646,whole run with --record inside the clean make signoff: SIGNOFF PASS (27 checks); record unchanged from S3
T3,2026-12-26,484cd9e,coronado_lra,sign-off,,,,,,,whole run with --record inside the clean make signoff: electrical failed (2 delay cells over the 320 ps slew limit at SS); 19 checks passed to drc; stopped after drc by a full disk on the machine; no report
CI-11,2026-12-26,fe5a424,both,landing check,,,,,,,stopped by a full disk on the machine; repeated as CI-12
CI-12,2026-12-26,ffc0e51,both,landing check,,,,,,,clean checkout 14 of 14 steps in 29 min at 3 sign-off cores beside a running sign-off; coverage 100/100 and 100/100; mutants 28/30 19/20 and 30/30 19/20
route-7,2026-12-26,ffc0e51,lra_channel,gds,lane +0.168 core +0.204,0,+0.008,0,0,9721,clean make signoff; final.def equal to route-5's and route-6's
route-7,2026-12-26,ffc0e51,coronado_lra,gds,lane +0.097 core +0.070 cfg +0.324,0,+0.011,0,0,5787,clean make signoff; design repair after each hold round resized the two delay cells (424 to 129 ps of slew); all else as route-6
S5,2026-12-26,ffc0e51,lra_channel,sign-off,setup +0.172 at SS,0,+0.008,0,0,9646,whole run with --record inside the clean make signoff: SIGNOFF PASS (27 checks) in 30 min at 12 cores; record unchanged
T4,2026-12-26,ffc0e51,coronado_lra,sign-off,,,,,,,whole run with --record inside the clean make signoff: not ended at the stop; 20 checks passed (electrical 13/13 slack 48/48 drc lvs power); parasitics open on its pending row (2048 of 53094 nets); ir clocks sdc constrained exceptions routing levels goals record not ended; no figures recorded
route-8,2026-12-26,c620a2f,lra_channel,gds,lane +0.168 core +0.204,0,+0.008,0,0,9721,clean make signoff with --record; final.def equal to route-7's
route-8,2026-12-26,c620a2f,coronado_lra,gds,lane +0.097 core +0.070 cfg +0.324,0,+0.011,0,0,5787,clean make signoff with --record; final.def equal to route-7's; layouts 11 min and hand-off 10 min for both levels
S6,2026-12-26,c620a2f,lra_channel,sign-off,setup +0.172 at SS,0,+0.008,0,0,9646,whole run with --record inside the clean make signoff: SIGNOFF PASS (27 checks) in 25 min at 12 cores; record unchanged
T5,2026-12-26,c620a2f,coronado_lra,sign-off,setup +0.064 at SS,0,+0.005,0,0,5310,whole run with --record inside the clean make signoff: SIGNOFF OPEN (28 pass) in 136 min at 12 cores; only parasitics open on its pending row (2048 of 53094 nets); IR 1.09% VDD 1.35% VSS; 232.6 mW; record written
CI-13,2026-12-26,20db745,both,landing check,,,,,,,clean checkout 14 of 14 steps in 21 min at 7 sign-off cores per level; coverage 100/100 and 100/100 with one branch excluded at the top; mutants 28/30 19/20 and 30/30 19/20 (survivors 8 13 93 and 91 as before)
S7,2026-12-26,20db745,lra_channel,sign-off,setup +0.172 at SS,0,+0.008,0,0,9646,probe of the release bars (signoff run --release) on the route-8 build of the clean run of c620a2f with the checkout at 20db745 (documents and records only since): SIGNOFF PASS (28 checks; record 20 of 20 within 2% of runs/signoff.csv) in 32 min at 12 cores; not the release run
CI-14,2026-12-26,287eda4,both,landing check,,,,,,,clean checkout 14 of 14 steps in 22 min at 7 sign-off cores per level; documents and run records only since CI-13
R1,2026-12-26,9619b52,lra_channel,sign-off,setup +0.172 at SS,0,+0.008,0,0,9646,release 1.0: signoff run --release inside the clean make signoff of 9619b52 (layouts equal to route-8 by every logged sha256; hand-off built with 0.000 ps timing difference): SIGNOFF PASS (28 checks; record 20 of 20) in 27 min at 12 cores; figures equal S6's
R1,2026-12-26,9619b52,coronado_lra,sign-off,setup +0.064 at SS,0,+0.005,0,0,5310,release 1.0: signoff run --release inside the same make signoff: SIGNOFF FAIL (29 pass; failed: parasitics on its tool: pending row; 2048 of 53094 nets; record 21 of 21) in 164 min at 12 cores; figures equal T5's; own checks as in T5 (check-models 318 pass 12 fail); make signoff rc 2
CI-15,2026-12-26,01410f1,both,landing check,,,,,,,clean checkout 16 of 16 steps in 35 min at 3 sign-off cores per level (beside R1's top); new reference-model self-test step and its bad case; coverage 100/100 and 100/100; mutants 28/30 19/20 and 30/30 19/20 (survivors 8 13 93 and 91 as before)
CI-16,2026-12-26,0b0df88,both,landing check,,,,,,,clean checkout 16 of 16 steps in 26 min at 7 sign-off cores per level; release records and README only since CI-15
S8a,2026-12-27,5f97a96,lra_channel,sign-off,,,,,,,first whole run with --record inside a clean make signoff of a trial of the mended RTL: stopped after gatesim failed 22 of 24 runs (random and all-ones starts: the request register reached pctl_req before the first cfg edge of the reset); 16 checks passed before; the block reset gates pctl_req again since b21cdf4
route-9,2026-12-27,b21cdf4,lra_channel,gds,lane +0.168 core +0.200,0,+0.009,0,0,9749,clean make signoff of the mended RTL in 8 min for both levels; an independent build gave the same final.def
route-9,2026-12-27,b21cdf4,coronado_lra,gds,lane +0.136 core +0.230 cfg +0.356,0,+0.013,0,0,5643,clean make signoff; 41375 cells; own clock check 32 of 32 (lane_clk skew 82.9 ps at SS)
S8,2026-12-27,b21cdf4,lra_channel,sign-off,setup +0.162 at SS,0,+0.009,0,0,9695,whole run with --record inside the clean make signoff: SIGNOFF PASS (27 checks) in 26 min at 12 cores; IR 0.19% VDD 0.20% VSS; 24.1 mW; coverage 99.6/99.5 (one new branch of the receiver not reached)
CI-17,2026-12-27,df40d52,both,landing check,,,,,,,clean checkout 16 of 16 steps in 25 min at 3 sign-off cores per level beside T6; coverage 99.6/99.5 and 99.8/99.7; mutants 28/30 19/20 and 30/30 19/20 (survivors partition 8 13 94 and top 91)
CI-18,2026-12-27,3347c69,both,landing check,,,,,,,clean checkout 16 of 16 steps in 21 min at 3 sign-off cores per level beside T6; the bench's new case of a training marker seen only outside the receive mask; coverage 100/100 and 100/100 (one top branch excluded with its reason); mutants 28/30 19/20 and 30/30 19/20 (survivors partition 8 13 94 and top 91)
T6,2026-12-27,df40d52,coronado_lra,sign-off,setup +0.132 at SS,0,+0.011,0,0,5165,whole run with --record on the route-9 layouts (RTL flow and constraints of b21cdf4): SIGNOFF OPEN (28 pass) in 95 min at 12 cores; only parasitics open on its tool: row (2048 of 49906 nets; own check 2048 of 2048 abutted); IR 1.09% VDD 1.16% VSS; 231.4 mW; the first top run inside the make signoff of b21cdf4 failed gatesim in the phase run (bench judged pctl_req during scan shift) and was stopped
S9,2026-12-27,872d53a,lra_channel,sign-off,setup +0.162 at SS,0,+0.009,0,0,9695,whole run without --record on the route-9 layouts with the final bench (RTL flow and constraints of b21cdf4): SIGNOFF PASS (28 checks; record 20 of 20) in 17 min at 12 cores; coverage 100/100; the top's gate-level runs on the same bench (signoff --only gatesim) passed 24 of 24
CI-19,2026-12-27,2c9b4c3,both,landing check,,,,,,,clean checkout 16 of 16 steps in 15 min at 7 sign-off cores per level; run records and documents only since CI-18
CI-20,2026-12-27,fb94336,both,landing check,,,,,,,clean checkout 16 of 16 steps in 15 min at 6 sign-off cores per level; documents and one RTL comment since CI-19
S10a,2026-12-27,fb94336,lra_channel,sign-off,,,,,,,stopped: run in a build folder that still held a layout of the pre-mend RTL (built before route-9); gatesim failed linkup and errors and rtl found 445 registers unlike the RTL as that layout must; no figure used
P1,2026-12-27,fb94336,coronado_lra,parasitics,,,,,,,signoff run --only parasitics on the same pre-mend layout: OPEN with the 2048 abutted PHY nets (of 53094) at SS TT and FF; no figure used
S10,2026-12-27,fb94336,lra_channel,sign-off,setup +0.162 at SS,0,+0.009,0,0,9695,whole run on the route-9 layouts (RTL of b21cdf4 but a header comment): SIGNOFF PASS (28 checks; record 20 of 20) in 18 min at 10 cores; figures equal S8
T7,2026-12-27,fb94336,coronado_lra,sign-off,setup +0.132 at SS,0,+0.011,0,0,5165,whole run on the route-9 layouts after S10: SIGNOFF OPEN (29 pass; record 21 of 21) in 98 min at 10 cores; only parasitics open on its tool: row (2048 of 49906 nets); coverage 100/100; mutants 30/30 19/20; figures equal T6
S11,2026-12-27,94de48b,lra_channel,sign-off,setup +0.162 at SS,0,+0.009,0,0,9695,whole run on the route-9 layouts with the linkup run's new partial-flit case: SIGNOFF PASS (28 checks; record 20 of 20) in 31 min at 8 cores beside T7b; coverage 100/100; survivors 8 13 94
T7b,2026-12-27,94de48b,coronado_lra,bench coverage mutants gatesim,,,,,,,signoff run --only bench coverage mutants gatesim on the route-9 layouts: 4 of 4 passed; bench 12 of 12; coverage 100/100; mutants 30/30 19/20 (survivor 91); gatesim 24 of 24
CI-21,2026-12-27,6b73771,both,landing check,,,,,,,clean checkout 16 of 16 steps in 16 min at 7 sign-off cores per level; bench with the partial-flit case; make model-bad and prove-drain-shift-bad are outside CI
S12,2026-12-28,3a8d907,lra_channel,sign-off,setup +0.162 at SS,0,+0.009,0,0,9695,whole run on layouts rebuilt from 82388cb by make layout and handoff (final summaries equal route-9) with the axi run's one-bit-off-map addresses: SIGNOFF PASS (28 checks; record 20 of 20) in 23 min at 12 cores; figures equal S11
CI-22,2026-12-28,3a8d907,both,landing check,,,,,,,clean checkout 16 of 16 steps in 27 min at 4 sign-off cores per level beside T8; bench with the one-bit-off-map addresses
T8,2026-12-28,3a8d907,coronado_lra,sign-off,setup +0.132 at SS,0,+0.011,0,0,5165,whole run after S12 on the same build: SIGNOFF OPEN (29 pass; record 21 of 21) in 109 min at 12 cores; only parasitics open on its tool: row (2048 of 49906 nets); figures equal T7; coverage 100/100; mutants 30/30 19/20 (survivor 91); gatesim 24 of 24
