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
hold-corr,2026-12-22,806df60,timer correlation on the signoff-3 layout,,,,,,,,"flow minus sign-off hold on the flow's worst 100 endpoints: FF -0.06 to +0.10 ps on registers (was -12.05 to +4.97), SS -0.15 to +0.24 (was -8.72 to +2.26); output ports read up to 28 ps lower, kept"
eco1-rerun,2026-12-22,608fca5,ECO round 1 on the recorded route,-14.3,-17.5,-4.7,2,0,61161,133677,"1 ps hold margin on sign-off's extraction: 1124 hold buffers instead of 4967; setup miss on output pld_wdata[34], which sign-off reads about 40 ps better; round 2 and finish not run"
so-slack-1,2026-12-22,608fca5,sign-off (slack only),1.67,,3.61,,,61162,133689,"ECO rounds 1 and 2 and finish rerun on the recorded route with 1 ps hold margin; slack passes in both modes; flow hold equal at FF (3.6), TT (9.6/9.7) and SS (12.8)"
