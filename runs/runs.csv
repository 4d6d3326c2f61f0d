run,date,commit,lanes,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,synth_cells,placed_cells,die_area_um2,note
trial-l4,2026-12-22,af8cd12,4,place,-410.5,-462587,,,,91057,115176,71450,first synthesis and placement of the whole RTL; contexts 5
trial-l3,2026-12-22,af8cd12,3,place,-494.9,-299599,,,,82042,103624,69121,package changed in the build only; contexts 6
trial-l2,2026-12-22,af8cd12,2,place,-393.9,-348127,,,,67032,85594,64619,package changed in the build only; contexts 6
place-l2a,2026-12-22,948749f,2,place,-433.7,-313021,,,,66860,84358,64619,chain detector and builder paths lead; no setup repair in placement yet
full-cc5bf07-place,2026-12-22,cc5bf07,2,place,-29.5,-825,-14.7,,,61066,73814,64097,setup repair at placement; hold at the slow corner
full-cc5bf07-cts,2026-12-22,cc5bf07,2,cts,-16.5,-703,5.7,,,61066,85466,64097,core_clk skew 47 ps; axi_clk balanced to core_clk's mean
full-cc5bf07-groute,2026-12-22,cc5bf07,2,global route,-600.1,-238994,-14.7,0,,61066,85466,64097,M6 at 50% of capacity
full-cc5bf07-route,2026-12-22,cc5bf07,2,detailed route,-456.3,-112160,-8.2,0,90,61066,85466,64097,retire bus and bank 3 read data on long M6 wires
full-cc5bf07-eco,2026-12-22,cc5bf07,2,eco,-330.5,-135995,-7.2,,26683,61066,89865,64097,ECO re-route broke the routed database
ci-a182621-route,2026-12-22,a182621,2,detailed route,-208.8,-40267,4.6,0,11566,61066,89586,64097,clean checkout as CI runs it; repair after global routing
ci-a182621-eco,2026-12-22,a182621,2,eco,-101.2,-17046,2.4,,86,61066,91343,64097,clean checkout as CI runs it; last database of the flow
