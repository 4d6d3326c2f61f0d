run,date,commit,lanes,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,synth_cells,placed_cells,die_area_um2,note
trial-l4,2026-12-22,af8cd12,4,place,-410.5,-462587,,,,91057,115176,71450,first synthesis and placement of the whole RTL; contexts 5
trial-l3,2026-12-22,af8cd12,3,place,-494.9,-299599,,,,82042,103624,69121,package changed in the build only; contexts 6
trial-l2,2026-12-22,af8cd12,2,place,-393.9,-348127,,,,67032,85594,64619,package changed in the build only; contexts 6
place-l2a,2026-12-22,948749f,2,place,-433.7,-313021,,,,66860,84358,64619,chain detector and builder paths lead; no setup repair in placement yet
