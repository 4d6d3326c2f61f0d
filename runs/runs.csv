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
regions-gr,2026-12-23,ce7b3c8,2,global route,-275.3,-26300,6.0,0,,60670,87897,64097,unit regions in global placement (placement to global route only); before repair -589.6 ps
keepouts-4t,2026-12-23,ce7b3c8,2,eco,-136.7,-92759,6.8,0,0,60670,,64097,pin keepouts and every net routed again in the ECO; four threads; sign-off routing check clean
grid-4t,2026-12-23,183f891,2,eco,-130.0,,-5.0,0,1079,60670,89410,64097,grid aligned with the feed points; sign-off static drop 5.95% VDD and 6.55% VSS; four threads
int-b85c4aa,2026-12-23,b85c4aa,2,eco,-299.6,-37495,3.5,0,752,60670,94177,64097,regions and new grid with keepouts and the scan enable tree; routed -254.1 ps with 660 violations
int-d,2026-12-23,b85c4aa,2,eco,-193.7,-19524,6.9,0,1126,60670,92388,64097,as int-b85c4aa with the first grid; routed -194.1 ps with 542 violations
int-f,2026-12-23,b51c0c4,2,detailed route,-188.4,-60819,1.9,0,0,60670,89741,64097,no regions and the first grid; the ECO reached -139.9 ps with 405 violations and was not kept
ci-2a160a2,2026-12-23,2a160a2,2,detailed route,-188.4,-60819,1.9,0,0,60670,89741,64097,clean checkout as CI runs it; same layout as int-f; the ECO's route was not kept
signoff-e54b1b2,2026-12-23,e54b1b2,2,sign-off,-197.4,-40790,-1.8,0,0,60670,89741,64097,whole sign-off of the CI layout: SIGNOFF FAIL on electrical (142 slew pins) and IR drop (7.29% and 7.47%) and the missing record; LVS and DRC pass
rebuild-cec3ee4,2026-12-23,cec3ee4,2,detailed route,-188.4,-60819,1.9,0,0,60670,89741,64097,clean rebuild at eight threads; same figures as int-f
fp45-gr,2026-12-23,a2050d4,2,global route,-40.7,-399,-8.6,0,,60670,90488,64097,macro blocks 45 um from the core edges; before repair -117.4 ps
fp45-eco,2026-12-23,a2050d4,2,eco,9.9,0,9.2,0,0,60670,90648,64097,routed +12.2 ps and hold -12.9 ps; the ECO re-routed every net clean and is kept
signoff-a2050d4,2026-12-23,a2050d4,2,sign-off,11.8,0,4.1,0,0,60670,90648,64097,whole sign-off with --record: slack and electrical pass; IR drop 7.28% and 7.30% open; shift-mode constraint audit timed out
ir-trial-route,2026-12-23,a2050d4,2,detailed route,16.9,0,9.4,0,0,60670,89796,64097,trial grid (feed array around the residual columns; M7 7.6 um in; dense M5 over the residual slices) from the power grid onward on the netlist of a2050d4
ir-trial-signoff,2026-12-23,a2050d4,2,sign-off power and ir,,,,,,60670,89796,64097,sign-off power and ir only on ir-trial-route at full activity: drop 4.64% and 4.53% (was 7.28% and 7.30%)
gate-unlifted,2026-12-23,b055058,2,eco,-103.9,-537,10.2,0,0,61167,93188,64097,residual clocks gated but the gates left at a leaf: slices clocked up to 714 ps against a mean of 359.5; hold repair at the tree stopped at -259.8 ps; route -86.6 ps
rel-ae1acaa-gr,2026-12-23,ae1acaa,2,global route,-205.0,,9.5,0,,61167,88308,64097,gates that clock only macros lifted up the tree: core_clk skew 58.5 ps at SS; clock tree stage +1.8 ps
rel-ae1acaa-eco,2026-12-23,ae1acaa,2,eco,16.6,0,10.2,0,0,61167,88511,64097,route -93.7 ps; two ECO rounds on extracted wires (-14.7 then +16.6 ps) with the touched nets routed alone; clean checkout of ae1acaa for make signoff
signoff-09e85b1,2026-12-23,09e85b1,2,sign-off,16.6,0,6.9,0,0,61139,88523,64097,make signoff with --record from a clean checkout: SIGNOFF OPEN on the static drop alone (3.47% and 3.55%); ECO met slew in three rounds (flow +25.2 ps)
ir3-base,2026-12-23,045b049,2,drop model,,,,,,61139,88523,64097,unchanged layout of signoff-09e85b1: model 3.36% VDD / 3.44% VSS against sign-off 3.47% / 3.55%; worst cell read 0.87 / 0.73 mV low
ir3-a,2026-12-23,045b049,2,drop model,,,,,,61139,88523,64097,dense M5 in residual channel: model 3.06% VDD / 3.03% VSS; corrected 2.94% / 2.93% at south-edge clock buffers x=195; channel M5 share 26.9%
ir3-b,2026-12-23,045b049,2,drop model,,,,,,61139,88523,64097,M6 4.32 um M7 7.2 um whole core: model 3.03% VDD / 2.89% VSS; corrected 3.14% / 2.99% in the channel; M6 17.9% M7 15.7%
ir3-c,2026-12-23,045b049,2,drop model,,,,,,61139,88523,64097,a+b: model 2.89% VDD / 2.62% VSS; corrected 2.75% / 2.58%; M6 17.9% M7 15.7% channel M5 26.9%; not routed
ir3-d,2026-12-23,045b049,2,drop model,,,,,,61139,88523,64097,a + denser M6/M7 west of x=50: model 3.06% VDD / 3.03% VSS; corrected 2.94% / 2.95%; M6 17.9% west 14.4% east
ir3-e,2026-12-23,045b049,2,drop model,,,,,,61139,88523,64097,a + M7 7.2 um whole core: model 3.10% VDD / 2.91% VSS; corrected 2.95% / 2.82%; M6 14.4% M7 15.7%
idle-09e85b1,2026-12-23,6dda8ac,2,sign-off power and ir,,,,,,61139,88523,64097,make drop-map-idle on the layout of signoff-09e85b1: 65.3 mW at the bench's idle window with full-rate macro figures; drop 1.69% and 1.72%; 93.3 mA a net
handoff-6dda8ac,2026-12-23,6dda8ac,2,hand-off views,,,,,,61139,88523,64097,make handoff on the layout of signoff-09e85b1: 28 files; consistency 27960 port checks none beyond 3 ps
release-6dda8ac,2026-12-23,6dda8ac,2,sign-off --release,16.6,0,6.9,0,0,61139,88523,64097,release run: SIGNOFF FAIL on ir alone (3.47% and 3.55%); 27 checks pass incl. record
ir3c-flow,2026-12-24,83136ee,2,eco (stopped),-74.6,,7.9,0,2446,61139,88162,64097,grid of ir3-c built by the grid script (working change): global route -346.9 ps; route -191.9 ps with 15 violations; ECO stalled on M6 shorts over banks 2 and 3
ir3-g,2026-12-24,16049a0,2,drop model,,,,,,61139,88523,64097,ir3-c with every other new M6 strap left out over banks 2 and 3: model 3.01% VDD / 3.03% VSS; corrected 2.84% / 2.85% at a clock root buffer at x=230
ir3-h,2026-12-24,16049a0,2,drop model,,,,,,61139,88523,64097,ir3-e with core M5 pairs half-way between: model 2.94% VDD / 2.78% VSS; corrected 2.84% / 2.71%
ir3-i,2026-12-24,16049a0,2,drop model,,,,,,61139,88523,64097,ir3-a with core M5 pairs half-way between: model 2.89% VDD / 2.92% VSS; corrected 2.66% / 2.71%; M6 and M7 unchanged
ir3-j,2026-12-24,16049a0,2,drop model,,,,,,61139,88523,64097,ir3-i with the added M5 1 um clear of the macros: model 2.94% VDD / 2.98% VSS; corrected 2.72% / 2.76%
m5half-flow,2026-12-24,83136ee,2,eco,-0.7,-1,10.7,0,0,61139,88750,64097,core M5 every 2.7 um with the channel straps (working change): route -53.0 ps; ECO left one slew pin on a net detoured 270 um over bank 2
m5grid-flow,2026-12-24,e7f9498,2,eco,17.5,0,8.9,0,0,61139,86359,64097,half-way M5 pairs over the rows and channel straps: global route -192.8 ps; route -107.1 ps with no violation; one ECO round in 98 s
m5grid-ir,2026-12-24,e7f9498,2,sign-off power and ir,,,,,,61139,86359,64097,static drop 2.72% VDD at bank 0 list macro 1 and 2.78% VSS at clkbuf_0__025106_ (230.3 9.7); power 194.59 mW
signoff-16049a0,2026-12-24,16049a0,2,sign-off,39.8,0,1.8,0,0,61139,86359,64097,make signoff with --record from a clean checkout: SIGNOFF PASS (28 checks; lock passed); static drop 2.72% VDD and 2.78% VSS; every own check passed
handoff-d534b80,2026-12-24,d534b80,2,hand-off views,,,,,,61139,86359,64097,make handoff on the layout of signoff-16049a0: views built; consistency failed on out_valid hold (views 5.9 ps earlier than flat at SS func; 3 of 27960 checks beyond 3 ps)
idle-16049a0,2026-12-24,d534b80,2,sign-off power and ir,,,,,,61139,86359,64097,make drop-map-idle on the layout of signoff-16049a0: 65.3 mW at the bench's idle window with full-rate macro figures; drop 1.30% and 1.25%; 93.3 mA a net
release-5363d5b,2026-12-24,5363d5b,2,sign-off,39.8,0,1.8,0,0,61139,86359,64097,make signoff with --release from a clean checkout beside the locked limits: SIGNOFF PASS (29 checks; lock and record passed); every figure equal to signoff-16049a0; every own check passed; 6189 s
handoff-5363d5b,2026-12-24,5363d5b,2,hand-off views,,,,,,61139,86359,64097,make handoff on the build of release-5363d5b: 28 files in 224 s; consistency passed (27960 checks; 3 out_valid hold checks 5.3 to 5.9 ps pessimistic and explained); plain OpenSTA equal within 0.001 ps
eco1-extracted,2026-12-24,6992fe1,2,eco route,-23.4,-1539,8.9,,0,61261,86656,64097,ECO 1 on the release 1.1 database (working tree before dbc8dd5): cone of 1683 cells copied in and 1439 dead cells swept; repair on extracted wires only with start cells kept from sizing but not held; 27 start cells moved a site
eco1-held,2026-12-24,6992fe1,2,eco route,-135.6,,8.9,,0,61261,86654,64097,as eco1-extracted with every start cell held in place: repair on extracted wires found no room and stalled after its first round
eco1-estimates,2026-12-24,dbc8dd5,2,eco final,11.7,0,8.9,,0,61261,86715,64097,new logic repaired on placement estimates before the route; 1795 cells added of which 114 buffers on start nets far from the patch
eco1-held-nets,2026-12-24,4281d61,2,eco final,6.8,0,8.9,,0,61261,86650,64097,as eco1-estimates with start nets that reach no new cell held: 1730 cells added; 0 start cells moved or resized; 2338 nets routed again; 0 router violations
eco1-signoff-9acf52c,2026-12-24,9acf52c,2,sign-off,32.3,0,1.9,0,0,61233,86650,64097,signoff run of signoff/waterfall_bsid_eco1.toml with --record on the layout of eco1-held-nets (working build): SIGNOFF PASS (29 checks; frozen 6 of 6 with 1730 added 1439 removed 0 moved 0 resized 4011 nets rerouted; goals met); drop 2.78%; 194.6 mW; every own check on the ECO passed; 5784 s
handoff-eco1-9acf52c,2026-12-24,9acf52c,2,hand-off views,,,,,,61233,86650,64097,make handoff-eco1 on the same build: 28 files in 375 s; consistency passed (27960 checks; 3 out_valid hold checks explained); plain OpenSTA within 0.5 ps; netlist reads ID 0x57460002
handoff-rel-c216609,2026-12-24,c216609,2,hand-off views,,,,,,61139,86359,64097,make handoff of release 1.1 on the working build that also holds ECO 1 after the hand-off rules took their folders as variables: 28 files in 358 s; consistency passed (27960 checks; 3 explained); release 1.1 views still build beside the ECO's
release-be91fa6,2026-12-24,be91fa6,2,sign-off,32.3,0,1.9,0,0,61233,86650,64097,release 1.2: make signoff with --release from a clean checkout beside the locked limits; release 1.1 configuration SIGNOFF PASS (29 checks; lock and record passed; final DEF 61de369589b4) and ECO 1 configuration SIGNOFF PASS (30 checks; frozen 6 of 6; goals; record; ECO DEF fb161a05b0f3); every recorded figure equal to signoff-16049a0 and eco1-signoff-9acf52c; every own check on both passed; figures in this row are ECO 1's; 13649 s
handoff-eco1-be91fa6,2026-12-24,be91fa6,2,hand-off views,,,,,,61233,86650,64097,make handoff-eco1 on the build of release-be91fa6: 28 files in 375 s; consistency passed (27960 checks; 3 out_valid hold checks 4.6 ps pessimistic and explained); plain OpenSTA within 0.5 ps; netlist reads ID 0x57460002; files equal to handoff-eco1-9acf52c but the GDS (build dates)
handoff-be91fa6,2026-12-24,be91fa6,2,hand-off views,,,,,,61139,86359,64097,make handoff of release 1.1 after handoff-eco1-be91fa6 on the same build: 28 files in 376 s; consistency passed (27960 checks; 3 explained); files equal to handoff-5363d5b but the GDS (build dates)
rep-6e1b0ef-gr,2026-12-25,6e1b0ef,2,global route,-110.4,-2526,-10.2,0,,60822,89392,64097,REPLACE-C-SID encoding and the counters in the RTL: worst paths capture_units to pack in the builder with 68 ps of clock skew against them; before repair -390.8 ps
rep-6e1b0ef-eco,2026-12-25,6e1b0ef,2,eco,24.9,0,8.5,0,0,60822,89546,64097,routed ECO of the same build: func met; shift not yet timed after the tree
work1-6e1b0ef,2026-12-25,6e1b0ef,2,sign-off (partial),,,,,,60428,89546,64097,signoff --only timing and layout groups on the working layout: slack 36 of 36; electrical failed port_buffers on scan_in[7] (the clock-tree stage's setup repair removed its buffer among 2426); stopped before its audits ended
rep-52a1652-eco,2026-12-25,52a1652,2,eco,30.2,0,9.6,0,0,60822,91265,64097,every port buffered again after the setup repairs: 813 output buffers added in each of two stages; withdrawn
rep-afa6f85-eco,2026-12-25,afa6f85,2,eco,30.0,0,9.0,0,0,60822,89489,64097,input ports alone buffered again: one buffer (scan_in[7])
shift-bb19097-route,2026-12-25,bb19097,2,detailed route,-107.1,,6.9,0,0,61139,86359,64097,release 1.1's RTL with shift timed after routing: shift hold +3.6 ps at FF and +23.7 at SS on the flow's extraction; shift setup +626.9 ps
shift-7e880bf-eco,2026-12-25,7e880bf,2,eco,17.5,0,9.9,0,0,61139,86683,64097,routed ECO with a shift hold pass to 5 ps: shift hold +9.9 ps at FF; 324 buffers and 52 resized cells (the repair also padded ends that met hold narrowly)
shift-missed-only-eco,2026-12-25,b7b386d,2,eco,17.5,0,8.9,0,0,61139,,64097,the same with the shift pass on missed ends only: one buffer; shift hold +8.6 ps at FF
signoff-4ee4567,2026-12-25,4ee4567,2,sign-off,38.4,0,7.0,0,0,60794,89497,64097,make signoff with --record from a clean checkout: SIGNOFF PASS (28 checks; lock passed); every own check passed; 3537 s with the flow; route stage shift hold -7.7 ps at FF mended by the ECO's shift pass (+5.4 flow)
handoff-4ee4567,2026-12-25,20887d3,2,hand-off views,,,,,,60794,89497,64097,make handoff-sdc then make handoff on the build of signoff-4ee4567: 28 files in 157 s; consistency passed (27960 checks; none beyond 3 ps); plain OpenSTA within 0.5 ps; netlist reads ID 0x57460003
idle-4ee4567,2026-12-25,a7f7890,2,sign-off power and ir,,,,,,60794,89497,64097,make drop-map-idle on the build of signoff-4ee4567: 64.9 mW at the bench's idle window with full-rate macro figures; drop 1.10% and 1.12%; 92.7 mA a net
rep-457e092-eco,2026-12-25,457e092,2,eco,20.8,0,7.1,0,0,61052,,64097,packed C-SID positions mended: four ECO rounds of net splitting left eco_slew_buf38261/A over the slew limit (388 ps on the flow's extraction); shift hold +7.1 ps at FF
work-457e092,2026-12-25,457e092,2,sign-off (partial),35.8,0,5.1,,,61052,,64097,signoff --only slack and electrical: slack 36 of 36; electrical failed slew at eco_slew_buf38261/A (0.3681 ns at SS; limit 0.32) on the scan enable of clockgate$_753 which the tree builder had moved 115 um
rep-fda6419-eco,2026-12-25,fda6419,2,eco,30.1,0,8.5,0,0,61052,86269,64097,clock gates moved by the tree builder take scan_en from the nearest leaf (184 gates): detailed route -7.8 ps setup and one ECO round; shift hold +7.6 ps at FF
work-fda6419,2026-12-25,fda6419,2,sign-off (partial),39.6,0,2.6,,,61052,86269,64097,signoff --only slack and electrical: both pass; worst hold +2.6 ps in shift at FF from scan_in[10]
signoff-a091a3f,2026-12-25,a091a3f,2,sign-off,39.6,0,2.6,0,0,61052,86269,64097,make signoff with --record from a clean checkout: SIGNOFF PASS (28 checks) but the own capture check on sign-off's parasitics failed (hold -1.8 ps at FF from scan_in[10]; +0.7 ps on the flow's); 3049 s with the flow; not taken
rep-76230ca-eco,2026-12-25,76230ca,2,eco,30.1,0,8.5,0,0,61052,86273,64097,capture mode joins the ECO and each scan mode reads its SDC per corner with FF first: scan mode hold at FF 0.7 ps before the pass and 8.5 after (8 nets touched)
work-76230ca,2026-12-25,76230ca,2,sign-off (partial),39.6,0,8.1,,,61052,86273,64097,signoff --only slack and electrical: both pass; capture on sign-off's parasitics setup +599.1 and +646.7 ps and hold +22.5 and +6.4 ps at SS and FF (own check run by hand)
signoff-e20fbcf,2026-12-25,e20fbcf,2,sign-off,39.6,0,8.1,0,0,61052,86273,64097,make signoff with --record from a clean checkout: SIGNOFF PASS (28 checks; lock passed); every own check passed; 3234 s with the flow; capture on sign-off's parasitics hold +6.4 ps at FF
handoff-e20fbcf,2026-12-25,e20fbcf,2,hand-off views,,,,,,61052,86273,64097,make handoff-sdc then make handoff on the build of signoff-e20fbcf: 28 files in 129 s; consistency passed (27960 checks; none beyond 3 ps); plain OpenSTA within 0.5 ps; netlist reads ID 0x57460003
idle-e20fbcf,2026-12-25,e20fbcf,2,sign-off power and ir,,,,,,61052,86273,64097,make drop-map-idle on the build of signoff-e20fbcf: 65.2 mW at the bench's idle window with full-rate macro figures; drop 1.26% and 1.23%; 93.1 mA a net
