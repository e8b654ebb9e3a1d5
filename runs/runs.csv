run,commit or state,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
S1,working tree; LANES 32; clocks without a common period,synthesis,-4.195,-6722.298,not run,not run,not run,4435241
S2,working tree; LANES 16 trial; constraints fixed,synthesis,-1.226,not recorded,not run,not run,not run,3878545
S3,working tree; LANES 24 trial; constraints fixed,synthesis,-1.553,not recorded,not run,not run,not run,4166287
S4,working tree; LANES 32; constraints fixed,synthesis,-1.272,not recorded,not run,not run,not run,4419003
S5,working tree; LANES 40 trial; constraints fixed,synthesis,-1.337,not recorded,not run,not run,not run,4706889
P1,working tree; LANES 32; clocks without a common period,placement,-3.878,-4080.277,-0.625,861145,not run,4867636
P2,working tree; LANES 32; constraints fixed,placement,-3.741,-1457.313,-0.616,868816,not run,4861325
P3,working tree; LANES 32; setup repair before legalization,placement,-4.628,-69.424,-0.585,929159,not run,4875363
P4,working tree; LANES 32; setup repair after legalization,placement,-0.349,-2.535,-0.585,930868,not run,4870383
P5,working tree; LANES 16; capture flip-flops moved after placement,placement,-0.127,-0.168,-0.624,603890,not run,4222767
P6,working tree; LANES 16; capture flip-flops held during placement,placement,0.289,0.000,-0.655,612961,not run,4231883
P7,working tree; LANES 16; ring column on whole rows,placement,0.288,0.000,-0.616,598880,not run,4231137
P8,working tree; LANES 16; asynchronous bound fixed at 6.6665 ns in every mode,placement,0.288,0.000,-0.616,598880,not run,4231137
G1,working tree; narrow rail via stacks; cuts 0.35/0.3/0.15/0.15; density 0.6,placement,0.325,0.000,-0.628,374045,not run,4248693
G2,working tree; G1 with density 0.45,placement,-0.147,-0.201,-0.620,411168,not run,4256702
G3,working tree; G1 without register spreading,placement,0.325,0.000,-0.628,374045,not run,4248693
G4,working tree; G1 without timing-driven placement,placement,-0.203,-0.409,-0.679,342320,not run,4244170
G5,working tree; G1 with cuts 0.15/0.15/0.05/0.05,placement,0.252,0.000,-0.631,228093,not run,4247374
G6,working tree; G5 with unit regions (dropped),placement,-0.394,-36.988,-0.632,504595,not run,4402493
G7,working tree; G5 with scan chains in band order,placement,0.180,0.000,-0.599,8664,not run,4201413
G8,working tree; G7 with a 40 um store corridor,placement,0.313,0.000,-0.575,2942,not run,4202910
G9,working tree; G7 with an 80 um cell-free store corridor,placement,0.216,0.000,-0.641,3604,not run,4213140
G10,working tree; G9 with a 140 um corridor,placement,0.166,0.000,-0.656,3883,not run,4214085
G11,working tree; G9 with 170 um store channels,placement,-0.057,-0.057,-0.651,12855,not run,4209248
C1,working tree; G9 with clock tree,clock tree,0.120,0.000,0.050,5272,not run,4248737
C2,working tree; 110 um corridor; cuts 0.05/0.1/0/0,clock tree,0.160,0.000,0.050,966,not run,4244181
C3,working tree; C2 with store channel density 30%,clock tree,0.029,0.000,0.051,65,not run,4239988
C4,working tree; C2 with store channel density 20%,clock tree,-0.042,-0.084,0.052,3,not run,4237518
R1,working tree; C4 routed,detailed route,not recorded,not recorded,not recorded,6,1580,not recorded
R2,working tree; R1 with feeders centred under the taps,global route,not recorded,not recorded,not recorded,5,not run,not recorded
R3,working tree; R2 with 60 um corridor mouths,global route,not recorded,not recorded,not recorded,28,not run,not recorded
R4,working tree; R3 with rows cut from the corridors,global route,-0.001,-0.001,0.054,2,not run,4251607
R5,working tree; R4 with incremental reroute after repair,ECO on routed layout,0.219,0.000,0.051,0,0,4267322
R6,working tree; R5 with port buffers and the clock-slew ECO; sign-off slack electrical clocks pass,ECO on routed layout,0.335,0.000,0.028,0,0,4268223
R7,working tree; R6 with a hold margin of 0.08 ns (dropped),ECO on routed layout,0.338,0.000,0.002,0,0,4264366
PG1,working tree; R6 pins; 20 um TopMetal1 pairs side by side; 24 um TopMetal2; edge pairs; IR script on kit resistances,global route,not recorded,not recorded,not recorded,1,not run,not recorded
PG2,working tree; PG1 with each slot's straps spread,global route,not recorded,not recorded,not recorded,2,not run,not recorded
PG3,working tree; PG2 with VDD straps on their R6 places and VSS midway,detailed route,not recorded,not recorded,not recorded,0,64,not recorded
PG4,working tree; PG3 with VSS straps 42 um east of VDD,ECO on routed layout,0.348,0.000,0.047,0,0,4259962
PG5,working tree; PG4 with eight-cut rail stacks (dropped),global route,not recorded,not recorded,not recorded,1,not run,not recorded
PG6,working tree; PG4 with six-cut rail stacks (dropped),global route,not recorded,not recorded,not recorded,2,not run,not recorded
S-PG4,bec9943; PG4 layout; sign-off slack on a clean checkout,sign-off slack,-0.019,-0.019,0.036,0,0,4259962
E1,a476c75; routed repair with a 0.45 ns setup margin,ECO on routed layout,0.411,0.000,0.047,0,0,4260851
S-E1,a476c75; E1 layout; sign-off slack,sign-off slack,0.164,0.000,0.060,0,0,4260851
S3,a476c75; whole sign-off on E1,sign-off,0.164,0.000,0.060,0,4 (NW.b1),4260851
L0,d40eecf + working tree; pin-up store rows moved off flipped rows; 130 um store channels,global route,not recorded,not recorded,not recorded,5,not run,not recorded
L1,working tree; L0 with 134 um store channels; repair on slow-scaled rules; margin 0.10,ECO on routed layout,0.242,0.000,0.069,0,0,4261668
S-L1,working tree; L1 layout; sign-off drc slack electrical clocks,sign-off groups,0.173,0.000,-0.015 (shift scan_en),0,0,4261668
L2,working tree; L1 with the kit's store Liberty and shift scenes in the ECO,ECO on routed layout,0.162,0.000,0.064,0,0,not recorded
L3,working tree; L2 with the kit's via resistance in extraction,ECO on routed layout,0.107 (ECO) 0.228 (views),0.000,0.054 (views),0,0,4248778
S-L3,working tree; L3 layout; sign-off slack,sign-off slack,0.230,0.000,0.061,0,not run,4248778
L4,d87b149; L3 with a routed repair margin of 0.05 ns,ECO on routed layout,0.192 (views),0.000,0.054 (views),0,0,4248715
F1,8e224a9 clean checkout; make signoff with --record; layout identical to L4,whole sign-off and own checks,0.106 (shift) 0.193 (func),0.000,0.061,0,0,4248715
F2,8e224a9 clean checkout after F1; signoff run --release,release sign-off,0.106 (shift) 0.193 (func),0.000,0.061,0,0,4248715
B24,8e224a9 RTL with LANES 24 (scratch copy); release 2.0 baseline,synthesis,+0.14 (estimate),not run,not run,not run,not run,2123654
A24,8bf59cb RTL with LANES 24 (scratch copy); release 2.0 recovery,synthesis,+0.20 (estimate),not run,not run,not run,not run,1545079
A32,8bf59cb RTL with LANES 32; release 2.0 RTL freeze,synthesis,+0.14 (estimate),not run,not run,not run,not run,1799763
A40,8bf59cb RTL with LANES 40 (scratch copy); outline 7.136 mm2 over the bound,synthesis,+0.21 (estimate),not run,not run,not run,not run,2061035
T32,fe0f9e4 RTL with LANES 32 (scratch copy); first layout at 32 lanes; 3 gcells over at global route,ECO on routed layout,0.068,0.000,0.042,3,0,not recorded
L32-1,21a36e2 plus ring face halo 30 um and no capacity cuts (scratch); first routed layout at 32 lanes,ECO on routed layout,-0.802 (-0.230 clk),-59.292,0.046,0,0,not recorded
L32-2,0d8cf5a; lane group input stage,ECO on routed layout,0.006,0.000,0.039,0,0,2016060
S1,0d8cf5a layout (L32-2) snapshot; whole sign-off run,whole sign-off,0.135 (func) 0.603 (shift),0.000,0.026,0,0,2016060
F3,2720dbe clean checkout; make signoff with --record; layout identical to L32-2,whole sign-off and own checks,0.135 (func) 0.603 (shift),0.000,0.026,0,0,2016060
F4,2720dbe clean checkout after F3; signoff run --release,release sign-off,0.135 (func) 0.603 (shift),0.000,0.026,0,0,2016060
O20,2720dbe layout (L32-2) snapshot; constraints read before and after parasitics on the same database (scripts/constraint_order.tcl),timing only,0.135 (views after) 0.049 (ECO extraction),0.000,0.030 (views after) -0.042 (views before),0,0,2016060
L21-1,1c0a0b8; every tree stage re-reads each mode's constraints after its parasitics,ECO on routed layout,0.066 (flow) 0.081 (ECO view),0.000,0.042,0,0,1992667
T21,1c0a0b8 layout L21-1; signoff run --only slack,sign-off slack,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
D20,2720dbe layout (L32-2) snapshot; make drc-full (kit's main and extra DRC rules),drc with extra rules,not run,not run,not run,not run,0,2016060
D21,1c0a0b8 layout (L21-1) snapshot; make drc-full (kit's main and extra DRC rules),drc with extra rules,not run,not run,not run,not run,0,1992667
M21,4c0da50 tree; make frames-count on the RTL and on the bit-10 mutant; signoff run --only faults,faults (5 of 5),not run,not run,not run,not run,not run,not run
P20,2720dbe layout (L32-2) snapshot; make ir-simulated (routed netlist simulated in the power windows),IR on simulated power,not run,not run,not run,not run,not run,2016060
LP20,2720dbe layout (L32-2) placed DEF; make lane-placement and make lane-slack,placement report,0.164 (group input to products),not run,not run,not run,not run,2016060
F5,870c34a clean checkout; make signoff with --record; layout identical to L21-1,whole sign-off and own checks,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
F6,870c34a clean checkout after F5; signoff run --release,release sign-off,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
L21-2,1c0a0b8 plus routing and ECO stages loading the constraints with budgets from the clock port (scratch; not kept),ECO on routed layout,0.078 (flow),0.000,0.039,0,0,not recorded
E22-1,870c34a layout (L21-1) with the F5 outputs; make em-grid of d9d5063 (worst 32.1% Metal1 at virus x1.25),grid electromigration,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
E22-2,870c34a layout (L21-1) with the F5 outputs; make em-signal of f1f84a6 (worst 48.4% on a macro clock net),signal electromigration,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
G22,870c34a layout (L21-1) with the F5 outputs (the same DEF as F7); make -j8 glitch-power of the 2.2 release work: timed and zero-delay windows of the virus and the sustained workload; then EM at the power with glitches,glitch power; IR and EM with glitches,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
F7,30ab17b clean checkout; make signoff with --record and the EM checks; layout identical to L21-1,whole sign-off and own checks,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
F8,30ab17b clean checkout after F7; signoff run --release,release sign-off,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
D23,release 2.2 route checkpoint; ECO stage of d199f94 with decap cells in every free run (the layout that release 2.3 builds; DEF md5 1e00cbf73d7a); make drc-full: 862 rules 0 markers,DRC of the decap fill,0.067 (flow),0.000,0.043 (flow),0,0,1992667
D23-B,as D23 with a 0.18 um clearance to signal Metal1 (1377 sites refused); its drc-full was stopped by the machine's memory; sign-off layout checks P23 passed (lvs power ir slack clocks routing grid macros electrical parasitics),decap trial,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
F9,88c1311 clean checkout; make signoff with --record; SIGNOFF PASS; make ir-sustained failed (VDD 2.573% on the propagated bound with the decap cells' pins in the grid network),whole sign-off and own checks,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
G23,release 2.3 layout in the working build of 14e71a5; make glitch-power from its own timed simulations (about 90 min; sessions and EM again after the grid-analysis changes),glitch power; IR and EM with glitches,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
Y23,release 2.3 layout in the working build (ir-dynamic scripts as in 14e71a5); make ir-dynamic (virus and sustained at typical and fast corners with and without decap); target missed (17.53% typical and 24.87% fast at 1.25 times the virus),dynamic supply drop,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
F10,098c340 in the F9 checkout (sign-off inputs equal to the release commit 14e71a5); signoff run --release; SIGNOFF PASS 31 passed; record 20 of 20,release sign-off,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
F11,14e71a5 in the F9 checkout after F10; make ir-simulated ir-sustained em-grid: all pass (bound 1.829/1.932% without the decap cells' pins),project checks changed by the release commit,0.081 (func) 1.315 (shift),0.000,0.041,0,0,1992667
DG1,trial worktree of 5b3f46a with 2d02974's straps and four-cut rail stacks (even TopMetal1 slots across the core but for the store corridor; east edge pair 10 um with VDD outside); pdn to final; split of the dynamic drop at the release 2.3 peaks: worst 220.0 mV fast / 157.1 mV typical (static at the peak bins),dynamic-drop grid attempt,0.027 (flow),0.000,0.043 (flow),0,0 (router),1994891 (movable in the ECO stage)
DG2,as DG1 with eight-cut rail stacks west of the store; worst 179.2 mV fast / 134.5 mV typical,dynamic-drop grid attempt,0.065 (flow),0.000,0.043 (flow),0,0 (router),1998645 (movable in the ECO stage)
DG3,as DG1 with eight-cut rail stacks everywhere (2d02974's grid shape for shape; the release build has the same placement and routing); worst 153.1 mV fast / 120.6 mV typical,dynamic-drop grid attempt,0.032 (flow),0.000,0.046 (flow),0,0 (router),1994889 (movable in the ECO stage)
F12,2d02974 clean checkout (grid of DG3; DEF md5 493055767539); make gds views final-picture then make signoff with --record (a first make signoff was killed by the machine's memory and discarded); SIGNOFF PASS 30 passed; every project check passed,whole sign-off and own checks,0.061 (func) 0.976 (shift),0.000,0.044,0,0,1994890
D23b,release 2.3 grid layout in the working build of 2d02974 (same DEF and GDS as F12); make drc-full: 862 rules 0 markers (81 min),DRC with the kit's extra rules,0.061 (func) 0.976 (shift),0.000,0.044,0,0,1994890
G23b,release 2.3 grid layout in the working build (glitch_power.py of fa60db3); make glitch-power: FAIL on its function rule (2 tracker nets unknown 6770 and 6669 ps longer than without delays against 6667); figures with --power-after-failure: virus 268.88 mW (+19.44%) sustained 257.23 mW (+18.38%); IR with glitches 0.748/0.700% and 0.584/0.541%; EM grid 59.4% signal 46.0%,glitch power; IR and EM with glitches,0.061 (func) 0.976 (shift),0.000,0.044,0,0,1994890
Y23b,release 2.3 grid layout in the working build (ir_dynamic.py of 9e64e75); make ir-dynamic: typical met (virus 9.57% sustained 7.99%) fast missed (virus 13.55% sustained 11.81%),dynamic supply drop,0.061 (func) 0.976 (shift),0.000,0.044,0,0,1994890
F13,bfbed5d in the F12 checkout (sign-off inputs of 2d02974 and F12's record); signoff run --release; SIGNOFF PASS 31 passed; record 20 of 20 (45 min),release sign-off,0.061 (func) 0.976 (shift),0.000,0.044,0,0,1994890
FN24,b0d48b8 working tree (repaired RTL); signoff run --only lock design bench coverage mutants: bench 15/15 lines 98.1% branches 97.0% mutants 29/30 and 17/20 control (the same four survivors),RTL sign-off checks,not run,not run,not run,not run,not run,not run
L24-1,b0d48b8 (repaired RTL) with release 2.3's flow; make final: u_ingress.boundary_batch placed by its reader 2.9 mm from the west stream's ports; repair at global route stopped early,ECO stage,-0.684,-13.424,0.041,0,0,not recorded
L24-2,as L24-1 with boundary_batch and the framing toggles held at the stream's mouth in global placement (placement +0.361 against -1.075); the routing stage stopped on four gcell edges of no capacity at store macro edges after repair,global route after repair,0.212 (global route repair),0.000,not run,4 edges (capacity 0 usage 1),not run,not recorded
L24-3,trial at four threads from L24-2's clock tree with the four macro-edge wires left to the detailed router (not kept),detailed route,-0.184 (detailed route),not recorded,0.047,4 edges (capacity 0 usage 1),0,not recorded
L24-4,cf92fdb working build (release layout; DEF md5 fcacbe19b95e); make final at eight threads,ECO stage and fill,0.060 (flow) 0.903 (shift),0.000,0.030 (flow),4 edges (capacity 0 usage 1),0,1999393
F14,ecc7f2f clean checkout (same DEF as L24-4); make signoff with --record; SIGNOFF PASS 30 passed 4 N/A; every project check passed but stage-timing (ECO/final setup 100 ps below sign-off) and check-views (typical model setup on two s_axil_araddr bits 11 and 13 ps above the timer),whole sign-off and own checks,0.160 (func) 0.948 (shift),0.000,0.028,4 edges (capacity 0 usage 1),0,1999393
G24,release 2.4 layout in the working build (same DEF); make -j4 glitch-power: PASS (function rule passes); virus 266.43 mW (glitch 18.21%) sustained 254.82 mW (17.07%); IR with glitches 0.786/0.713% and 0.607/0.554%; its EM step first failed for want of a sign-off report in the working build and was run again with F14's (grid 57.8% signal 51.4%),glitch power; IR and EM with glitches,0.160 (func) 0.948 (shift),0.000,0.028,4 edges (capacity 0 usage 1),0,1999393
F15,97a6b0d in the F14 checkout (ecc7f2f and F14's record); signoff run --release; SIGNOFF PASS 31 passed; record 20 of 20 (44 min),release sign-off,0.160 (func) 0.948 (shift),0.000,0.028,4 edges (capacity 0 usage 1),0,1999393
Y24,release 2.4 layout in the working build (peak check of c61383f; selection and dumps held by make -o after the fix); make ir-dynamic: typical virus 10.32% (missed) sustained 7.95% (met); fast virus 14.79% sustained 11.65% (missed),dynamic supply drop,0.160 (func) 0.948 (shift),0.000,0.028,4 edges (capacity 0 usage 1),0,1999393
D24,release 2.4 layout in the working build (same DEF as F14); make drc-full: 862 rules 0 markers (84 min),DRC with the kit's extra rules,0.160 (func) 0.948 (shift),0.000,0.028,4 edges (capacity 0 usage 1),0,1999393
X24,L24-4 final DEF; the layout tool's extraction (typical rules; options and older engines) against OpenROAD's: median ratio 1.057 over 74684 nets above 2 fF (1.089 at 2-4 fF; 1.006 above 128 fF); ECO-view trials with the capacitance scaled by 0.97/0.96/0.946: worst stage figure -0.054/-0.039/-0.017 ns against F14 (was -0.100),extraction correlation,0.060 (ECO view) 0.160 (sign-off),0.000,0.028,4 edges (capacity 0 usage 1),0,1999393
V24,L24-4 views; timing model writer probe: each read address setup figure with the other inputs at their axis ends equals the model within 0.1 ps (s_axil_araddr[11] 0.40793 against 0.40804 ns; quiet inputs 0.39520); views.tcl/check_views.py of 01c0a9d: check-views 14 of 14,hand-off views,0.160 (func) 0.948 (shift),0.000,0.028,4 edges (capacity 0 usage 1),0,1999393
L24-5,a86efcc working build: L24-4's route stage (DEF cbf1ec87b70c) through the ECO with the layout tool's capacitance scaled by 0.946 (DEF md5 735dd4845ff0); ECO start +0.064 end +0.078,ECO stage and fill,0.078 (flow) 0.972 (shift),0.000,0.023 (flow),4 edges (capacity 0 usage 1),0,1999086
T24,L24-5 working build; signoff run --only slack: setup 0.065 hold 0.034; make stage-timing PASS within 24 ps,slack check,0.065 (func) 0.948 (shift),0.000,0.034,4 edges (capacity 0 usage 1),0,1999086
F16,a86efcc clean checkout (same DEF as L24-5); make signoff with --record; SIGNOFF PASS 30 passed 4 N/A; every project check passed (stage-timing within 24 ps; check-views 14 of 14; timing within 3 ps),whole sign-off and own checks,0.065 (func) 0.948 (shift),0.000,0.034,4 edges (capacity 0 usage 1),0,1999086
D24b,release 2.4 layout L24-5 in the working build (same DEF as F16); make drc-full: 862 rules 0 markers (81 min); a first start beside F16 was stopped at half an hour for memory (no result),DRC with the kit's extra rules,0.065 (func) 0.948 (shift),0.000,0.034,4 edges (capacity 0 usage 1),0,1999086
F17,ebbec8c in the F16 checkout (a86efcc and F16's record); signoff run --release; SIGNOFF PASS 31 passed; record 20 of 20 (56 min beside D24b G24b Y24b),release sign-off,0.065 (func) 0.948 (shift),0.000,0.034,4 edges (capacity 0 usage 1),0,1999086
G24b,release 2.4 layout L24-5 in the working build (same DEF as F16; F16's sign-off folder copied in for the EM step); make -j4 glitch-power: PASS (function rule passes); virus 266.33 mW (glitch 18.24%) sustained 254.72 mW (17.10%); IR with glitches 0.786/0.713% and 0.607/0.554%; EM grid 57.8% signal 51.4%,glitch power; IR and EM with glitches,0.065 (func) 0.948 (shift),0.000,0.034,4 edges (capacity 0 usage 1),0,1999086
Y24b,release 2.4 layout L24-5 in the working build (from scratch after make ir-simulated); make ir-dynamic: typical virus 11.83% (missed) sustained 9.28% (met); fast virus 13.89% sustained 11.59% (missed); proofs pass; charge within 0.72%; half step 5.90%,dynamic supply drop,0.065 (func) 0.948 (shift),0.000,0.034,4 edges (capacity 0 usage 1),0,1999086
CI25,f7b96fa clean clone with an empty HOME; .ci/run (make test): 23 passed 0 failed in 33.0 min (flow 525 s; layout sign-off 1317 s),CI rehearsal,0.065 (func) 0.948 (shift),0.000,0.034,4 edges (capacity 0 usage 1),0,1999086
E1,42bf802 probe on L24-5's clock-tree database (route stage up to the route after repair; store macros closed to global routes on Metal4 and Metal5 by region adjustments): no overflow in the first route or after repair; wire length 12.060 m (L24-5 12.064 m); after repair +0.223/+0.062 ns,global route probe,0.223 (after repair),0.000,0.062,0,not run,not recorded
L25-0,trial (not kept): a region holding the csr's 689 registers alone in the south-west strip through global placement; place +0.194 ns; first global route overflowed (1524 nets across the strip's edge; 383% at (590; 230) um),global route,0.194 (place),0.000,not run,4355 (first route),not run,not recorded
L25-1,e323e30 working build (eight threads): south-west strip held to 30% in global placement (18.4% placed; no lane group cell); store macros closed on Metal4 and Metal5; route and route after repair without overflow (11.87 m); detailed route +0.154/+0.029; ECO end +0.043/+0.007; final +0.044/+0.006 (DEF md5 108112a51454),ECO stage and fill,0.044 (flow) 0.456 (shift),0.000,0.006 (flow),0,0,2006806
T25,L25-1 working build; signoff run --only slack: setup 0.047 hold 0.009 (60 of 60),slack check,0.047 (func),0.000,0.009,0,0,2006806
F18,e323e30 clean checkout with an empty build and HOME (rebuilt L25-1 byte for byte: DEF 108112a51454); make signoff: SIGNOFF PASS 30 passed 4 N/A; project checks: make clocks FAILS (lite_clk against clk insertion 0.251 ns at the slow corner; limit 0.2) and make stage-timing FAILS (ECO and final shift setup 40 ps over sign-off; limit 30); every other check passed (timing within 4 ps; check-views 14 of 14; scan; BIST 5387; ir-simulated; em-grid 44.8%; em-signal 47.2%; fill-frozen 20 of 20),whole sign-off and own checks,0.047 (func) 0.416 (shift),0.000,0.009,0,0,2006806
G25,candidate layout L25-1 in the working build (same DEF as F18); make -j4 glitch-power: FAIL (function rule: one tracker net _036513_ unknown 7127 ps longer than without delays at the start of the sustained window; limit 6667); with GLITCH_FLAGS=--power-after-failure on the same windows: virus 264.87 mW (18.27%) sustained 253.69 mW (17.23%); IR with glitches 0.738/0.701% and 0.571/0.545%; EM (F18's sign-off folder copied in; em-grid and em-signal run as the target runs them) grid 48.7% signal 47.2%,glitch power; IR and EM with glitches,0.047 (func) 0.416 (shift),0.000,0.009,0,0,2006806
D25,candidate layout L25-1 in the working build (same DEF as F18); make drc-full: 862 rules 0 markers (4454 s),DRC with the kit's extra rules,0.047 (func) 0.416 (shift),0.000,0.009,0,0,2006806
F19,1f3a305 in the F18 checkout (e323e30 and F18's record; a commit of that checkout only); signoff run --release: SIGNOFF PASS 31 passed; record 20 of 20 (about 47 min beside D25 and Y25),release sign-off,0.047 (func) 0.416 (shift),0.000,0.009,0,0,2006806
Y25,candidate layout L25-1 in the working build (from scratch after make ir-simulated; events of bf42031); make ir-dynamic: FAIL at the fast corner; virus typical 9.48% fast 13.66%; sustained typical 7.24% fast 10.74%; worst at two abutted inv_4 of lane group 1 (1270; 864) um; proofs pass; charge within 0.75%; half step 1.20%; segment-ends check passes in every events run,dynamic supply drop,0.047 (func) 0.416 (shift),0.000,0.009,0,0,2006806
CI26,fbe7d5f clean clone with an empty HOME; .ci/run (make test): 23 passed 0 failed in 31.1 min (flow 481 s; layout DEF 735dd4845ff0 as L24-5),CI rehearsal,0.065 (func) 0.948 (shift),0.000,0.034,4 edges (capacity 0 usage 1),0,1999086
L26-0,e2307da's flow with the ECO's repair scale at 0.946 and setup margin 0.05 (working build; eight threads): lite_clk 22 buffers (3.444 against 3.345 ns on the estimates); route +0.255/+0.040 no overflow after repair; ECO repair view +0.178 then hold repair (813 buffers); ECO summary +0.020; final (OpenROAD's extraction) +0.004/+0.045,ECO,0.004,0.000,0.045,0,0,not recorded
T26-0,L26-0 working build; signoff run --only slack: setup 0.0046 hold 0.0451 (60 of 60); worst path vis_store macro 5 code_capture to bist_fail (the repair's view at 0.946 read it +0.146),slack check,0.0046 (func),0.000,0.0451,0,0,not recorded
L26-1,as L26-0 with the ECO's repair scale at 0.98 (working build): repair view +0.058 before and after (left alone at margin 0.05); hold repair 1004 buffers; ECO summary +0.020; final +0.004/+0.045,ECO,0.004,0.000,0.045,0,0,not recorded
L26-2,e2307da working build (eight threads; scale 0.98; margin 0.10): strip held to 30%; no strong drivers closer than 4 sites (76 in L25-1); global route 11.88 m and none after repair; detailed route +0.255/+0.040 0 violations; ECO repair view +0.167; ECO summary +0.170/+0.043; final +0.158/+0.045; DEF 11dd4b8c6691; make clocks lite_clk 0.064/0.075/0.055 ns; make overflow PASS,ECO,0.158,0.000,0.045,0,0,2019621
F20,e2307da clean checkout with an empty build and HOME (rebuilt L26-2 byte for byte: DEF 11dd4b8c6691); make signoff: SIGNOFF PASS 30 passed 4 N/A; every project check passed (clocks 0.064 ns; timing within 2 ps; stage-timing within 13 ps; check-views 14 of 14; em-signal 45.5%; em-grid 33.0%); 218.3 mW; IR 0.50%/0.46%,make signoff,0.157 (func) 0.553 (shift),0.000,0.045,0,0,2019621
D26,layout L26-2 in the working build (same DEF as F20); make drc-full: 862 rules 0 markers (3472 s),DRC with the kit's extra rules,0.157 (func) 0.553 (shift),0.000,0.045,0,0,2019621
G26,layout L26-2 in the working build (same DEF as F20; SIGNOFF_REPORT of F20); make -j4 glitch-power: FAIL on the settling rule (correction's glitch share 24.76% and 25.79% in the two virus windows; 1.03 points apart; limit 1); function rule passes (most 6287 ps; limit 6667); with --power-after-failure --reuse-sessions: virus 265.80 mW (17.61%); sustained 254.49 mW (16.51%); IR 0.740/0.694% and 0.573/0.536%; EM grid 39.1% signal 45.5%,glitch power,0.157 (func),0.000,0.045,0,0,2019621
P26,probe on L25-1's netlist (t31 build): the sustained window run timed and without delays with a monitor of tracker net _036513_ and its XOR inputs; the 7127 ps of G25 are 16 unknown stretches each starting and ending 3.2 to 3.7 ns later with delays (lengths -117 to +488 ps) and three extra stretches of 336 to 609 ps; no stretch ends a period late,probe,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable
P27,probe on a clone of e2307da: tb/pending with a glitch-power row beside the locked rows; signoff run --only lock: FAIL (1 pending rows are not on the locked list: glitch-power),probe,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable
F21,b098adb in the F20 checkout (e2307da and F20's record; a commit of that checkout only); signoff run --release: SIGNOFF PASS 31 passed; record 20 of 20 (41 min beside D26 and Y26),release sign-off,0.157 (func) 0.553 (shift),0.000,0.045,0,0,2019621
Y26,layout L26-2 in the working build (from scratch after make ir-simulated; events of bf42031); make ir-dynamic: FAIL at the fast corner; virus typical 9.21% (110.5 mV) fast 13.71% (180.9 mV); sustained typical 7.64% fast 11.81% (155.9 mV); fast worst _192267_ (east logic; 2.9 um from buf_16 rebuffer37100) and _131454_ (inv_4 of lane group 3; another inv_4 on the shared rail); proofs pass; charge within 0.73%; half step 0.37%; power model PASS (make check-views after it),dynamic drop,0.157 (func),0.000,0.045,0,0,2019621
CI27,147eed4 clean clone with an empty HOME; .ci/run (make test): 23 passed 0 failed in 1661 s (27.7 min; flow 517 s; layout DEF 11dd4b8c6691 as L26-2),CI rehearsal,0.157 (func) 0.553 (shift),0.000,0.045,0,0,2019621
