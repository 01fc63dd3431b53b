run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-depth32,2026-12-22,80a465f,synthesis,-659,-264531,,,,53723,83247,"first full synthesis at the planned 32 tracker entries; layout estimate +21 ps; static slack with nets left unbuffered for placement"
synth-depth26,2026-12-22,80a465f,synthesis,-699,-403838,,,,53238,79688,"26 entries, nearest 80,000 cells; layout estimate +26 ps; area includes 39524 um2 of macros; RTL equivalence proved"
