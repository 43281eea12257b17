run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,cell area (um2),utilization (%),record
01,dispatch,synth with SLVT offered (34.1% SLVT),,,,,,3870,,01-synth-threshold-mix.rst
01,dispatch,synth with LVT and RVT only,,,,,,3963,,01-synth-threshold-mix.rst
02,walker,place (checks failed: VSS rail outside the die),no violations,,,,,,,02-walker-first-place.rst
03,walker,place (checks failed: SRAMs past the core edge),,,,,,,,03-walker-outline.rst
04,walker,place,37.3,0.0,29.2,12 gcells,,2819.8,48.8,04-walker-place.rst
05,dispatch,place (checks failed: spares unclocked and unpowered),,,,,,,,05-dispatch-place.rst
05,dispatch,place without setup margin,0.0,0.0,40.1,,,4400.7,49.3,05-dispatch-place.rst
05,dispatch,place with 20 ps setup margin,18.1,0.0,40.1,0 gcells,,4400.9,49.3,05-dispatch-place.rst
06,walker,check_floorplan on a bad database (4 checks failed),,,,,,,,06-check-floorplan-on-a-bad-database.rst
07,gimli_lpm,place (top SDC lacks the ring crossing bound),-710.5,-59434.5,40.0,,,387.2,80.7,07-top-place.rst
07,gimli_lpm,place with the crossing bound added in a scratch SDC,36.4,0.0,37.6,,,375.7,80.7,07-top-place.rst
07,gimli_lpm,place (top SDC with the crossing bound),38.3,0.0,39.7,,,378.7,80.7,07-top-place.rst
08,walker,place (outline for 9% growth),37.0,0.0,30.4,0 gcells,,2818.0,50.0,08-outlines-from-placed-growth.rst
08,dispatch,place (outline for 9% growth),18.5,0.0,40.6,0 gcells,,4388.8,51.2,08-outlines-from-placed-growth.rst
08,gimli_lpm,place (outline for 9% growth),87.5,0.0,35.7,0 gcells,,372.8,80.3,08-outlines-from-placed-growth.rst
09,walker,place (tie names apart from net names); crossings 6 of 6,37.0,0.0,30.4,,,2818.0,50.0,09-walker-crossings.rst
21,walker,place; sign-off gate simulation of synth.v and place.odb: 2 of 2 passed,37.0,0.0,30.4,,,2818.0,50.0,21-partition-gatesim.rst
21,dispatch,place; sign-off gate simulation 2 of 2 and crossings 6 of 6,18.5,0.0,40.6,,,4388.8,51.2,21-partition-gatesim.rst
10,walker,cts (placement parasitics; hold is the worse corner),6.8,0.0,8.7,,,2973.5,51.0,10-walker-cts.rst
12,walker,global route at 0.25 adjustment (stopped in repair_design),6.7,0.0,-1.4,4 gcells,,,,12-walker-route.rst
12,walker,route (0.2 adjustment; global-route parasitics),6.7,0.0,5.2,0 gcells,0,,,12-walker-route.rst
13,walker,final (extracted; hold is the worse corner; 12 data slew misses),9.7,0.0,1.8,0 gcells,0,,,13-walker-final.rst
14,walker,"final; sign-off timing layout logic decks: 18 pass, clocks electrical structure fail",7.7,0.0,1.8,0,0,2976.5,51.6,14-walker-first-signoff.rst
22,walker,global route (repair_design on global-route parasitics stopped after 8 min),-63.9,-63.9,-57.9,0 gcells,,,,22-partitions-to-routing.rst
22,dispatch,cts (stopped for the reorder-buffer gate),-8.7,-396.1,-20.9,,,,,22-partitions-to-routing.rst
24,walker,global route (chain 6 ends far from scan_out; stopped),-63.4,-63.4,-10.4,0 gcells,,,,22-partitions-to-routing.rst
24,dispatch,cts with the reorder-buffer gate (placement parasitics),6.6,0.0,7.7,,,4507.3,52.3,22-partitions-to-routing.rst
25,walker,global route (SRAM clocks on a leaf net; hold repair stopped after 30 min),7.9,0.0,-87.2,0 gcells,,,,22-partitions-to-routing.rst
26,walker,global route (incremental hold repair stopped after 10 min),11.4,0.0,-42.6,0 gcells,,,,22-partitions-to-routing.rst
26,dispatch,global route after repair (stopped for the route-stage change),-2.9,-11.5,5.9,0 gcells,,,,22-partitions-to-routing.rst
27,walker,final (extracted; 13 slew misses; 2 SRAM hold misses at FF),16.3,0.0,-5.4,0 gcells,0,,,27-partitions-routed.rst
27,dispatch,final (extracted),-1.8,-2.7,2.3,0 gcells,0,,,27-partitions-routed.rst
28,walker,eco (detailed route rerouted every net; stopped),,,,,414925 at 80% of pass 0,,,27-partitions-routed.rst
28,dispatch,eco (detailed route rerouted every net; stopped),,,,,1207677 after pass 0,,,27-partitions-routed.rst
30,gimli_lpm,cts (stock tree; dispatch pin 120 ps early; scan_en bound),-341.1,-5891.4,9.9,,,,,30-top-clock-and-routing.rst
31,gimli_lpm,cts with partition pins balanced (scan_en into ring_clk flops),-502.8,-42625.3,8.8,,,,,30-top-clock-and-routing.rst
32,gimli_lpm,global route (scan_en into walker clk scan flops; stopped),-42.1,-78.4,7.9,0 gcells,,,,30-top-clock-and-routing.rst
33,walker,"final; full sign-off: FAIL (slack hold, ir, mutants; open clocks, electrical)",10.9,0.0,-5.4,0,0,2943.5,51.4,33-partition-signoff.rst
33,dispatch,"final; full sign-off: FAIL (ir, mutants)",1.1,0.0,2.3,0,0,4509.3,52.8,33-partition-signoff.rst
34,gimli_lpm,final (extracted; scan_in hold at FF),53.3,0.0,-6.4,0 gcells,0,,,30-top-clock-and-routing.rst
35,gimli_lpm,final of run 34; sign-off stopped (equiv and rtl on dispatch scan_in pins; scan_out budget),,,-3.9,,,,,37-top-signoff-and-own-checks.rst
36,gimli_lpm,final (top flops after the partitions in each chain),38.6,0.0,-8.3,0 gcells,0,,,37-top-signoff-and-own-checks.rst
37,gimli_lpm,"final of run 36; full sign-off FAIL (slack hold, clocks, crossings, ir, levels; DRC and LVS pass)",41.6,0.0,-11.1,0,,428.6,80.3,37-top-signoff-and-own-checks.rst
37,engine,own checks: flat timing (hold fails) scan flush (pass) idle 16.1% (fails) four-state (pass),39.9,0.0,-11.4,,,,,37-top-signoff-and-own-checks.rst
38,walker,drop and power rerun on run 29's final (no SRAM macro figure): 31.9 mW; drop 1.00% unchanged,,,,,,,,38-drop-and-trial-grids.rst
38,dispatch,drop and power rerun on run 29's final: 28.0 mW; drop 0.98% unchanged,,,,,,,,38-drop-and-trial-grids.rst
38,gimli_lpm,trial grids on run 36's routed top: drop 5.56% to 2.72% (partitions at run 33's power),,,,,,,,38-drop-and-trial-grids.rst
39,walker,final on the freeze outline; drop 0.23%; ring_clk clock-pin slew 69.5 ps; hold -6.1 ps; 10 slew pins,14.1,0.0,-6.1,0 gcells,0,2990.8,51.8,39-partitions-new-outlines.rst
39,dispatch,detailed route on the first freeze's RTL (stopped for the payload gates),,,,0 gcells,,4566.8,54.0,39-partitions-new-outlines.rst
42,dispatch,final with the payload gates; full sign-off PASS (budgets of wlk_rsp moved),1.2,0.0,5.7,0 gcells,0,4705.4,55.8,42-dispatch-payload-gates.rst
40,dispatch,owner override RTL patch: bench 11 of 11 on the patched RTL; design bench coverage mutants PASS (dispatch_eco); no layout yet,,,,,,,,40-owner-override-rtl.rst
41,engine,"RTL: payload gates of the lane queues, tags and request station; bench, coverage, mutants pass; synth dispatch 31818 cells and gimli_lpm 2084",,,,,,,,41-payload-gates-rtl.rst
44,walker,RTL; own mutant draw against all ten bench runs: 27 of 30 and 16 of 20 (pass),,,,,,,,44-partition-mutants.rst
44,dispatch,RTL; own mutant draw against all ten bench runs: 30 of 30 and 20 of 20 (pass),,,,,,,,44-partition-mutants.rst
46,walker,eco on run 29's database (23 nets rerouted) and final; sign-off slack electrical routing pass,11.6,0.0,4.2,,0,,,46-eco-stage.rst
45,walker,eco and final; full sign-off PASS,15.4,0.0,6.5,0 gcells,0,3100.7,52.9,45-walker-rebuild-and-eco.rst
48,gimli_lpm,"final on runs 42 and 45; sign-off: 28 checks pass, DRC passes in a run of its own",13.0,0.0,7.6,0 gcells,,512.2,81.1,48-top-and-own-checks.rst
48,engine,own checks: flat setup -6.0 ps (fails) hold +6.5 ps; idle 10.7% (pass); scan flush (pass); targets utilization and port skew fail,-6.0,-11.6,6.5,,,,,48-top-and-own-checks.rst
47,dispatch,owner-override ECO: spares rewired (0 cells added or moved; equiv rtl frozen goals pass on the edit); incremental route not clean,,,,,35,,,47-owner-override-eco.rst
50,dispatch,owner-override ECO route: trunks in a second global-route round on M5 and M6; incremental route not clean,,,,,13,,,50-eco-route.rst
49,walker,clean make signoff attempt 2 (1560aa5): full sign-off PASS; folder lost,12.5,0.0,6.3,,0,,,49-clean-signoff-attempts.rst
49,dispatch,clean make signoff attempts 1 and 2: sign-off electrical FAIL (slew 341.5 ps at FF); then eco stage's incremental route stuck at 44 markers,9.4,0.0,1.9,,44,,,49-clean-signoff-attempts.rst
51,walker,clean make signoff: full sign-off PASS; --release PASS,13.5,0.0,5.3,0 gcells,0,3098.8,52.9,51-clean-signoff.rst
51,dispatch,clean make signoff: eco stage routes the whole partition within its guides (0 violations); full sign-off PASS; --release PASS,7.2,0.0,2.2,0 gcells,0,4652.8,55.3,51-clean-signoff.rst
51,gimli_lpm,clean make signoff: first top FAIL on ring_clk clock-pin slew (72.7 ps); rebuilt from the tree stage; full sign-off PASS (DRC 190 windows); --release PASS,21.6,0.0,6.2,0 gcells,0,495.1,,51-clean-signoff.rst
51,engine,own checks: flat PASS (setup +5.7 hold +3.2); flat with the ECO PASS; scan four-state gating idle (10.8%) PASS; targets FAIL (utilization and port skew),5.7,0.0,3.2,,,,,51-clean-signoff.rst
51,dispatch_eco,owner-override ECO: whole partition routed again (0 violations); sign-off FAIL on slack only (setup -18.2 ps at SS and hold -0.46 ps at FF),-18.2,-82.9,-0.5,0 gcells,0,4652.8,,51-clean-signoff.rst
52,walker,release make signoff: every stage from empty (figures equal run 51's); full sign-off PASS; --release PASS,13.5,0.0,6.7,0 gcells,0,3098.8,52.9,52-release.rst
52,dispatch,release make signoff: every stage from empty (figures equal run 51's); full sign-off PASS; --release PASS,7.2,0.0,2.2,0 gcells,0,4652.8,55.3,52-release.rst
52,gimli_lpm,release make signoff: tree stage feeds far ring_clk chains from higher up and repairs hold at 28 ps; full sign-off PASS (DRC 190 windows); --release PASS,29.1,0.0,10.3,0 gcells,0,516.0,,52-release.rst
52,dispatch_eco,owner-override ECO: timing-driven route of the whole partition (0 violations) then a timing round (10 drivers resized in place; 35 nets routed again); full sign-off PASS; --release PASS,2.4,0.0,5.7,0 gcells,0,4652.8,,52-release.rst
52,engine,own checks: flat with the ECO PASS (setup +14.8 hold +5.3); flat of the frozen engine FAIL (setup -4.1 hold -0.0); scan four-state gating idle (10.8%) PASS; targets FAIL (utilization and the walker's port skew),-4.1,-4.1,-0.0,,,,,52-release.rst
53,walker,make signoff from a clean clone on the new core ring: route stopped twice on 2 and 3 overflowing gcells at the mouth of the channel west of the level 5 SRAM (adjustment 0.2 and 0.15); at 0.1 routed clean; sign-off FAIL (clock-pin slew 60.127 ps on one pin; sdc item against the old req_wake figure),4.8,0.0,6.1,0 gcells,0,3087.7,52.2,53-partition-cores.rst
53,dispatch,make signoff from a clean clone on the new core ring: full sign-off PASS,3.3,0.0,4.2,0 gcells,0,4652.5,54.3,53-partition-cores.rst
53,gimli_lpm,top on run 53's partitions with extra setup uncertainty into the walkers and hold uncertainty into dispatch in the flow: sign-off setup -17.4 ps at SS on pipe inputs into dispatch (hold buffers),-17.4,-44.0,,0 gcells,,,,53-partition-cores.rst
53,dispatch_eco,owner-override ECO on run 53's dispatch: timing round stopped (RSZ-0074; resizing first moved two start cells); not built,,,,,,,,53-partition-cores.rst
53,engine,own flat timing: setup -27.1 ps at SS on pipe inputs into dispatch; hold +5.2 ps at FF; no walker path among the ten worst,-27.1,-83.3,5.2,,,,,53-partition-cores.rst
53,gimli_lpm,the top again at commit 82d9f93 (no extra hold uncertainty into dispatch) on run 53's partitions; flat timing setup -1.2 ps at SS on one pipe input and hold +5.2 ps; sign-off not run,23.7,0.0,13.4,0 gcells,,516.7,,53-partition-cores.rst
54,walker,make signoff from a clean clone at ee3d88b (branch-register leaf buffers; port registers matched by the timer's names): clock-pin slew 31.8 ps; full sign-off FAIL only on the stale pending slew row; after the row went (6aeafe7) sign-off PASS on the same database; own port skew ring_clk 35.7 ps (ring_reset_sync/stage_n[0]),2.6,0.0,4.8,0 gcells,0,3088.2,52.2,54-clean-signoff.rst
54,dispatch,make signoff from a clean clone (inputs as run 53's; figures equal to the last digit): full sign-off PASS,3.3,0.0,4.2,0 gcells,0,4652.5,54.3,54-clean-signoff.rst
54,gimli_lpm,top with 25 ps more setup uncertainty into dispatch in the flow: first full sign-off FAIL only on levels (it began while the walker's run said FAIL); the same command again once the walker's passed: SIGNOFF PASS; own port skew ring_clk 46.4 ps,43.1,0.0,6.2,0 gcells,0,505.9,,54-clean-signoff.rst
54,dispatch_eco,owner-override ECO: timing round hold only (2 buffers; 4 nets routed again) then the threshold round (3 cells to another flavour in place; no routing): built at 26a66b8 in the same folder; full sign-off PASS (5 of 33751 instances changed),7.1,0.0,4.4,0 gcells,0,,54.3,54-clean-signoff.rst
54,engine,own checks: scan four-state gating idle (10.7%) PASS; flat FAIL (setup -21.6 ps into u_walker3's wake; hold -1.8 ps on pipe0_req_valid); flat with the ECO FAIL (-10.6 and -7.8 ps); targets FAIL (port skew ring_clk: walker 35.7 ps and top 46.4 ps),-21.6,-21.6,-1.8,,,,,54-clean-signoff.rst
54,walker,trial at 7c40021 from run 54's placement (every ring_clk register a candidate for the early buffer): sign-off clocks check ring_clk 16.2 ps and clk 8.5 ps port skew; clock slew 38.9 ps,20.7,0.0,2.3,0 gcells,0,,,54-clean-signoff.rst
54,gimli_lpm,trial top on run 54's partitions with buffers beside 1047 partition inputs slower than 50 ps and 6 ps more hold uncertainty into dispatch: flat setup -8.1 ps into u_walker3's wake (was -21.6); flat hold -2.3 ps on pipe0_req_valid (the hold uncertainty not kept); the flow's own final figures,19.6,0.0,-0.4,0 gcells,,,,54-clean-signoff.rst
55,walker,clean make signoff at ba1fece: SIGNOFF PASS; own port skew ring_clk 16.2 ps and clk 8.5 ps at SS,21.3,0.0,1.7,0 gcells,0,3088.4,52.23,55-clean-signoff.rst
55,dispatch,clean make signoff at ba1fece: SIGNOFF PASS,3.3,0.0,4.2,0 gcells,0,4652.5,54.30,55-clean-signoff.rst
55,gimli_lpm,clean make signoff at ba1fece with 1047 partition-input buffers: SIGNOFF PASS; own port skew ring_clk 55.4 ps at SS,35.8,0.0,20.8,0 gcells,0,699.0,,55-clean-signoff.rst
55,dispatch_eco,clean make signoff at ba1fece: owner-override ECO SIGNOFF PASS (0.015% of instances changed),7.1,0.0,4.4,0 gcells,0,4652.6,54.3,55-clean-signoff.rst
55,engine,"own checks: scan four-state gating idle (10.6%) flat (setup +30.7 ps, hold +1.5 ps) PASS; flat with the ECO FAIL (hold -4.3 ps on pipe3_req_valid); targets FAIL (top ring_clk port skew 55.4 ps)",30.7,0.0,1.5,,,,,55-clean-signoff.rst
56,walker,make signoff at 91603bf (run 55's flow) on a new machine: SIGNOFF PASS with the lock; figures as run 55's,21.3,0.0,1.7,0 gcells,0,,,56-trials.rst
56,gimli_lpm,trial tree stage with the far-sink buffers as chain heads on run 56's placement: ring_clk port skew 22.3 ps at SS by the flow's extraction (52.9 ps before the raise); flat hold -2.0 ps on pipe3_req_valid; the flow's final figures,16.4,0.0,11.0,0 gcells,0,,,56-trials.rst
56,gimli_lpm,trial as above with the clock's 8 ps hold uncertainty at the partitions' clk pins: flat hold -10.0 ps from pipe0_req_valid into u_reorder0 (setup +14.2 ps); the flow's final figures,20.6,0.0,8.1,0 gcells,0,,,56-trials.rst
56,dispatch_eco,trial timing round with each port held at its frozen hold slack or 28 ps: 85 hold buffers (0.25%); none short after extraction; after the threshold round,5.9,0.0,4.4,,0,,,56-trials.rst
57,walker,clean make signoff at 2749e03: SIGNOFF PASS,21.4,0.0,0.5,0 gcells,0,3088.4,52.23,57-clean-signoff.rst
57,dispatch,clean make signoff at 2749e03: SIGNOFF FAIL on electrical (slew 325.9 ps against 320 on 20 pins of u_reorder3/net4911 at SS after the eco stage's full reroute),5.4,0.0,5.6,0 gcells,0,4653.6,54.31,57-clean-signoff.rst
57,gimli_lpm,clean make signoff at 2749e03: SIGNOFF FAIL on levels alone (dispatch's run FAIL); own port skew ring_clk 9.5 ps and clk 11.1 ps at SS,41.6,0.0,19.0,0 gcells,0,,,57-clean-signoff.rst
57,dispatch_eco,clean make signoff at 2749e03: owner-override ECO SIGNOFF PASS (0.36% of instances changed; 72 hold buffers from the port-hold round),5.9,0.0,4.4,0 gcells,0,,54.36,57-clean-signoff.rst
57,engine,"own checks: scan four-state gating PASS; flat PASS (setup +21.3 ps, hold +6.3 ps); flat with the ECO PASS (setup +31.7 ps, hold +5.5 ps); targets PASS (top ring_clk port skew 9.5 ps); idle not finished when the run was stopped at landing",21.3,0.0,6.3,,,,,57-clean-signoff.rst
58,walker,clean make signoff at fc8ab0c: SIGNOFF PASS (figures equal run 57's),21.4,0.0,0.5,0 gcells,0,3088.4,52.23,58-clean-signoff.rst
58,dispatch,clean make signoff at fc8ab0c: eco stage repairs nets from 224 ps before its full route (worst slew 232.2 ps at SS); SIGNOFF FAIL only on the stale pending row; SIGNOFF PASS run again at 87283a4 with the row removed,6.0,0.0,5.7,0 gcells,0,4659.0,54.36,58-clean-signoff.rst
58,gimli_lpm,clean make signoff at fc8ab0c: SIGNOFF FAIL on levels alone (dispatch's first report); SIGNOFF PASS run again at 87283a4,40.0,0.0,21.9,0 gcells,0,712.7,,58-clean-signoff.rst
58,dispatch_eco,make signoff at fc8ab0c: timing round stopped with 66 router markers; run again by hand with 8c6db1a's fresh global route: 0 violations; SIGNOFF PASS (0.22% of instances changed; 72 hold buffers; 1 threshold swap),5.5,0.0,5.4,0 gcells,0,4664.3,54.40,58-clean-signoff.rst
58,engine,"own checks: scan four-state gating idle (10.6%) PASS in make signoff; flat PASS (setup +42.4 ps, hold +6.3 ps); targets PASS after the top's second sign-off (top ring_clk port skew 22.4 ps); flat with the ECO PASS (setup +34.0 ps, hold +6.0 ps)",42.4,0.0,6.3,,,,,58-clean-signoff.rst
59,walker,unattended clean make signoff at b704642: SIGNOFF PASS (clock stage mirrored one instance fewer than run 58's),21.3,0.0,1.6,0 gcells,0,3088.4,52.23,59-clean-signoff.rst
59,dispatch,unattended clean make signoff at b704642: SIGNOFF PASS (figures equal run 58's),6.0,0.0,5.7,0 gcells,0,4659.0,54.36,59-clean-signoff.rst
59,gimli_lpm,unattended clean make signoff at b704642: SIGNOFF PASS,43.1,0.0,17.1,0 gcells,0,717.3,,59-clean-signoff.rst
59,dispatch_eco,unattended clean make signoff at b704642: timing round's fresh global route after 66 markers routed clean; SIGNOFF PASS (0.22% of instances changed),5.5,0.0,5.4,0 gcells,0,4664.3,54.40,59-clean-signoff.rst
59,engine,"own checks all PASS in make signoff: scan, four-state, gating, idle 10.5%, targets (top ring_clk port skew 23.9 ps); flat setup +5.8 ps, hold +2.9 ps; flat with the ECO setup +0.7 ps, hold +6.0 ps (dispatch lane head to walker3 wake)",5.8,0.0,2.9,,,,,59-clean-signoff.rst
52,release,release 1.0 marked at commit c07056c: the frozen engine and the owner-override ECO (flat timing and the targets check failing),,,,,,,,52-release.rst
60,walker,make signoff at 89e1864 stopped once the partitions were built: every stage equal to trial a's (eco setup +6.6 ps behind a 30 ps hold buffer at req_wake),6.6,0.0,13.4,0 gcells,0,,,60-repeatable-build.rst
60,dispatch,make signoff at 89e1864 stopped once the partitions were built: sign-off's slack check run by hand fails setup,-2.0,-3.5,3.5,0 gcells,0,4634.2,,60-repeatable-build.rst
61,walker,unattended clean make signoff at ec612bf: SIGNOFF PASS,27.7,0.0,6.6,0 gcells,0,3089.0,,60-repeatable-build.rst
61,dispatch,unattended clean make signoff at ec612bf: SIGNOFF FAIL on slack (wlk_rsp_slot[2] to u_reorder0/result_nexthop[11]); every stage equal to run 60's,-2.0,-3.5,3.5,0 gcells,0,4634.2,,60-repeatable-build.rst
61,gimli_lpm,unattended clean make signoff at ec612bf: SIGNOFF FAIL on levels only (the dispatch),50.9,0.0,9.3,0 gcells,0,732.9,,60-repeatable-build.rst
61,dispatch_eco,unattended clean make signoff at ec612bf: SIGNOFF PASS (0.59% of instances changed; threshold round from -10.4 to +5.2 ps),6.7,0.0,3.7,0 gcells,0,4646.9,,60-repeatable-build.rst
61,engine,"own checks in make signoff: scan, four-state, gating, flat timing and idle (10.4%) PASS; targets FAIL on port skew (dispatch clk 40.0 ps at SS, top ring_clk 31.6 and 32.1 ps at TT and FF); flat setup +30.4 ps, hold +4.4 ps; with the ECO setup +7.1 ps, hold +4.0 ps",30.4,0.0,4.4,,,,,60-repeatable-build.rst
62,dispatch,clean make signoff of b674828 stopped after the tree stages (replaced by f5a51f1); scratch timing on its tree found u_reorder1/next_nexthop[11] on a branch net 44.8 ps early,,,,,,,,62-port-skew.rst
63,walker,clean build of f5a51f1 from an empty folder (tree stage equal to runs 60 and 61),27.7,0.0,6.6,0 gcells,0,3089.0,52.2,62-port-skew.rst
63,dispatch,clean build of f5a51f1: tree stage gives the branch register a leaf buffer; eco stage threshold round +4.6 to +15.7 ps; port skew 23.1 ps ahead at most once extracted; sign-off failed only on the stale pending row,16.4,0.0,5.5,0 gcells,0,4637.7,54.2,62-port-skew.rst
63,gimli_lpm,clean build of f5a51f1 to hand-off views,42.6,0.0,18.9,0 gcells,0,740.5,,62-port-skew.rst
64,engine,make signoff at 526ef81 on run 63's build (no stage rebuilt): walker dispatch dispatch_eco PASS; top FAIL on mutants only (the command's bench could not start: Text file busy); every own check PASS (flat +30.1/+6.4; with the ECO +9.2/+4.5; targets; idle 10.5%),30.1,0.0,6.4,,,,,62-port-skew.rst
64,dispatch_eco,make signoff at 526ef81: owner-override ECO on run 63's frozen dispatch; timing round threshold step -0.4 to +5.3 ps; sign-off PASS (0.49% of instances changed),6.6,0.0,4.1,0 gcells,0,4649.2,,62-port-skew.rst
64,release,release 1.1 marked at commit c119757: signoff run --release PASS at walker dispatch gimli_lpm and dispatch_eco on run 63's databases; every own check PASS (run 64),,,,,,,,62-port-skew.rst
65,walker,clean clone of 4bfa33d: route stage stopped at global route with 34 overflowing gcells at the mouth of the channel west of the level 5 SRAM,13.4,0.0,14.7,34 gcells,,,,65-reset-overlap.rst
65,walker,trials of the route stage from the floorplan: station fence 9 gcells; channel mouth blockage 0 gcells (+12.3 ps); both 0 gcells (+9.7 ps),12.3,0.0,9.8,0 gcells,,,,65-reset-overlap.rst
65,walker,built again from the floorplan at 7337f7d (floorplan to route equal to the trial's); sign-off PASS in run 66,21.3,0.0,3.3,0 gcells,0,3074.3,52.1,65-reset-overlap.rst
65,dispatch,clean clone of 4bfa33d to hand-off views; eco stage +7.1 then threshold round +8.0 ps; sign-off PASS in run 66,9.0,0.0,2.8,0 gcells,0,4630.4,54.1,65-reset-overlap.rst
65,gimli_lpm,top on run 65's partitions; flat setup +2.2 ps and with the ECO'd dispatch -2.1 ps on pipe1_req_valid into dispatch (replaced by run 66's top),44.8,0.0,23.5,0 gcells,0,,,65-reset-overlap.rst
65,dispatch_eco,owner-override ECO on run 65's dispatch: timing round threshold step -12.2 to +6.1 ps; sign-off PASS in run 66 (0.25% of instances changed),6.8,0.0,2.2,0 gcells,0,,,65-reset-overlap.rst
66,gimli_lpm,top built again from its floorplan at 96b4307 (pipe controls into dispatch timed 30 ps later in the flow); sign-off PASS,61.8,0.0,19.2,0 gcells,0,,,65-reset-overlap.rst
66,engine,sign-off runs and own checks at 96b4307 in run 65's copied folder: walker dispatch gimli_lpm dispatch_eco PASS; flat +30.2/+2.8; with the ECO +17.1/+2.2; targets PASS (drop sum 1.61% at SS); idle at SS 12.6%,30.2,0.0,2.8,,,,,65-reset-overlap.rst
66,release,release 1.2 marked at commit 6ff3c99: signoff run --release PASS at walker dispatch gimli_lpm and dispatch_eco on runs 65 and 66 databases; every own check PASS (run 66),,,,,,,,65-reset-overlap.rst
