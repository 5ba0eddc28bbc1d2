run,stage,lanes,rtl,setup_wns_ps,setup_tns_ps,hold_wns_ps,mbist_wns_ps,mbist_tns_ps,overflow,drc,area_um2,utilization_pct,cells,flops,chains,note
place_1,place,2,not recorded,-134.2,-47886.7,14.9,,,,,36790,68,,24379,16,first placement; scan ports and hresetn budgets failed the early sdc check
place_2,place,2,not recorded,-143.7,-33564.9,26.8,-143.7,-33564.9,,,36969,68,,24779,16,new RTL; scan ports without delay failed the early constrained check
place_3,place,2,f8998b90b79c,-114.8,-9906.4,16.4,-114.8,-9903.0,,,36883,68,114238,25065,16,scan ports bounded at speed; constraints as committed
place_4,place,2,0bfe64710c2f,-180.8,-34978.5,19.3,-180.8,-34978.5,,,37401,67,,25378,16,trial: full-adder cells barred in synthesis; multipliers slower; not kept
place_5,place,2,130740cf1af8,-149.6,-66637.4,16.6,-149.6,-66631.7,,,37002,68,114328,25530,16,full-adder cells allowed again; new RTL
place_6,place,2,84b02eb2fa30,-85.4,-9072.1,18.1,-85.4,-9072.1,,,37067,67,114994,25704,16,new RTL
place_7,place,2,f890573c9f42,-110.9,-16150.8,18.2,-110.9,-16150.8,,,37002,68,114365,25569,16,blockages deduplicated; new RTL; picture and floorplan check from this run
place_8,place,2,,-110.1,-5057.6,21.3,-110.1,-5057.6,,,,,,,16,labeler meets the clock in synthesis; worst paths now the track prediction and live count (interval fan-out); area and RTL state not recorded
place_9,place,2,c33ce6b2499f,-48.0,-930.1,20.8,-48.0,-930.1,,,37342,67,117712,25764,16,interval copies for the predictors and the miss count; worst paths now the labeler divider and products
place_10,place,2,,-95.6,-5092.2,19.9,-95.6,-5092.2,,,,,,,16,non-restoring divider steps, split run product, early limit test, phase compare register, latency capture; divider remainder paths worse; not kept
place_11,place,2,,-80.1,-5222.9,17.9,-80.1,-5222.9,,,,,,,16,place_10 with the divider restored; track multiplier and phase step, lane cross product worse; not kept
place_12,place,2,c33ce6b2499f,-48.0,-930.1,20.8,-48.0,-930.1,,,37342,67,117712,25764,16,"RTL of place_9 restored; same netlist and figures, so runs repeat exactly"
route_1,finish,2,836c86c,19.4,0.0,-12.6,19.4,0.0,0,0,38722,69.8,,25817,16,"first routed pass; memory clock pins on upper tree nets; 22 clock pins over the slew limit; sign-off run full_1"
route_2,finish,2,c7b43de,16.2,0.0,5.8,16.2,0.0,0,0,38752,69.9,,25817,16,repair stage added on the routed database (its timer read no extraction); clock slew still over the limit
route_3,finish,2,c7b43de,33.4,0.0,8.7,33.4,0.0,0,0,38521,65.0,129493,25817,16,"own buffer per memory clock pin; core 298.08 x 198.72 um; placed WNS +18.9 ps; no slew violations"
route_4,finish,2,ef63f56,12.7,0.0,8.7,12.7,0.0,0,0,38217,64.5,126502,25817,16,"RTL freeze: first lines under 128 pixels cut; placed WNS +14.8 ps; sign-off run final_layout on this layout"
route_5,finish,2,ef63f56,23.9,0.0,8.8,23.9,0.0,0,0,38427,64.9,128415,25817,16,"M8 and M9 2 um at 6 um, M7 at 5.4 um, M6 0.576 um, M5 at 1.08 um over the memories; second lane banks one bump pitch east of the first; placed WNS +29.3 ps; sign-off runs final_whole and final_power_mbist"
route_6,finish,2,fdfee49,25.7,0.0,8.9,25.7,0.0,0,0,38510,65.0,129050,25856,16,"closing build from a clean checkout by make signoff: labeler overrun drop and cheaper row-end repointing, state read at the association request, ASSOC_TRACK_CYCLES, scan_out gated by test_mode, collar fail bits reset; placed WNS +17.3 ps"
route_7,eco,2,6178ecd,25.7,0.0,8.9,25.7,0.0,0,0,38511,65.0,129053,25856,16,"route_6 with the repair stage rerun at a 25% slew margin: three nets buffered; sign-off electrical still fails on the same 13 pins; slack, routing and LVS pass; two DRC draws unfinished"
route_8,eco,2,6b827f1,25.7,0.0,8.9,25.7,0.0,0,0,38511,65.0,129060,25856,16,"closing build from a clean checkout by make signoff (run closing_2): route_6 with the slew repair run with test_mode and scan_en free, 19 nets repaired; DEF equal to the trial build r8; sign-off electrical passes every slew item"
trial_1,finish,2,875b3ed,22.0,0.0,6.7,22.0,0.0,0,0,,,,,16,"release 1.1 third labeler attempt (row-end list pass that resolves chains without the walk), committed flow in a clone; area not kept"
trial_2,finish,2,91053e4,12.3,0.0,8.7,12.3,0.0,0,0,38975,65.8,132575,26285,16,"release 1.1 labeler with the reads ahead of the scan; worst path at the labeler's stream counters; DEF equal to route_9"
route_9,finish,2,a91a9dd,12.3,0.0,8.7,12.3,0.0,0,0,38975,65.8,132575,26285,16,"release 1.1 closing build from a clean checkout by make signoff (run closing_4, SIGNOFF PASS, 28 passed, own checks pass, 54 min); sign-off slack +18.6 / +8.5 ps"
trial_3,finish,2,working copy after 9ce0b39,20.1,0.0,8.8,20.1,0.0,0,0,,,113720,,16,"cells synthesized, not routed; release 1.2 first labeler step (pass without the walk, memo of 8, unnamed fronts off the stack), committed flow in a clone; area not kept"
trial_4,finish,2,working copy after 9e34516,16.1,0.0,8.8,11.0,0.0,0,0,,,114913,,16,"cells synthesized, not routed; release 1.2 second step (stack of 16, answer queue, partial products in one cycle); area not kept"
trial_5,finish,2,75ecdf4,12.7,0.0,6.3,12.7,0.0,0,0,40063,67.6,116109,26736,16,"cells synthesized, not routed; release 1.2 third step; equal to closing_4b on fca162e, whose own utilization check failed at 67.6%"
route_10,finish,2,a04f85f,11.6,0.0,8.8,11.6,0.0,0,0,39504,66.7,137732,26757,16,"release 1.2 closing build from a clean checkout by make signoff (run closing_5, SIGNOFF PASS, 28 passed, own checks pass, 63 min); sign-off slack +16.0 / +8.5 ps"
route_11,finish,2,df44666,11.6,0.0,8.8,11.6,0.0,0,0,39504,66.7,137732,26757,16,"release 1.2 closing build from a clean checkout by make signoff (run closing_6, SIGNOFF PASS, 28 passed, own checks pass, 72 min); DEF and netlist byte for byte those of route_10; release bars passed on this build (run release_3, 29 passed, 58 min)"
hold_1,cts,2,working copy after 0ee9fb9,3.8,0.0,3.0,3.8,0.0,,,,,,26757,16,"release 1.3 hold trial from route_10's placement: hold repair mends only missed endpoints; 6,754 hold buffers at the tree step against 8,759"
hold_2,finish,2,working copy after 0ee9fb9,9.5,0.0,8.9,9.5,0.0,0,0,38988,65.8,,26757,16,"and the kit's delay cells for hold repair; 6,901 hold buffers; sign-off slack +16.2 / +8.6 ps"
hold_3,finish,2,working copy after 0ee9fb9,9.5,0.0,5.1,9.5,0.0,0,0,38829,65.6,,26757,16,"and the last repair mends only misses of 5 ps; 4,164 hold buffers; sign-off slack +16.9 / +3.0 ps"
hold_4,finish,2,working copy after 0ee9fb9,15.9,0.0,5.3,15.9,0.0,0,0,38772,65.5,,26757,16,"and chains stitched again by leaf net after the tree; 2,799 hold buffers"
hold_5,finish,2,working copy after 0ee9fb9,7.3,0.0,5.3,7.3,0.0,0,0,38731,65.4,,26757,16,"and memories hooked a level higher; 1,728 hold buffers, setup 8.6 ps worse; not kept"
gating_1,finish,2,working copy after a1cbadd,-5.1,-6.8,5.1,-5.1,-6.8,0,0,,64.7,,26758,16,"release 1.3 clock gates with hold_4's flow; the label rows' gate enables miss setup (-33.6 ps at the tree step); 4,232 hold buffers; utilization by the legalizer"
gating_2,finish,2,working copy after a1cbadd,18.8,0.0,5.1,18.8,0.0,0,0,38317,64.7,,26758,16,"label rows' request registers on the free clock; 4,242 hold buffers; sign-off slack +25.4 / +3.5 ps"
gating_3,finish,2,72d4027,13.1,0.0,8.0,13.1,0.0,0,0,38457,64.9,,26758,16,"pixel port registers on the free clock, last hold margin 8 ps; 4,960 hold buffers; sign-off slack +15.2 / +6.0 ps; 241.1 mW, registers and clock trees 24.1 mW"
route_12,finish,2,9324850,13.1,0.0,8.0,13.1,0.0,0,0,38457,64.9,122656,26758,16,"release 1.3 closing build from a clean checkout by make signoff (run closing_7, 69 min): 27 checks passed, mutants failed at 13 of 20 in control (listed in signoff/pending, OPEN in run mutants_7), own checks pass; sign-off slack +15.2 / +6.0 ps; 241.1 mW in func, 244.1 mW in mbist (power_mbist_4); 4,960 hold buffers; DEF and netlist byte for byte those of gating_3"
route_12,finish,2,02d1073,13.1,0.0,8.0,13.1,0.0,0,0,38457,64.9,122656,26758,16,"release 1.3 rebuilt from a clean checkout by make signoff with the new bench checks (run closing_8, 70 min): SIGNOFF PASS, 28 passed, mutants 27 of 30 and 15 of 20 in control, own checks pass; DEF, netlist and recorded figures byte for byte those of closing_7"
route_13,finish,2,7e5d5d6,2.5,0.0,8.1,2.5,0.0,0,0,38451,64.9,122591,26759,16,"release 1.4 built from a clean checkout by make signoff (run closing_10, 110 min): SIGNOFF PASS, 28 passed, mutants 26 of 30 and 15 of 20 in control, own checks pass; sign-off slack +12.2 / +1.6 ps; 241.9 mW in func at five phases; 5,909 hold buffers; closing_9 on 04b96ca gave the same flow figures; release bars passed (release_6)"
