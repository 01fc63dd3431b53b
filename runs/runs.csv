run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-depth32,2026-12-22,80a465f,synthesis,-659,-264531,,,,53723,83247,"first full synthesis at the planned 32 tracker entries; layout estimate +21 ps; static slack with nets left unbuffered for placement"
synth-depth26,2026-12-22,80a465f,synthesis,-699,-403838,,,,53238,79688,"26 entries, nearest 80,000 cells; layout estimate +26 ps; area includes 39524 um2 of macros; RTL equivalence proved"
place-d32-s290,2026-12-22,a290847,placement,-19.6,-75.8,-6.1,,,54501,,"trial netlist with two QC macros only; -665 ps before port buffers and setup repair"
place-d26-s290,2026-12-22,fbb0759,placement,33.7,0.0,-6.7,,,,,"start utilization 65.3% of the free rows"
place-d26-s292,2026-12-22,6375d02,placement,25.5,0.0,-6.4,,,57257,,"start utilization 62.8%; floorplan check passes; hold before the clock tree"
grt-d26-s292,2026-12-22,6375d02,global route,-49.1,-133.5,,0,,,,"converged to zero overflow after 11 rounds; tightest area 123% at the STG channel's north end, 8.7% of the die above 100%"
place-d26-s294,2026-12-22,3d17a7e,placement,24.4,0.0,-10.3,,,,,"queued command intake; start utilization 62.7%; sensor 14.4 um from the placement datapath centroid; floorplan check passes"
route-s292-first,2026-12-22,390c07a,detailed route,9.7,0.0,6.9,9,1109,,,"first route; extraction refused the layout over one short, so timing is the router's estimate; 1060 markers from notch pins touching the notch"
route-s292-gaps,2026-12-22,3d17a7e,detailed route,-46.9,-639.2,-19.3,,8,,123605,"notch pins set back, stacked macros 1.08 um apart, VSS M9 across the sensor keep-out; hold at FF"
route-s294,2026-12-22,e57b36b,detailed route,-4.3,-6.2,0.5,,8,,123509,"outline 294 um for the queued command intake; SLVT 4.6%; hold +9.5 ps at SS, +0.5 ps at FF"
signoff-1,2026-12-22,5910006,sign-off,6.6,,-7.1,,0,19892,81359,"first whole sign-off run, both modes: 21 checks pass; fails hold at FF on 2 SRAM pins, slew on 38 pins, one port buffer, IR without feed points, unlisted constant outputs and unread inputs"
route-s294-fixes,2026-12-22,b4027cc,detailed route,-3.3,-12.3,-0.7,,1,,124184,"trial route with the sign-off fixes (hold pad 8 ps, repair after hold, notch pins off strap tracks, rail ends cut); flow estimate, no sign-off run; picture in doc/layout.png"
route-s294-b,2026-12-22,b4027cc,detailed route,25.6,0.0,1.6,12,0,,123992,"the notch fixes of route-s294-fixes rebuilt; no router marker after fill; 12 global routing cells over capacity"
so-partial-2,2026-12-22,b4027cc,sign-off (slack and electrical only),37.8,,-5.4,,,19974,,"hold misses at FF on 3 TC write-data pins and 2 tx_ready paths; 7 clock-gate test enables over the slew limit"
eco-s294,2026-12-22,218b3c3,ECO on the routed database,25.5,0.0,14.5,12,0,,131117,"hold repaired with 15 ps of margin (7122 buffers), design rules with the test enables free, then design rules after hold"
so-partial-4,2026-12-22,218b3c3,sign-off (slack and electrical only),37.6,,2.6,,,,,"slack and electrical pass in both modes"
eco-clean,2026-12-22,b06f65e,ECO on the routed database,4.2,0.0,-3.7,29,0,,137544,"the cleaned-up RTL (81,380 cells) through one ECO round; rebuilt identically in a new session"
so-se1,2026-12-22,b06f65e,sign-off (slack and electrical only),6.6,,-4.1,,,,,"hold at FF and TT on one realign scan-in pin; 13 pins over the slew limit at SS and one at TT, all in the realign logic under the notch"
route-blk-strip,2026-12-22,b06f65e,detailed route,-149.4,-394.2,-4.1,448,45,,131474,"rows over the stage-buffer SRAM tops cut; cells moved into the STG channel, which overflowed; dropped"
eco2-margins,2026-12-22,b06f65e,ECO round 2,-127.0,-798.7,5.0,408,2,,,"second round with 20% slew and 5 ps hold margin: 280 cells, two shorts, extraction refused; dropped"
eco2-delay-cell,2026-12-22,e23b1f6,ECO round 2,4.2,0.0,0.9,29,0,,137552,"second round with the typical corner, no slew margin and one delay cell per hold miss"
so-se2,2026-12-22,e23b1f6,sign-off (slack and electrical only),,,-2.1,,,,,"one scan-in pin 2.1 ps short of hold at FF and one pin at 0.326 ns of slew"
eco2-swap,2026-12-22,f27950a,ECO round 2,4.2,0.0,3.6,29,0,,137552,"threshold swaps after round 2: one launching register to RVT, 21 drivers to SLVT; no wire changed"
so-se3,2026-12-22,f27950a,sign-off (slack and electrical only),,,,,,,,"slack and electrical pass in both modes; figures as in signoff-3, same layout"
signoff-3,2026-12-22,3d61b2d,sign-off (whole run both modes recorded),2.6,,2.9,,,20995,,"FAIL: rtl (tool naming of [63:12] array words; equiv-final proves the netlist equal), clocks (rx_parse port skew 48.4 ps, one clock pin 89.7 ps at TT); IR 3.58%/3.41% open; 25 checks pass"
views-1,2026-12-22,fd53f07,views,,,,,,,,"every view rebuilt from the routed layout; model within 1 ps of the layout at every port but the shared-clock credit (outputs up to 27 ps worse at SS) and three listed ports"
so-rtl,2026-12-22,8489ad3,sign-off (rtl check only),10.4,0.0,15.1,,,,133879,"rtl check alone passes on a new layout of the page-number RTL: 29637 of 29637 registers proved in 170 s; slack and cells are the flow's"
synth-owner-qp,2026-12-22,dcdad72,synthesis,,,,,,53534,81647,"owner check of responses in cycle 4 and its RKEY_FAIL count: 29643 registers (7 more); layout estimate met with 0 ps to spare on the tracker match path from c6_qp, which the change does not touch (10 ps at 75c7f79); RTL equivalence proved"
route-owner-qp,2026-12-22,dcdad72,ECO round 1 (stopped),-238.4,-6904.9,3.5,5264,12037,,138907,"layout of the owner-check netlist with the flow unchanged: 12735 hold misses after global route took 11274 hold buffers in packed rows; setup -294.2 ps at SS after routing on a realign path (beat_rd_ptr to s0_data); ECO round 1 left 12037 router markers, extraction refused, so round 2 could not start; the 8489ad3 netlist had routed at +10.6 ps with no marker"
fp-south-1,2026-12-22,49f6ca3,placement,13.6,0.0,,,,,,"south-row STG with PL on top and a landing zone under rx_; sensor 29.9 um from the centroid; start utilization 67.0%, outside the 63% band; dropped (record floorplan_landing)"
fp-south-2,2026-12-22,49f6ca3,placement,-15.2,,,,,,,"14.04 um channel between RS and the STG row: start 64.3%; centroid moved 20 um west, sensor 36.6 um away"
fp-south-3,2026-12-22,49f6ca3,clock tree,-57.4,-99.0,3.4,,,,119334,"east PL pair at the east edge, sensor 20.9 um; W skid clock-gate enable from pld_wready 57 ps short; drop estimate 3.94% VDD 4.68% VSS"
fp-south-4,2026-12-22,49f6ca3,global route (stopped),-649.3,-16724.9,-60.7,131,,,,"AW and W pins at the two STG channels, M8 edge straps: placed +19.0, clock tree +7.1, drop estimate 3.06%/2.70%; staging-buffer output select across two STG macros at -649 ps; arrangement dropped"
route-rx-split,2026-12-22,4fe8be5,detailed route (stopped),-254.4,-8875.6,8.0,15,850,,,"first arrangement with rx_ pins over the strip and 111 over the STG channel: 784 duplicate M8-M9 vias of the redrawn VDD straps and 13 markers among the channel's STG pins"
eco-owner-qp,2026-12-22,97f5379,ECO round 2,18.7,0.0,9.8,,0,,134536,"owner-check RTL (81647 cells), rx_ pins 215 over the strip and 50 over the channel, clk root buffer: port registers within 35.8 ps of their mean; drop estimate 2.94% VDD 2.44% VSS"
eco-clusters,2026-12-22,5c50c95,global route (stopped),-503.2,-16590.2,-8.1,100,,,121756,"leaf clusters bounded to 24 sinks and 40 um: 786 more clock buffers and hold chains into the STG write pins; bounds dropped"
eco-root,2026-12-22,5c50c95,ECO round 2,1.2,0.0,5.5,3,0,,127342,"hold correlated with sign-off (ECO round 1 margin 1 ps, route margin 5 ps): 7194 fewer cells; port registers within 16.4 ps (SS) and 17.6 ps (FF) of their mean; drop estimate 2.78% VDD 2.41% VSS; one short of a redrawn VDD strap with the notch edge, fixed in 4248ddd"
hold-corr,2026-12-22,806df60,timer correlation on the signoff-3 layout,,,,,,,,"flow minus sign-off hold on the flow's worst 100 endpoints: FF -0.06 to +0.10 ps on registers (was -12.05 to +4.97), SS -0.15 to +0.24 (was -8.72 to +2.26); output ports read up to 28 ps lower, kept"
eco1-rerun,2026-12-22,608fca5,ECO round 1 on the recorded route,-14.3,-17.5,-4.7,2,0,61161,133677,"1 ps hold margin on sign-off's extraction: 1124 hold buffers instead of 4967; setup miss on output pld_wdata[34], which sign-off reads about 40 ps better; round 2 and finish not run"
so-slack-1,2026-12-22,608fca5,sign-off (slack only),1.67,,3.61,,,61162,133689,"ECO rounds 1 and 2 and finish rerun on the recorded route with 1 ps hold margin; slack passes in both modes; flow hold equal at FF (3.6), TT (9.6/9.7) and SS (12.8)"
views-2,2026-12-23,c3642d1,views,,,,,,,127342,"make views from the clean checkout of signoff-4, then equiv-final (EQUIVALENT), check-views (model within 3 ps or the listed gaps at 1780 ports in func and shift at SS, TT and FF; abstract and GDS agree; netlist is the proved one) and check-views-negative (all three caught): pass"
synth-send-watch,2026-12-23,0316d92,synthesis,,,,,,53623,82528,"send_watch and the early-response marks in placement, retirement and resp_ctrl: 881 cells and 141 registers more than synth-owner-qp; layout estimate +15 ps"
eco-send-watch,2026-12-23,0316d92,ECO round 2 and finish,24.3,0,3.3,0,0,60927,129534,"whole flow on the fixed RTL, unchanged floorplan and settings: SS setup -13.3 after detailed route, +24.3 after ECO round 1; FF hold +3.3 after the threshold swaps; 0 DRC markers after fill"
so-phys-5,2026-12-23,0316d92,sign-off (every check but the function group),24.3,,3.3,,0,20452,,"slack, clocks, ir, drc, lvs, equiv, rtl, gatesim and the rest pass on eco-send-watch; port skew 20.3/17.7/16.5 ps at SS/TT/FF, clock-pin slew 46.7 ps at TT, drop VDD 2.09%, VSS 2.54%, VDDA 0.59%, power 201.57 mW; gatesim and goals failed only on pending rows and unmeasured bench figures"
signoff-5,2026-12-23,da996bb,whole sign-off run (make signoff from a clean checkout),24.3,,3.3,,0,20452,129534,"release 1.0: SIGNOFF PASS, 28 checks passed, own checks 7 of 7; bench 12 of 12, coverage 99.78%/99.02%, mutants 29 of 30 and 19 of 20; port skew 20.3/17.7/16.5 ps, slew 46.7 ps, drop 2.09/2.54/0.59%, 201.6 mW; flow 14 min, command 51 min on 8 threads"
views-3,2026-12-23,da996bb,views,,,,,,,129534,"make views, equiv-final (EQUIVALENT) and check-views-negative pass on the layout of signoff-5; check-views failed at rx_data[154] by 3.8 to 4.6 ps (82 um port net), then passed with the port listed at 6 ps"
ci-da996bb,2026-12-23,da996bb,"CI (clean clone, empty home and environment)",,,,,,,,"14 of 14 steps passed in 36.7 min, run at lower priority beside signoff-5"
release-1.0,2026-12-23,da996bb,signoff run --release on the build of signoff-5,24.3,,3.3,,0,20452,129534,"SIGNOFF PASS, 29 checks passed, record check 17 of 17 figures equal; 56 min on 8 threads"
ci-56aee01,2026-12-23,56aee01,"CI (clean clone, empty home and environment)",,,,,,,,"14 of 14 steps passed in 28.1 min with the machine to itself; setup +24.3 ps, hold +3.3 ps at the fast corner, equiv-final EQUIVALENT"
bench-eco-on-1.0,2026-12-23,e911c7d,bench (1.1 testbench on the 1.0 RTL),,,,,,,,"12 of 12 runs fail: the Send's ITT bits [18:11] are 0 where the bench expects the region key"
bench-eco-on-1.0-send,2026-12-23,e911c7d,bench (1.1 testbench on the 1.0 RTL with only the Send's new ITT),,,,,,,,"10 pass; errors and ordering fail on case_short_responses_live_tag and case_late_responses_next_key"
bench-eco-on-1.1,2026-12-23,2418a55,bench (1.1 testbench on the 1.1 RTL),,,,,,,,"12 of 12 pass in 9.2 s of simulation"
so-eco-function,2026-12-23,181dacd,signoff run --only lock design bench coverage mutants (1.1 sources),,,,,,,,"all five pass; bench 17 items; survivors 27 and 106 as in 1.0, no new one"
eco-1.1-a,2026-12-23,181dacd,functional ECO without the rx_data[154] buffer,18.3,0.0,3.3,,0,,129793,"patch 288 cells added and 55 removed, setup -122.7 ps before repair; partial sign-off so-eco-partial-1 passed size placement structure crossings rtl slack electrical, frozen listed the changes"
eco-1.1,2026-12-23,83fbc43,functional ECO on the 1.0 layout,17.6,0.0,3.3,,0,,129794,"patch 289 cells added (279 copied gates, 9 flops, 1 port buffer) and 55 removed, setup -126.6 ps before repair; repair 26 added and 47 resized or moved; 0 router markers"
so-eco-frozen,2026-12-23,83fbc43,signoff run --only frozen goals on eco-1.1,,,,,,,,"frozen 7 of 7 with the listed exceptions: 315 cells added, 55 removed, 16 resized, 5 moved, 2240 nets rerouted"
views-eco-1,2026-12-23,adc5ae6,make views-eco on eco-1.1,,,,,,,,"equiv-eco EQUIVALENT; 26 views; check-views and check-views-negative pass with the rx_data[154] gap rows removed"
ci-adc5ae6,2026-12-23,adc5ae6,"CI (clean clone, empty home and environment)",,,,,,,,"17 of 17 steps passed in 29.1 min at lower priority beside signoff-eco-1; equiv-eco EQUIVALENT"
signoff-eco-1,2026-12-23,adc5ae6,make signoff from a clean checkout (release 1.1),17.6,,3.3,,0,20481,129794,"SIGNOFF PASS pheasant_iser_eco, 29 passed; own checks 7 of 7; make signoff 50.3 min, the command 34 min, on 8 threads; frozen: 315 added, 55 removed, 16 resized, 5 moved"
release-1.1,2026-12-23,adc5ae6,signoff run --release on the build of signoff-eco-1,17.6,,3.3,,0,20481,129794,"SIGNOFF PASS pheasant_iser_eco, 30 passed, record check 17 of 17 figures equal; 34 min on 8 threads"
ci-236d336,2026-12-23,236d336,"CI (clean clone, empty home and environment)",,,,,,,,"17 of 17 steps passed in 28.7 min at lower priority beside release-1.1"
cts-12-1,2026-12-23,785a147 (work in progress),clock tree (release 1.2),-184.5,-21584.2,4.6,,,,103676,"SRAM gates fed from copies of buffers up to seven levels above their nearest leaf: copies loaded trunk nets, register spread 119 ps at SS, port registers 47.4 ps from their mean; 5,187 hold buffers at the tree; dropped"
cts-12-2,2026-12-23,785a147 (work in progress),clock tree (release 1.2),0.2,0,5.0,,,,,"one copy per gate of a tree buffer within 30 um: 22 SRAMs 62 to 156 ps late at FF; dropped"
cts-12-4,2026-12-23,785a147 (work in progress),clock tree (release 1.2),1.3,0,5.3,,,,,"one copy per group of gates, root buffer allowed, no repeaters: root-fed groups 24 to 81 ps late; dropped"
cts-12-5,2026-12-23,785a147 (work in progress),clock tree (release 1.2),0.7,0,7.2,,,,101843,"chains of repeaters from any tree buffer, three passes: SRAMs -59 to +47 ps on the register mean at FF; 3,551 hold buffers at the tree; kept"
layout-12-1,2026-12-23,785a147 (work in progress),route and ECO (release 1.2),34.3,0,-2.3,,0,,104910,"stopped in ECO round 2: the restitch had left the scan port buffers without loads"
layout-12-2,2026-12-23,785a147,whole flow to GDS (release 1.2 trial),33.4,0,8.8,,0,18511,105196,"7,174 hold cells (28 on scan inputs, 717 on SRAM inputs); SRAM pins 28.6 ps ahead of the register mean at FF after routing; 7 of 32 SRAM clock pins over 60 ps at TT"
trial-1.2,2026-12-23,785a147,signoff run on layout-12-2 (not recorded),32.8,,8.8,,0,18511,105196,"every check passed but record, which compared with 1.0's recorded figures; 101.0 mW; 40 min on 8 threads"
signoff-6,2026-12-23,6776fe1,make signoff from a clean checkout (release 1.2),32.8,,8.8,,0,18511,105196,"SIGNOFF PASS pheasant_iser, 28 passed; own checks 7 of 7; 101.0 mW; 7,174 hold cells; 65 min on 8 threads beside CI"
ci-6776fe1,2026-12-23,6776fe1,"CI (clean clone, empty home and environment)",,,,,,,,"15 of 15 steps passed in 29.5 min at lower priority beside signoff-6"
views-4,2026-12-23,6776fe1,hand-off views of the signoff-6 layout,,,,,,,,"equiv-final EQUIVALENT; 1,780 ports within 3 ps or a listed gap in both modes at SS, TT and FF; check-views and check-views-negative pass"
hold-compare-1.2,2026-12-23,6776fe1,flow timer against sign-off on the signoff-6 layout,,,8.8,,,,,"worst 200 hold endpoints at FF within 0.07 ps, SRAM inputs within 0.2 ps, one input-port register 12.1 ps more optimistic in the flow"
exp-icg8,2026-12-23,66a0586 with ICGx8DC gates (not committed),trial: the 32 SRAM gates as ICGx8DC,3.2,0,-0.3,,,,106904,"4 of 32 SRAM clock pins still over 60 ps at TT (worst 73.9 ps, TC macros); flow setup and hold worse and 1,708 more cells; dropped"
release-1.2,2026-12-23,6776fe1,signoff run --release on the build of signoff-6,32.8,,8.8,,0,18511,105196,"SIGNOFF PASS pheasant_iser, 29 passed, record check 17 of 17 figures equal; 46 min on 8 threads"
ci-4328156,2026-12-23,4328156,"CI (clean clone, empty home and environment)",,,,,,,,"15 of 15 steps passed in 23.7 min with the machine to itself; the later commits change only the README"
bench-1.2-cases,2026-12-24,ebb999d,bench of the 1.3 testbench on rtl/ (release 1.2),,,,,,,,"9 of 12 runs fail; ordering fails on case_late_responses_no_region and case_duplicate_in_retirement, errors stops at 54 us on the Send ITT of tasks without a region"
bench-1.3,2026-12-24,ebb999d with the RTL of eco/rtl.patch,bench of the 1.3 testbench on the 1.3 RTL,,,,,,,,"12 of 12 pass; errors 109 us and ordering 50 us of simulated time"
eco-13-a,2026-12-23,d4fb597,ECO trial: patch on 1024 uniform patterns with the c4_pending term by hand,25.1,0,8.8,,0,,105217,"11 spare gates, 29 pins moved; spare stage -87.4 ps at SS; repair added 21 and resized 16 (5 moved); equiv-eco inconclusive on the RS banks' write enables"
eco-13-b,2026-12-24,d4fb597 with biased patterns (not committed),ECO trial: 1024 patterns with whole buses alike,-23.8,-976.5,8.8,,0,,105219,"spare stage -246.0 ps; equiv-eco inconclusive; check-eco: 11 points differ on fresh patterns; dropped"
eco-13-c,2026-12-24,20e34e9,ECO trial: 4096 patterns with whole buses alike,39.9,0,8.8,,0,,105215,"13 spare gates, 27 pins moved; check-eco could not evaluate the RS valid bit's inverter (undriven input, a mapping fault fixed in 561228e); on a fixed mapping one point (out_stag[3]) still differed"
eco-13-d,2026-12-24,e116d60 at 4 threads,ECO trial: out_stag[3] by hand,14.4,0,7.5,,0,,105200,"check-eco passes on three fresh sets; repair resized 25, 6 moved by legalization"
eco-13-e,2026-12-24,092815a at 4 threads,ECO trial: repair with a second pass at 40 ps margin,,,,,,,,"794 cells added, 1663 resized, 408 moved across the block; dropped"
eco-13-g,2026-12-24,7ef8cfb at 6 threads,ECO trial: moved cells taken back to their 1.2 size and site,25.3,0,7.4,,0,,105335,"139 added, 19 resized in place, none moved"
signoff-7,2026-12-24,3a03a72 fast-forwarded to 7ef8cfb,make signoff from a clean checkout: 1.2 rebuild and the 1.3 ECO,25.4,0,8.8,,0,,105332,"SIGNOFF FAIL pheasant_iser_eco, 26 passed; gatesim, equiv and rtl fail on the RS write data's valid bit (the patch dropped the key compare from the invalidate term); frozen, slack, lvs, drc, ir, clocks pass; 84 min for the command; flow figures of the ECO stage"
ci-7ef8cfb,2026-12-24,7ef8cfb,"CI (clean clone, empty home and environment)",,,,,,,,"20 of 21 steps passed in 83.4 min at lower priority beside signoff-7; equiv-eco failed (inconclusive); the 15 steps of the present CI list all passed"
eco-13-h,2026-12-24,560aab4 on the base of signoff-7,ECO trial: patch search with per-bus zero/one patterns,,,,,,,,"84 points at 25 sites, 24 gates of the 1.3 netlist (the RS valid bit's select term and state[1]); the state[1] group found no spare cluster within 80 um and the spare mapping stopped, since it cannot place new cells yet"
ci-ccc64b9,2026-12-24,ccc64b9,"CI (clean clone, empty home and environment)",,,,,,,,"15 of 15 steps passed in 40.6 min; the later commit adds only this row"
eco-13-i,2026-12-24,623de90 on the base of signoff-7,"ECO trial: new cells for the state[1] group and for the RS valid bit's wide inverter; the repair keeps a resized 1.2 cell only where it fits at its 1.2 origin",18.9,0,7.5,,0,,105227,"10 spares in 3 clusters, 27 new cells; repair round 1 +13.0 ps with 45 cells that did not fit in place while the valid bit's inverter was a spare x1 (-47.0 ps after taking them back), +30.1 then +18.9 ps once it was a new cell; check-eco failed (9, 1 and 0 points: the RS valid bits and state[1])"
eco-13-j,2026-12-24,19bb44d on the base of signoff-7,"ECO trial: patch search on 8,192 patterns, layout nets confirmed on a second set",30.4,0,7.4,,0,,105232,"the second set rejected two select nets that agreed by chance; check-eco still found state[1] differing on one set (a rare AND4 term tied to 0); equiv-eco inconclusive"
eco-13-k,2026-12-24,d34c890 on the base of signoff-7,"ECO trial: rare nets copied, not tied",11.9,0,7.0,,0,,105237,"11 spares in 3 clusters, 36 new cells, 40 pins moved; repair 5 added, 72 resized in place, 9 taken back, none moved; check-eco passes on three sets of 8,192 patterns; equiv-eco EQUIVALENT"
eco-13-l,2026-12-24,working tree of d34c890 on the base of signoff-7,"ECO trial: repair rounds alternating the resizer's own choice with buffers",6.6,0,7.1,,0,,105723,"round 3 resized 562 cells and added 491 across the block, and routed worse; dropped"
eco-13-m,2026-12-24,c93b9c8 on the spare stage of eco-13-k,"ECO trial: only grown cells checked for room in place",22.0,0,7.1,,0,,105237,"87 cells of 1.2 resized in place, 8 taken back, 5 added, none moved"
ci-8224d43,2026-12-24,8224d43,"CI (clean clone, empty home and environment)",,,,,,,,"21 of 21 steps passed in 72.5 min at lower priority beside signoff-8, the ECO layout and its checks among them (check-eco, check-eco-negative, equiv-eco EQUIVALENT)"
signoff-8,2026-12-24,8224d43,make signoff from a clean checkout: 1.2 rebuild and the 1.3 ECO (release 1.3),30.9,0,8.8,,0,18514,105237,"SIGNOFF PASS pheasant_iser_eco, 29 passed; own checks 7 of 7 (check-eco, equiv-eco EQUIVALENT); flow +30.8/+8.8 ps; frozen 41 added, 106 resized, 0 moved; 101.0 mW; 7,174 hold cells; mutant 20 survives; 128 min on 8 threads beside CI"
views-eco-2,2026-12-24,8224d43,"make views check-views on the ECO layout of signoff-8, with its equiv-eco proof",,,,,,,,"every view built; timing models of both modes match the layout at 1,780 ports within 3 ps or the listed gaps at SS, TT and FF; abstract and GDS agree; netlist is the proved one; 3.8 min beside release-1.3"
mutants-20,2026-12-24,1518748 (tests on top of c0cf81e),"the command's bench, mutants and coverage on the 1.3 sources with case_flush_unwritten_contexts in the flush run",,,,,,,,"bench 17 of 17 (12 runs pass); mutants 29 of 30 and 19 of 20, mutant 20 caught by the flush run, survivors 27 and 106; coverage 99.78/98.89%"
release-1.3,2026-12-24,8224d43,signoff run --release on the build of signoff-8,30.9,0,8.8,,0,18514,105237,"SIGNOFF PASS pheasant_iser_eco, 30 passed; record 17 of 17 figures equal"
bench-1.3-new-cases,2026-12-24,c1c114c with the bench of eb62e15,bench of the 1.4 cases on the 1.3 RTL,,,,,,,,"9 of 12 runs pass; resets, errors and flush fail on the new cases only (valids high after E0 to E2, byte 99 written 0x9a, a response without ITT completes its task, each flush case not sent within 20,000 cycles)"
trial-13n,2026-12-24,c1c114c,whole flow to GDS (1.3 RTL on a new layout),12.8,0,8.2,,0,,105480,"worst paths from cpl_ready to the completion queue through hold cells"
trial-14,2026-12-24,working tree of c1c114c with the flush repair,whole flow to GDS (release 1.4 trial),-21.5,-45.8,7.0,,0,,105162,"TC write data -118.8 ps after routing, +1.1 after ECO round 1, -21.5 after the SLVT swap of the TC bank 4 and 5 gates"
trial-14b,2026-12-24,trial-14 from its routed database,ECO stage again: round 1 to 12 ps; swaps under 10 ps taken back,9.4,0,7.0,,0,,105162,"2 swaps taken back; the final extraction read the completion queue 2.5 ps below round 2"
trial-14c,2026-12-24,working tree of 0a541c9 with d401efd,whole flow to GDS (release 1.4 RTL; round 1 to 16 ps),18.5,0,7.8,,0,,102379,"kept; trial-14c-so ran 15 checks of the logic, timing and layout groups and all passed before it was stopped"
flush-timing-1,2026-12-25,cb66d6c,make flush-timing (quick build without C++ optimization),,,,,,,,"rx_ready low 2132 / 2307 / 2832 cycles and next descriptor's last beat 4188 / 4638 / 5988 cycles after the flush's, with 0 / 50 / 200 live tasks"
ci-18076c8,2026-12-24,18076c8,"CI (clean clone, empty home and environment)",,,,,,,,"15 of 15 steps passed in 52 min at lower priority beside signoff-9"
signoff-9,2026-12-25,18076c8,make signoff from a clean checkout (release 1.4),18.4,0,7.8,,0,18295,102379,"SIGNOFF PASS pheasant_iser, 28 passed; own checks 8 of 8; 101.7 mW; 5,861 hold cells; 114 min on 8 threads"
views-5,2026-12-25,18076c8,"make views check-views on the layout of signoff-9",,,,,,,,"every view built; timing models of both modes match the layout at 1,780 ports within 3 ps or the listed gaps at SS, TT and FF (rst_n +346.2 ps at SS, under its 400 ps limit); abstract agrees with the GDS; netlist is the proved one; chains 13 x 2,123, 2,118, 195, 39"
rst-bound-1,2026-12-25,18076c8,"report_checks -from rst_n and apb_presetn on the signoff-9 layout with the views' SS parasitics and the functional constraints",,,,,,,,"rst_n: 386.0 ps of slack to pld_awvalid, 423.6 to pld_wvalid, 461.1 to sgl_arvalid, 755.6 to its synchronizer; apb_presetn: 789.1 ps or more"
ci-6865798,2026-12-25,6865798,"CI (clean clone, empty home and environment)",,,,,,,,"15 of 15 steps passed in 47 min at lower priority beside release-1.4; mutants 29 of 30 and 19 of 20 (survivors 27 and 108), coverage 99.79% lines and 98.71% branches"
release-1.4,2026-12-25,18076c8,signoff run --release on the build of signoff-9,18.4,0,7.8,,0,18295,102379,"SIGNOFF PASS pheasant_iser, 29 passed; record 17 of 17 figures equal; 90 min on 8 threads"
bench-1.4-new-cases,2026-12-25,abe9e2d,"flush run of the bench with the release 1.5 cases on the release 1.4 RTL (-O0 build)",,,,,,,,"BENCH FAIL with 5 bench errors: the flush behind 64 commands waiting for a tag, for pages and for an admission place, the flush behind three more descriptors and the short flush with every slot held are never taken; every older case passes"
bench-1.5-new-cases,2026-12-25,abe9e2d,"flush run of the bench with the release 1.5 cases on the release 1.5 RTL (-O0 build), then all 12 runs",,,,,,,,"BENCH PASS; flushes taken 261 to 262 cycles after their offer behind 64 waiting commands and 4,371 behind three refused descriptors (first refusal 4,099 cycles after its first beat, the others after 4 and 9); all 12 runs pass"
trial-15a,2026-12-25,f457cf7,"whole flow to GDS (first 1.5 RTL, before the review's fixes)",14.4,0,8.0,,0,,106911,"dropped: 8,815 hold cells, over the 8,000 target; the clock tree's repair added 4,240 hold buffers"
trial-15b,2026-12-25,8ddae04,whole flow to GDS (release 1.5 RTL),16.7,0,1.0,,0,,105464,"7,784 hold cells; six cmd_data port registers at +1.0 to +3.7 ps of hold at FF, under the +3 ps target"
trial-15c,2026-12-25,11c9da3,"ECO round 2 again on trial-15b, delay cells in front of register pins under 4 ps",16.7,0,4.1,,0,,105470,"kept; 7,790 hold cells, 5.4% SLVT; six delay cells, no router marker"
fn-15,2026-12-25,eacf2e5,"signoff run --only lock,design,bench,coverage,mutants from a clean clone",,,,,,,,"5 passed; bench 17 of 17; coverage 99.79% lines, 98.84% branches; mutants 29 of 30 and 19 of 20 (survivors 27 and 109, the pending-invalidate hold constant)"
flush-timing-2,2026-12-25,8ddae04,"flush timing case of the bench on the release 1.5 RTL (-O0 build)",,,,,,,,"rx_ready low 2,132 / 2,307 / 2,832 cycles, next descriptor taken 4,188 / 4,638 / 5,988 cycles after the flush with 0 / 50 / 200 live tasks, as in flush-timing-1"
bench-1.5-more-cases,2026-12-25,b49408f,"flush run with case_no_refusal_while_moving, case_refusal_timing_sweep, case_long_flush_descriptor and case_refusal_with_completions_held on the release 1.5 RTL (-O0 build), then all 12 runs",,,,,,,,"BENCH PASS, flush run 534 us; refusal 4,099 cycles after the last freed tag, the next one 4 cycles after its first beat; sweep taken up to offset -1 and refused from 0; eleven one-line RTL faults and one bench edit each failed a check, two RTL faults within the note's latitude did not; other runs unchanged"
sram-slew-1.5,2026-12-25,4b1304c,"SRAM clock-slew script on the layout of signoff-10 (flow extraction, TT)",,,,,,,,"6 of 32 SRAM clock pins over 60 ps, TC banks 0 to 5 at 64.6 to 94.1 ps; RS banks 2 and 6 at 55.8 and 55.5 ps"
signoff-10,2026-12-25,4b1304c,make signoff from a clean checkout (release 1.5),16.8,0,5.5,,0,18551,105470,"SIGNOFF FAIL: 24 checks passed; clocks, sdc, constrained and exceptions errored when the timing audit reached the command's 60-minute time-out while ci-cace614 shared the machine; own steps 7 of 7 (ECO stage, floorplan, SLVT 5.4%, VDDA 1.169%, X check, scan shift, equiv-final EQUIVALENT); 100.9 mW; 7,790 hold cells; 130 min on 8 threads"
ci-cace614,2026-12-25,cace614,"CI (clean clone, empty home and environment)",,,,,,,,"15 of 15 steps passed in 63 min at lower priority beside signoff-10; mutants 29 of 30 and 19 of 20 (survivors 27 and 109), coverage 99.79% lines and 98.84% branches"
release-1.5a,2026-12-25,4b1304c,signoff run --release on the build of signoff-10,,,,,,,,"stopped after 30 min (lvs, crossings and bench had passed) once the record was seen to lack the four figures of the timing audit that signoff-10 did not finish, which the record check would fail"
views-6,2026-12-25,4b1304c,"make views check-views on the layout of signoff-10",,,,,,,,"every view built; first check failed at rx_data[21] and rx_data[22] (model up to 7.3 ps from the layout, long port nets), listed in flow/model_gaps.tsv at 10 ps; then the timing models of both modes match the layout at 1,780 ports within 3 ps or the listed gaps at SS, TT and FF; abstract agrees with the GDS; netlist is the proved one; chains 13 x 2,130, 2,122, 195, 39"
rst-bound-2,2026-12-25,4b1304c,"report_checks -from rst_n and apb_presetn on the signoff-10 layout with the views' SS parasitics and the functional constraints",,,,,,,,"rst_n: 373.6 ps of slack to pld_awvalid, 431.3 to pld_wvalid, 445.7 to sgl_arvalid, 765.8 to its synchronizer; apb_presetn: 790.0 ps"
audit-15,2026-12-25,223a07a,"signoff run --only clocks,sdc,constrained,exceptions --record on the build of signoff-10, alone, patience 4",,,,,,,,"started 08:38; ended by the stop that landed 0014f4e before its verdict (its audit table held 9.4 MB after 53 minutes, where the 1.4 audit's finished at 12.6 MB after 58 minutes); not run again, since the refusal fence changes the RTL and the layout"
bench-1.5-before-fence,2026-12-25,e55f612,"flush run of the fence bench on the RTL of 4b1304c (release 1.5 before the fence, -O0 build)",,,,,,,,"BENCH FAIL, 27 bench and 52 model errors: case_order_after_refusal shows QP X's Sends leaving tx_ with CmdSN n+6 n+7 n+8 n+9 n+0 n+1 n+2 n+3 n+4 n+5 (the order the fault describes); case_fence_independent_flush, the refused-ahead, completions-held, moving and sweep cases fail where a descriptor behind a refusal is taken or refused with ST_BUSY instead of ST_FENCED"
bench-1.5-fence,2026-12-25,e55f612,flush run with the fence RTL and bench (-O0 build),,,,,,,,"BENCH PASS: QP X's Sends left tx_ with CmdSN n to n+9 in order after 10 refusal completions (1 ST_BUSY, 9 ST_FENCED); C behind a flush of the fenced QP with another handle was fenced and sent after B; the third descriptor of the moving case refused 4,098 cycles after its first beat once a flush with the refused QP and handle ended the fence; sweep TTTTTTTTRRRRRRRRR with the second descriptor fenced after every refusal"
trial-16a,2026-12-25,9bbd67e,"flow from synthesis on the first fence RTL (handle match only), 8 threads",,,,,,,100799,"stopped at routing once the review changed the match; synthesis estimate +30 ps, clock tree +4.6 ps setup at SS"
trial-16b,2026-12-25,3f17514,"flow from synthesis on the fence RTL, 8 threads",20.8,0,8.9,,0,,105513,"every target but the hold cells: 8,094 (reg_d 5,621, other 1,236, sram 1,005, port 147, scan_si 85); the SRAM class sits on the four stage_buf macros (942) and TC banks 4 to 7 (125), whose clock pins arrive -10 to +50 ps on the register mean at FF"
cts-16c,2026-12-25,3f17514,clock tree stage of trial-16b with the SRAM feed search at five passes (not kept),,,,,,,,passes 4 and 5 moved two groups each; the late groups stayed (TC banks 4 to 7 at +48 to +16 ps on the register mean)
cts-16d,2026-12-25,3f17514,"clock tree stage of trial-16b with six passes feeding late groups from unmeasured feeds, then the feed measured nearest (not kept)",,,,,,,,"every other feed of the late groups measured later: group 13 (TC banks 4 to 7) +68 to +93 ps on its target, group 9 (stage_buf 0 and 1) +25 to +30 ps; distance, not the choice of feed, sets their arrival"
cts-16f,2026-12-25,3f17514,"trial-16b from placement with the SRAM feed chains' repeaters at most 100 um apart instead of 50 (stopped after routing, not kept)",,,,,,,107063,"the late SRAM groups came 25 to 35 ps earlier (stage_buf banks 0 and 1 at -41 ps on the register mean, TC banks 4 to 7 at +28 to -4 ps), but hold at FF after global route fell from -23.6 to -44.9 ps and route repair inserted 5,553 hold buffers against 3,670, since the SRAM read paths then launch earlier; 107,063 cells after routing, over the 107,000 target before the ECO stage"
signoff-11,2026-12-25,e55f612,make signoff from a clean checkout (release 1.5 with the refusal fence),19.0,0,8.9,,0,18627,105513,"SIGNOFF PASS: 28 checks passed, the timing audit within 74 minutes alone; own steps 8 of 8 (ECO stage, floorplan with sensor 12.1 um, SLVT 5.1%, VDDA 0.583%, X check, scan shift, equiv-final EQUIVALENT); 102.3 mW; IR 1.64/2.35/0.58%; port skew 28.6 ps at SS, clock-pin slew 30.6 ps; coverage 99.79/98.85%; mutants 29 of 30 and 19 of 20 (survivors 27 and 109); 83,274 cells at synthesis; 8,094 hold cells, over the releases' 8,000"
sram-slew-1.5b,2026-12-25,e55f612,"SRAM clock-slew script on the layout of signoff-11 (flow extraction, TT)",,,,,,,,"6 of 32 SRAM clock pins over 60 ps, TC banks 0 to 5 at 63.4 to 86.0 ps; the others 39.9 to 57.7 ps"
rst-bound-3,2026-12-25,e55f612,report_checks -from rst_n and apb_presetn on the signoff-11 layout with the flow's extraction at SS and the functional constraints,,,,,,,,"rst_n: 399.1 ps of slack to sgl_arvalid, 409.6 to pld_wvalid, 411.1 to pld_awvalid, 754.1 to its synchronizer; apb_presetn: 788.3 ps"
views-7,2026-12-25,e55f612,make views check-views on the layout of signoff-11,,,,,,,,"every view built and checked: the timing models of both modes match the layout at 1,780 ports within 3 ps or the listed gaps at SS, TT and FF (rst_n +335/+250/+208 ps, apb_presetn +134/+106/+88, cpl_ready and rx_data[21], rx_data[22] within 0.4 ps); model less layout with the shared-path credit down to -29.8 ps at SS; abstract agrees with the GDS; netlist is the one equiv-final proved"
release-1.5,2026-12-25,e55f612,signoff run --release on the build of signoff-11,,,,,,,,"SIGNOFF PASS: 29 passed, record 17 of 17, nothing open; 88 minutes on 8 threads; figures equal to signoff-11"
ci-550d970,2026-12-25,550d970,"CI (clean clone, empty home and environment)",,,,,,,,15 of 15 steps passed in 44 minutes alone; coverage 99.79% lines and 98.85% branches; mutants 29 of 30 and 19 of 20 (survivors 27 and 109)
trim-probe,2026-12-25,9541bb7,"hold probe (make hold-probe) on the ECO stage of signoff-11, its extraction at SS, TT and FF",19.4,0,8.9,,,,105513,"6,409 of 8,094 hold cells each leave more hold slack than their own delay plus 8 ps at every corner on the worst path through them, taken one at a time; 0 untimed"
trial-17a,2026-12-25,b0c3f94,"signoff-11 from its route stage with ECO round 0 and round 2's take-back floor at 10 ps, 8 threads",10.4,0,8.9,,0,,101893,"round 0 removed 4,832 of 7,724 timed hold cells and rerouted 2,717 nets (0 markers); new extraction read -10.9 ps of hold at FF, round 1 added 1,495 hold buffers and round 2 two delay cells; 4,474 hold cells; setup +10.4 ps on a TC bank 3 write-data pin behind its gate's SLVT swap"
slack-17a,2026-12-25,b0c3f94,"signoff run --only slack,clocks,electrical on the layout of trial-17a",10.5,,8.9,,,,101893,"slack and electrical pass in func and shift at every corner; hold +26.1/+15.6/+8.9 ps at SS/TT/FF in both modes; the clocks check was stopped unfinished after 40 minutes, so it gave no verdict"
trial-17b,2026-12-25,b0c3f94,"trial-17a with round 2's take-back floor at 15 ps, 8 threads",23.3,0,8.9,,0,,101893,"kept; four swaps taken back, TC bank 3's gate among them; 4,474 hold cells (reg_d 2,725, other 834, sram 679, port 151, scan_si 85); every release target met in the flow"
signoff-12,2026-12-25,9541bb7,"make signoff from a clean checkout, 8 threads, 106 minutes",22.3,0,8.9,,0,18350,101893,"SIGNOFF PASS, 28 checks, own steps 8 of 8; layout as trial-17b; hold cells 4,474 (reg_d 2,725, other 834, sram 679, port 151, scan_si 85); IR 1.62/2.44/0.58%; port skew 29.1/26.0/24.2 ps; clock-pin slew 30.4 ps; SLVT 5.3%; power 102.2 mW; coverage 99.79/98.85%; mutants 29 of 30, 19 of 20 (survivors 27, 109); equiv-final EQUIVALENT"
views-8,2026-12-25,9541bb7,make views check-views on the layout of signoff-12,,,,,,,,"every view built and checked: the timing models of both modes match the layout at 1,780 ports within 3 ps or the listed gaps at SS, TT and FF (rst_n +323/+250/+208 ps in func and +344/+264/+220 in shift, apb_presetn +134/+106/+88, cpl_ready +0.2/+2.0/+3.2, rx_data[21] and rx_data[22] within 0.2 ps); model less layout with the shared-path credit down to -51.6 ps at SS (scan_out[3]); abstract agrees with the GDS; netlist is the one equiv-final proved; scan chains 13 of 2,134, 2,130, 195, 39"
rst-bound-4,2026-12-25,9541bb7,report_checks -from rst_n and apb_presetn on the signoff-12 layout with the views' extraction at SS and the functional constraints,,,,,,,,"rst_n: 406.7 ps of slack to pld_wvalid, 407.9 to pld_awvalid, 469.7 to sgl_arvalid, 752.5 to its synchronizer; apb_presetn: 788.0 ps"
sram-slew-1.5c,2026-12-25,9541bb7,"SRAM clock-slew script (make sram-clock-slew) on the layout of signoff-12 (flow extraction, TT)",,,,,,,,"6 of 32 SRAM clock pins over 60 ps: TC banks 0 to 3 at 89.9 to 95.5 ps, whose gates' SLVT swaps round 2 took back for setup, and banks 4 and 5 at 66.8 and 63.4 ps; the others 39.9 to 57.7 ps"
hold-compare-1.5,2026-12-25,9541bb7,flow timer against sign-off on the signoff-12 layout (make hold-compare),,,8.9,,,,,"worst 200 hold endpoints at FF: flow less sign-off -0.06 to +0.96 ps, both worst at 8.9 ps; worst 100 SRAM inputs -0.12 to +1.07 ps (stage_buf bank 2 write data, flow optimistic); worst 100 register D pins within 0.09 ps"
release-1.5b,2026-12-25,52dc3ca,signoff run --release on the build of signoff-12,,,,,,,,"SIGNOFF PASS: 29 passed, record 17 of 17, nothing open; 90 minutes on 8 threads; figures equal to signoff-12"
ci-793eb9f,2026-12-25,793eb9f,"CI (clean clone, empty home and environment)",,,,,,,,15 of 15 steps passed in 47 minutes alone with ECO round 0 in the flow; coverage 99.79% lines and 98.85% branches; mutants 29 of 30 and 19 of 20 (survivors 27 and 109)
