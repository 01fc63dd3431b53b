run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-depth32,2026-12-22,80a465f,synthesis,-659,-264531,,,,53723,83247,"first full synthesis at the planned 32 tracker entries; layout estimate +21 ps; static slack with nets left unbuffered for placement"
synth-depth26,2026-12-22,80a465f,synthesis,-699,-403838,,,,53238,79688,"26 entries, nearest 80,000 cells; layout estimate +26 ps; area includes 39524 um2 of macros; RTL equivalence proved"
place-d32-s290,2026-12-22,a290847,placement,-19.6,-75.8,-6.1,,,54501,,"trial netlist with two QC macros only; -665 ps before port buffers and setup repair"
place-d26-s290,2026-12-22,fbb0759,placement,33.7,0.0,-6.7,,,,,"start utilization 65.3% of the free rows"
place-d26-s292,2026-12-22,6375d02,placement,25.5,0.0,-6.4,,,57257,,"start utilization 62.8%; floorplan check passes; hold before the clock tree"
grt-d26-s292,2026-12-22,6375d02,global route,-49.1,-133.5,,0,,,,"converged to zero overflow after 11 rounds; tightest area 123% at the STG channel's north end, 8.7% of the die above 100%"
