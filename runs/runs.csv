run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,note
synthesis-lane,2a1b15f,hbp_lane,synthesis,0,0,,,,,"cell area 15,720.6 um2; 34,700 cells against 20,000 estimated; layout estimate met with 0 ps to spare"
synthesis-sched,2a1b15f,hbp_sched,synthesis,0,0,,,,,"cell area 2,463.1 um2; 11,412 cells against 18,000 estimated"
synthesis-slice,2a1b15f,hbp_slice,synthesis,0,0,,,,,"cell area 3,128.0 um2; 20,798 of the top's own cells against 16,000 estimated"
place-lane-1,6604bb4,hbp_lane,detailed placement,0,0,,222 edges (trial global route),,33699,"return buffers side by side; +108.5 ps worst slack at SS, ideal clocks"
route-lane-0,3e9fba3,hbp_lane,detailed route,0,0,15.0,1131,1,33675,"flow figures at global route, RTL and flow uncommitted; one router violation, M4 spacing between the stacked residue macros 32 nm apart; 14,456 hold buffers"
route-lane-1,3e9fba3,hbp_lane,sign-off (whole),0,0,1.6,1877,0,33699,"RTL and flow uncommitted; first whole run: the bench could not build (scheduler RTL missing), the netlist had duplicate spare tie names"
route-lane-1-margin,f096830,hbp_lane,GDS,0,0,1.6,1681,0,33699,"flow figures only, flow uncommitted: hold margin 20 ps with chains stitched by place; hold repair stopped at its cap with 18,420 buffers and FF hold stayed at +1.6 ps"
route-lane-1-fix,f096830,hbp_lane,"sign-off (logic, layout, decks, timing)",0,0,12.0,2076,0,33699,"flow uncommitted: chains ordered by clock leaf, scan_out buffered, spare tie nets renamed; 6,472 hold buffers, setup +49.2 ps at SS; equiv, rtl and structure failed on the old scan_out[0] net"
route-lane-2,e3a5008,hbp_lane,sign-off (whole),0,0,6.9,937,0,33704,"every check passes but control mutants (65%) and record; setup +90.8 ps at SS, hold +6.9 ps at FF, IR 0.94%, 51,476 placed cells"
route-lane-3,173d80c,hbp_lane,sign-off (whole with --record),0,0,6.9,937,0,33704,"same layout rebuilt from the final scripts, two comment edits uncommitted; wrote runs/signoff.csv; record failed only on its stale pending row"
route-lane-4,21dfdea,hbp_lane,sign-off (whole),0,0,6.9,937,0,33704,"pending row for record removed, uncommitted; SIGNOFF OPEN, 27 checks passed, control mutants (65%) open"
place-sched-1,60f7842,hbp_sched,detailed placement,0,0,,0,,5279,"+54.7 ps worst slack at SS, 55.1% utilization, scheduler with the owner rule"
place-slice-1,e342524,hbp_slice,detailed placement,-94.7,-429.7,,45 edges (trial global route),,216185,fails only on scan_in[19:16] to the scheduler in func mode; see runs/placement.rst
route-sched-0,9d78e83,hbp_sched,GDS,0,0,,0,0,5279,"stock clock tree and repair, constraints not read again after the tree; worst slack +12.5 ps in the flow's report; not signed off"
route-sched-1,9e6ec33,hbp_sched,GDS,0,0,14.3,0,0,5279,"the lane's clock tree hooks, M5 clock wires, margins 10 and 20 ps; flow's figures: setup +90.2 ps at SS, 448 hold buffers at global route"
route-sched-1,9e6ec33,hbp_sched,sign-off (whole),0,0,13.3,0,0,5279,"setup +101.0 ps at SS; every layout, deck and timing check passes; coverage, mutants and gate simulation failed on the bench's random run, whose new check was being written; record had no row"
route-slice-1,c2c410d,hbp_slice,global route (failed),,,,"3,163 edges short",,216185,"flow uncommitted: 614 port buffers on the partitions' outputs landed in the 2.7 um west strip; 544 nets to cross beside lane 3, 337% demand at its corner"
route-slice-2,c2c410d,hbp_slice,global route (failed),,,,"2,280 edges short",,216185,flow uncommitted: port buffers off the partitions' outputs; 216 hold buffers for a 20 ps margin on the west inputs had no rows in the strip and sat in the channels
route-slice-3,c2c410d,hbp_slice,global route,0,0,-33.8,10,,216185,flow uncommitted: west nets kept from repair; the scheduler's west outputs missed hold at FF and could not be buffered
route-slice-4,c2c410d,hbp_slice,global route,0,0,-57.2,9,,216185,flow uncommitted: only the lanes' west nets kept from repair; lane 1's west outputs missed hold by 57 ps at FF
route-slice-5,c2c410d,hbp_slice,GDS,-47.7,-684.5,2.0,32,0,221485,"flow uncommitted: west strip 8.64 um with rows, no net kept from repair; axi_clk at 70 ps against clk's 590, so AXI4-Lite paths into clk carried about 45 hold buffers and missed setup"
route-slice-6,6ad7497,hbp_slice,GDS,-39.3,-292.2,0.7,60,0,221485,flow uncommitted: axi_clk delayed by 32 buffers to clk's insertion delay; hold buffers from the global routes still cost setup on the same paths
route-slice-7,7bbac1d,hbp_slice,GDS,0,0,16.7,60,0,221485,repair on the routed layout with 5 ps margins: setup +6.1 ps at SS in the flow's report; port nets renamed so the netlist matches the parasitics
place-slice-2,940f21b,hbp_slice,detailed placement,0,0,,23 edges (trial global route),,221485,"setup repair after the placement's resize: +96.9 ps worst slack at SS in func, +2,416.9 ps in shift"
route-slice-8,940f21b,hbp_slice,GDS,0,0,16.5,68,0,221485,"reset_sync without the pin bypass, setup repair at placement: setup +11.8 ps at SS in the flow's report"
place-lane-2,fbfc805,hbp_lane,detailed placement,0,0,,925 edges (trial global route),,33704,"idle tick restarted on a timeout change: +66.9 ps worst slack at SS in func, +2,270.3 ps in shift"
route-lane-5,fbfc805,hbp_lane,GDS,0,0,11.6,1337,0,33704,"idle tick restarted on a timeout change; flow's figures: setup +93.1 ps at SS, 2,646 hold buffers at global route"
place-slice-3,fbfc805,hbp_slice,detailed placement,0,0,,12 edges (trial global route),,221485,"on the views of route-lane-5: +97.2 ps worst slack at SS in func, +2,391.2 ps in shift, 66.4% utilization"
route-slice-9,fbfc805,hbp_slice,GDS,0,0,16.4,58,0,221485,"on the views of route-lane-5: setup +10.1 ps at SS in the flow's report; axi_clk delayed by 31 buffers"
route-sched-2,f755e7f,hbp_sched,sign-off (whole with --record),0,0,13.3,0,0,5279,"the finished bench of 12 runs: SIGNOFF OPEN, 26 checks pass; mutants over all modules 21 of 30 (70%, 85% needed) open"
route-lane-5,fbfc805,hbp_lane,sign-off (whole with --record),0,0,11.5,1337,0,33728,"SIGNOFF PASS, 27 checks; setup +91.3 ps at SS, drop 0.94%, mutants 96.7% (control 80%), coverage 97.5/96.0%"
route-slice-9,fbfc805,hbp_slice,sign-off (whole with --record),0,0,,58,0,221485,"bench, coverage, mutants 27/30, gate simulation, crossings, equivalence and slack pass; grid and drop had no feed points; electrical: 273 input ports unbuffered"
route-slice-9,f882345,hbp_slice,"sign-off (grid, power, drop)",,,,,,221485,"with the bumps listed the grid passes and the drop fails: 11.9% VDD, 7.6% VSS at lane 3's pins"
route-lane-5,7ba3070,hbp_lane,GDS (rebuilt from a clean build folder),0,0,11.6,1337,0,33704,"every stage again from the committed files: the flow's figures equal the first build's (setup +93.1 ps at SS, 2,646 hold buffers)"
route-sched-1,7ba3070,hbp_sched,GDS (rebuilt from a clean build folder),0,0,14.3,0,0,5279,"every stage again from the committed files: the flow's figures equal the first build's (setup +90.2 ps at SS)"
route-slice-10,7ba3070,hbp_slice,GDS,0,0,17.2,73,0,221485,"a buffer at each of 262 inputs that meet the top's logic; flow's figures: setup +6.1 ps at SS, 8,960 hold buffers"
route-lane-5,7ba3070,hbp_lane,sign-off (whole with --record),0,0,11.5,1337,0,33728,"SIGNOFF PASS, 27 checks, the figures of the first run; the bench files were being edited in the working tree while it ran"
route-sched-1,7ba3070,hbp_sched,sign-off (whole with --record),0,0,13.3,0,0,5279,"SIGNOFF FAIL: mutants could not run, since the bench files being edited in the working tree failed test=reset_clk on the unmutated RTL; 26 checks pass"
route-slice-11,dd9360c,hbp_slice,GDS,0,0,8.4,56,0,221485,"M8 at 2.0 um every 10 um, three 2.0 um M9 straps on each bump column, feed points under each pad; flow's figures: setup +83.9 ps at SS, 5,343 hold buffers"
route-sched-1,8999cec,hbp_sched,sign-off (whole with --record),0,0,13.3,0,0,5279,"SIGNOFF PASS, 27 checks: the new bench cases catch 26 of 30 mutants over all modules (86.7%) and 17 of 20 control mutants; setup +101.0 ps at SS"
route-slice-12,bbc3079,hbp_slice,GDS,0,0,8.5,42,0,221485,"two 2.0 um M9 straps 3.2 um either side of each bump, every feed point on a strap; flow's figures: setup +84.3 ps at SS, 5,647 hold buffers"
route-lane-5,8999cec,hbp_lane,sign-off (whole with --record),0,0,11.5,1337,0,33728,"SIGNOFF PASS, 27 checks, with the bench's new cases: mutants 29 of 30 (control 16 of 20), coverage 97.5% of lines and 95.7% of branches; figures unchanged"
route-slice-12,da7029c,hbp_slice,static drop (make ir-top),,,,,,221485,"0.350% on VDD and 0.593% on VSS at the partitions' pins, with each partition's power spread over its M6 pins; 301 mV on VDD with each partition's current on one terminal, as the sign-off's analysis takes it"
route-slice-12,bbc3079,hbp_slice,sign-off (whole with --record; stopped in its DRC deck),0,0,,42,,221485,"22 checks pass, bench, mutants 27/30, slack, LVS and grid among them; electrical open on 514 ports wired straight to partition pins; stopped with the DRC deck on 130 of 460 windows, before drop, routing, macros and levels"
route-slice-12,bbc3079,hbp_slice,"sign-off (power, drop)",,,,,,221485,"249.42 mW with each partition's own power; drop 3.05% on VDD and 2.70% on VSS at the one node that the analysis gives lane 3"
route-slice-12,bbc3079,hbp_slice,"sign-off (routing, macros, levels)",,,,,0,221485,"routing, macros and levels pass: no router marker, no open or short, both partitions' runs SIGNOFF PASS on the same layouts"
route-slice-12,bbc3079,hbp_slice,sign-off (DRC),,,,,0,221485,"DRC passes on 460 of 2,296 windows in 2 h 58 min at nine jobs; 365,596 markers in 14 rules that stock blocks break too"
route-slice-13,7444333,hbp_slice,GDS,0,0,18.1,39,0,221485,"a buffer at every port, partition pins included (1,845 inputs, 671 outputs); flow's figures: setup +48.0 ps at SS, 4,756 hold buffers"
route-slice-13,7444333,hbp_slice,"sign-off (whole with --record; stopped in its DRC deck)",0,0,,39,,221485,"electrical passes port_buffers and fails only on the pending row for it, which had become stale; slack, corners, power, LVS, bench and mutants pass; stopped at 341 of 460 DRC windows so that a run with the row removed could end"
route-slice-13,6b42bae,hbp_slice,sign-off (whole with --record),0,0,16.3,39,0,221485,"SIGNOFF OPEN: 28 checks pass, only the drop open (3.05% VDD, 2.70% VSS at the one node that the analysis gives lane 3, listed as tool items); setup +47.0 ps, 249.56 mW, mutants 27/30 and 18/20, DRC on 460 windows; 3 h 31 min at 14 jobs"
route-slice-13,a12ea1f,hbp_slice,sign-off (mutants alone),,,,,,221485,"29 of 30 mutants over all modules (96.7%) and 19 of 20 control (95%) with cases P9, held slots and sequence carry; survivors 13 (unreachable) and 100"
route-sched-1,a12ea1f,hbp_sched,sign-off (whole),0,0,13.3,,0,5279,"SIGNOFF PASS, 28 checks with record; mutants 27/30 (mutant 14 caught by P8), control 17/20 with 93, 99 and 110 surviving"
route-lane-5,a12ea1f,hbp_lane,sign-off (whole),0,0,11.5,,0,33728,"SIGNOFF PASS, 28 checks with record, on the bench with P8, P9, held slots and sequence carry; mutants 29/30, control 16/20 (survivors 2, 95, 98, 102, 107)"
place-lane-3,5e380c2,hbp_lane,detailed placement,-53.4,-82.9,,804 edges (trial global route),,,"unpacker with a three-beat window for review item V4, RTL uncommitted: worst paths in the packer loop into the ingress head and in the queue table tick counter, unpacker +127.6 ps; die 313.74 x 110.16 um (34,562 um2)"
route-slice-kept-1,e49b38e,hbp_slice,GDS,0,0,11.0,,0,221485,"A0 with the kept A1 nets held through the floorplan (13 cells kept) and the STATUS read select and low read data nets; setup +32.8 ps at SS against +48.0 ps before"
eco-sched-1,b05879d,hbp_sched,A1 ECO (flow variant a1),0,0,14.3,,0,5279,"spare clusters 44, 11, 10 and 18 within 6.3 um of the preference flops; 0 wiring faults; XOR through M1 clean; setup +52.7 ps at SS (A0 +90.2), worst path from a write count flop"
eco-sched-1,b05879d,hbp_sched,A1 sign-off (lock design bench equiv frozen),,,,,,5279,"equiv 6 of 6; frozen 9 of 10, layer/M1 fails on 14 V1 cuts of the count and preference nets, which carry names from synthesis; bench 6 of 7, A0's protocol case starves writes"
eco-slice-1,b05879d,hbp_slice,A1 ECO (flow variant a1),0,0,13.3,,0,221485,"spare clusters 236, 237, 235 and 248 within 35.6 um of the read data drivers; 0 wiring faults; XOR through M1 clean; setup +32.8 ps at SS as in A0"
eco-slice-1,b05879d,hbp_slice,A1 sign-off (lock design bench equiv frozen),,,,,,221485,"equiv 6 of 6; frozen 10 of 10 with the ECO's 41 changed V1 cuts listed; bench 15 of 16, A0's protocol case starves writes"
place-sched-2,5e380c2,hbp_sched,detailed placement,0,0,,0,,5348,"turn claim for review item V2, RTL uncommitted at the run; +151.3 ps worst slack at SS in the notice logic, the pick loop +268.8 ps; the RTL before it gave +54.7 ps in the same build"
route-sched-3,5e380c2,hbp_sched,GDS,0,0,17.5,0,0,5348,"turn claim for review item V2, RTL uncommitted at the run; flow's figures: setup +78.2 ps at SS in the claim (read list head to owner flop), the pick loop +101.3 ps, against +90.2 ps for the RTL before it; leaf check passes, preference D inputs 610.1 ps; a spare inverter 10.1 um from prefer_write[2]; not signed off"
place-sched-3,932cf9c,hbp_sched,detailed placement,0,0,,0,,5357,"drain turn, claim close and claim kind for review items T1 to T3; +103.9 ps worst slack at SS, against +151.3 ps for the turn claim in the same build"
route-sched-4,932cf9c,hbp_sched,GDS,0,0,17.1,0,0,5357,"drain turn, claim close and claim kind for review items T1 to T3; flow's figures: setup +96.4 ps at SS in the notice logic, the pick loop +113.8 ps from the registered grant and +205.5 ps from the eligibility flops; leaf check passes, preference D inputs 723.7 ps; a first version with the drain turn on the pick's last_lane and last_channel routed at +52.4 ps, in the loop; not signed off"
route-lane-6,f4ba72e,hbp_lane,GDS,0,0,12.7,657,0,34370,"four-beat unpacker window (review item V4), packed window and last-beat arrays; flow's figures: setup +72.9 ps at SS, hold +12.7 ps at FF, 2,399 hold buffers, 0 router violations; die 316.17 x 110.16 um"
route-sched-5,e08a26b,hbp_sched,GDS,0,0,17.1,0,0,5357,"turn claim (V2) with the drain turn, the claim's closed cycle and the claim's kind (T1 to T3), in the main build; flow's figures: setup +96.4 ps at SS, hold +17.1 ps at FF, 0 router violations; preference D slack 724 to 764 ps; die 98.33 x 56.16 um"
route-slice-14,f4ba72e,hbp_slice,GDS,0,0,14.6,70,0,224856,"grid built around the partitions' pin centre lines (M7 bands, M8 every 6 um, bump columns on the lanes' line) on the views of route-lane-6 and route-sched-5, kept A1 nets; flow's figures: setup +26.0 ps at SS, hold +14.6 ps at FF, 4,325 hold buffers, 0 router violations; die 405.65 x 559.44 um (226,936 um2, aspect 1.379)"
route-slice-14,acc9845,hbp_slice,sign-off (ir alone),,,,,,224856,"hbp_slice-ir3 on the same grid one build earlier (before the T1 to T3 scheduler and the packed arrays): drop 0.80% on VDD and 0.55% on VSS against 1%, with the partitions' power of hbp_lane-run7 and hbp_sched-run4; 47 min at 6 jobs"
route-sched-5,f4ba72e,hbp_sched,sign-off (whole with --record),0,0,17.1,0,0,5357,"SIGNOFF FAIL: 27 checks pass, mutants 25 of 30 (83.3%, at least 85%) with survivors 5, 11, 17, 20 and 26, control 18 of 20 (93 and 98 survive); setup +107.7 ps, hold +17.1 ps, 9.84 mW; bench without the read wait check"
route-slice-14,f4ba72e,hbp_slice,"flat timing, scan shift, reset check, leaf and clock checks",0,0,,,,224856,"flat timing meets setup and hold in both modes at SS, TT and FF; scan shift through all 25 chains passes; the routed reset check passes (0 of 39 control bits unknown); leaf checks of the slice (291 spare flops) and the lane (172) pass; make ir-top could not run (the sign-off's power of the old layout, 9,066 instances missing), which fails it"
eco-sched-2,2ab6cf3,hbp_sched,A1 ECO (flow variant a1),0,0,16.2,,0,5363,"A0 rebuilt on three threads with the kept count_low and prefer_write_load nets, setup +45.5 ps at SS; A1 +44.0 ps with each OAI22 by its count flops (clusters 19, 32, 33, 20 within 8.0 um) and each AO22 by its preference flop (10, 16, 40, 15 within 12.2 um, beyond the 10 um reach, run with a copy of the script at 15 um); the compare by the preference flop gave -23.0 ps; 0 wiring faults; XOR through M1 clean"
eco-sched-2,2ab6cf3,hbp_sched,A1 sign-off (lock design bench equiv frozen),,,,,,5363,"frozen 10 of 10 with 31 listed changes on the kept and new nets; equiv 6 of 6; bench 7 of 7"
eco-slice-2,2ab6cf3,hbp_slice,A1 ECO (flow variant a1),0,0,16.7,,0,224856,"A0 layout of the new grid, setup +26.0 ps at SS; bits midway between drop and clear drivers 254 um apart (clusters 198, 197, 180, 203), AO22 by the read data (235, 236, 249, 234); A1 +8.3 ps on an A0 path of the register block; bits by the drop driver gave -5.6 ps, by the read data -47.7 ps on the previous layout; 0 wiring faults; XOR through M1 clean with the A0 scheduler in the A1 stream"
eco-slice-2,2ab6cf3,hbp_slice,A1 sign-off (lock design bench equiv frozen),,,,,,224856,"frozen 10 of 10 with 45 listed changes; equiv 6 of 6; bench 16 of 16, ingress 995 and egress 1,000 segments per 1,000 cycles"
route-sched-6,cb55b26,hbp_sched,GDS,0,0,16.2,0,0,5363,"A1 net names kept in A0 (count flops' QN, preference D); flow's figures: setup +45.5 ps at SS in the claim, hold +16.2 ps at FF, 0 router violations; die 98.44 x 56.16 um (5,528 um2); leaf check 60 flops, spare ties 44 nets through M2 or above"
route-slice-15,cb55b26,hbp_slice,GDS,0,0,15.8,79,0,224856,"on the views of route-lane-6 and route-sched-6; flow's figures: setup +49.5 ps at SS, hold +15.8 ps at FF, 5,155 hold buffers, 0 router violations; die 405.65 x 559.44 um"
route-slice-15,cb55b26,hbp_slice,"flat timing, scan shift, reset, leaf and tie checks",0,0,,,,224856,"flat timing meets both modes at SS, TT and FF: setup +43.0 ps at SS, hold +12.7 ps at FF; scan shift through all 25 chains passes; routed reset check passes; leaf checks pass (scheduler 60, slice 291 flops); every spare input of the three levels tied through M2 or above"
route-slice-13,0fe2314,hbp_slice,sign-off (drop alone),,,,,,221485,"3.05% VDD, 2.70% VSS at lane 3's terminal, as in hbp_slice-run6; the analysis draws each partition's current into the centres of its pin stripes; 45 min at 4 jobs"
route-slice-13 with M7 bands,0fe2314,hbp_slice,sign-off (drop alone),,,,,,221485,"M7 bands on the partitions' centre lines laid over the routed slice: 1.94% VDD, 1.92% VSS; 46 min"
route-slice-13 with M7 bands and M8 every 6 um,0fe2314,hbp_slice,sign-off (drop alone),,,,,,221485,"1.27% VDD, 1.34% VSS; 46 min"
route-slice-13 with M7 bands and M8 every 6 um and bump columns on the lanes' line,0fe2314,hbp_slice,sign-off (drop alone),,,,,,221485,"0.75% VDD, 0.80% VSS; 49 min"
route-slice-13 with the new grid of the power grid script,0fe2314,hbp_slice,sign-off (drop alone),,,,,,221485,"0.70% VDD, 0.75% VSS at lane 3's terminal, the drop passes; grid built on the routed placement, signal wires not moved; 43 min"
route-lane-6,f4ba72e,hbp_lane,sign-off (whole with --record),0,0,9.0,657,0,34370,"SIGNOFF PASS, 28 checks; setup +82.3 ps at SS, hold +9.0 ps at FF, drop 0.94% VDD and 0.89% VSS, 55.3 mW, mutants 29/30 (control 18/20, survivors 2, 101, 105), coverage 97.5/95.8%; bench without the read wait check"
route-sched-6,01b008d,hbp_sched,sign-off (mutants alone),,,,,,5363,"PASS: 26 of 30 mutants over all modules (86.7%) with the cache bound case and the read wait check, control 18 of 20 (90%, 3 others proved equivalent); survivors 11, 17, 20, 26, control 93 and 98; 6 min at 12 jobs"
make-signoff-lane,dc84b58,hbp_lane,sign-off (whole with --record) in make signoff,0,0,9.0,,0,34370,"hbp_lane-run10: SIGNOFF PASS, 28 checks, 38 min at 7 jobs; setup +82.3 ps at SS, hold +9.0 ps at FF, drop 0.94% VDD and 0.89% VSS, 55.3 mW, mutants 29/30 (control 18/20, survivors 2, 101, 105), coverage 97.5/95.8%"
make-signoff-sched,dc84b58,hbp_sched,sign-off (whole with --record) in make signoff,0,0,18.3,,0,5363,"hbp_sched-run6: SIGNOFF PASS, 28 checks, 32 min at 4 jobs; setup +115.4 ps at SS, hold +18.3 ps at FF, drop 0.22% VDD and 0.34% VSS, 9.85 mW, mutants 26/30 (control 18/20; survivors 11, 17, 20, 26, 93, 98), coverage 100/100%"
make-signoff-sched-a1,dc84b58,hbp_sched,A1 sign-off (whole) in make signoff,0,0,17.8,,0,5363,"hbp_sched_a1-run1: SIGNOFF FAIL, 28 checks pass; mutants 20/30 (66.7%) with four bench runs, control 17/20; record: no row for hbp_sched_a1; setup +115.4 ps, hold +17.8 ps, 9.67 mW, frozen 10 of 10"
sched-a1-run2,beccdac,hbp_sched,A1 sign-off (whole with --record),0,0,17.8,,0,5363,"hbp_sched_a1-run2 on the layout of make signoff (the same DEF), with eleven of A0's bench runs: SIGNOFF PASS, 29 checks, 29 min at 3 jobs; mutants 26/30 (survivors 9, 11, 20, 26), control 18/20 (93, 98); setup +115.4 ps at SS, hold +17.8 ps at FF, 9.85 mW, drop 0.22% VDD and 0.34% VSS, frozen 10 of 10"
route-lane-6,e5bdefe,hbp_lane,sign-off (mutants alone),,,,,,34370,"PASS: 29 of 30 mutants over all modules (96.7%) and 19 of 20 control (95%) with the idle bounds' second pass; control mutant 101 caught by test=registers; survivors 2 and 105; 16 min at 1 job"
route-sched-6,e5bdefe,hbp_sched,sign-off (mutants alone),,,,,,5363,"PASS: 27 of 30 mutants over all modules (90%) with case P10, control 18 of 20 (90%, 3 others proved equivalent); mutant 20 caught by test=pick; survivors 11, 17, 26, control 93 and 98; 18 min at 1 job"
make-signoff-slice,dc84b58,hbp_slice,GDS in make signoff,0,0,17.2,,0,224856,"flow's figures: setup +13.9 ps at SS, hold +51.4 ps at SS and +17.2 ps at FF, 725 pins at or over their limits after routing, 0 router violations; laid out twice in the run (the second with the partitions' views), identical to the main build's"
make-signoff-slice,dc84b58,hbp_slice,sign-off (whole with --record) in make signoff,0,0,17.2,,,224856,"hbp_slice-run7, stopped at 15:40 after 24 checks, before routing, DRC and LVS: FAIL gatesim (synthesized netlist, protocol case C5, a race of the bench's random draws) and electrical (246 pins over 320 ps at SS, the lanes' out pins, 474 ps at u_lane2/out_data[9]); setup +30.0 ps at SS, hold +17.2 ps at FF, drop 0.69% VDD and 0.75% VSS, mutants 29/30 and 17/20, bench 16/16"
make-signoff-slice-a1,dc84b58,hbp_slice,A1 sign-off (whole) in make signoff,0,0,17.3,,,224856,"hbp_slice_a1-run1, killed by the kernel's out-of-memory handler at 15:02 after 19 checks: FAIL gatesim and electrical as in A0; setup +30.1 ps at SS, hold +17.3 ps at FF, frozen 10 of 10, bench 16/16, mutants pass"
route-lane-7,2f4005d,hbp_lane,GDS,0,0,7.3,,0,34370,"output port buffers beside their pins: flow's figures setup +106.4 ps at SS, hold +7.3 ps at FF, 0 router violations; worst output transition at no load in the lane's timing view 18 ps (392.7 ps before)"
route-sched-7,2f4005d,hbp_sched,GDS,0,0,17.5,,0,5363,"output port buffers beside their pins: setup +87.0 ps at SS, hold +17.5 ps at FF, 0 router violations; A1 ECO: AO22s within 2 um of the preference flops, 0 wiring faults"
route-slice-16,2f4005d,hbp_slice,GDS,0,0,14.9,99,0,224856,"on the views of route-lane-7 and route-sched-7: setup +8.9 ps at SS (an AXI4-Lite path into free_empty through hold buffers), hold +14.9 ps at FF, 0 pins at or over their limits after routing (725 before), 99 gcell edges over their adjusted capacity with free tracks, 0 router violations"
route-lane-7,c4460d3,hbp_lane,sign-off (whole with --record),0,0,4.7,,0,34370,"hbp_lane-run11 on the layout with port buffers beside their pins and the bench with its own random streams: SIGNOFF PASS, 28 checks, 68 min at 3 jobs; setup +107.9 ps at SS, hold +4.7 ps at FF, drop 0.94% VDD and 0.89% VSS, 55.4 mW, coverage 97.5/95.8%, mutants 29/30 (survivor 2), control 19/20 (survivor 105), ingress 994 and egress 1,000 segments per 1,000 cycles"
route-sched-7,c4460d3,hbp_sched,sign-off (whole with --record),0,0,17.7,,0,5363,"hbp_sched-run7: SIGNOFF PASS, 28 checks, 44 min at 2 jobs; setup +101.1 ps at SS, hold +17.7 ps at FF, drop 0.22% VDD and 0.34% VSS, 9.84 mW, coverage 100/100%, mutants 26/30 (survivors 5, 11, 17, 26; 5 was caught by the cache bound case before the bench's own random streams), control 18/20 (93, 98)"
ci-a3f739a,a3f739a,all,CI,,,,,,,"make ci in a clean clone with an empty HOME, held to 8 of 15 cores (two groups side by side) beside two whole slice runs: 21 of 21 steps pass in 1,350 s"
route-sched-7,c4460d3,hbp_sched,A1 sign-off (whole with --record),0,0,17.3,,0,5363,"hbp_sched_a1-run3 on the ECO of route-sched-7 with the bench's own random streams: SIGNOFF FAIL on mutants alone, 25 of 30 (83.3%, at least 85%; survivors 5, 9, 11, 17, 26), control 18 of 20; 28 checks pass, setup +98.8 ps at SS, hold +17.3 ps at FF, 9.84 mW; 43 min at 2 jobs"
mutants-sched-5,2bcf155,hbp_sched,sign-off (mutants alone),,,,,,,"PASS: 27 of 30 mutants over all modules (90%) with the paused fills of the cache bound case, control 18 of 20 (90%, 3 others proved equivalent); mutant 5 caught by test=status_clear; survivors 11, 17, 26, control 93 and 98; 11 min at 2 jobs"
route-sched-7,9447ffc,hbp_sched,A1 sign-off (whole with --record),0,0,17.3,,0,5363,"hbp_sched_a1-run4 with the paused fills of the cache bound case: SIGNOFF PASS, 29 checks, 33 min at 3 jobs; mutants 26/30 (survivors 9, 11, 17, 26), control 18/20 (93, 98); setup +98.8 ps at SS, hold +17.3 ps at FF, 9.84 mW, drop 0.22% VDD and 0.34% VSS, frozen 10 of 10"
ci-cd2d023,cd2d023,all,CI,,,,,,,"make ci in a clean clone with an empty HOME, held to 8 of 15 cores beside the slice's remaining sign-off checks and the A1 scheduler's whole run: 21 of 21 steps pass in 1,340 s"
route-slice-16,c4460d3,hbp_slice,sign-off (whole with --record),0,0,11.0,,,224856,"hbp_slice-run8, stopped in its DRC deck after 23 checks were judged, all passing: gatesim 24 of 24, electrical 13 of 13, slack 36 of 36 (setup +25.3 ps at SS, hold +11.0 ps at FF), mutants 29/30 and control 16/20 (survivors 12, 99, 102, 103, 106), bench 16/16; DRC at 4 jobs ran 1.6 of 460 windows a minute"
route-slice-16,9447ffc,hbp_slice,"sign-off (ir, routing, drc, lvs, levels, goals)",,,,,0,224856,"hbp_slice-rest1 at 10 jobs, 2 h 0 min: drop 0.69% VDD and 0.75% VSS, routing, DRC (460 of 2,296 windows) and LVS pass, levels pass; goals error, since this run measured none of the bench and outline figures that they read"
ci-11e709f,11e709f,all,CI,,,,,,,"make ci in a clean clone with an empty HOME on 12 of 15 cores (three groups side by side), machine otherwise idle: 21 of 21 steps pass in 993 s; the slice's mutants 29/30 and control 17/20 (survivors 12, 99, 102, 103), control mutant 106 caught by the idle scan sweep"
floorplan-lane-1,7a06586,hbp_lane,floorplan,,,,,,34822,"two-entry holding buffer in the return buffer and a three-beat window (review item V5): 38,159 cells (16,365 registers), cell area 16,237.2 um2 at synthesis, unpacker +11.8 ps at ideal clocks; die 314.12 x 112.32 um (35,282 um2) against the locked 34,850"
route-lane-8,706ff5f,hbp_lane,GDS,0,0,-0.2,960,0,34022,"holding buffer, close above 224 bytes and slot steering, at 54% utilization (the locked 52% gave 35,282 um2 against 34,850), port nets renamed where a buffered output kept its name: 39,357 cells at synthesis, die 312.98 x 110.16 um; flow's figures setup +76.4 ps at SS, hold -0.2 ps at FF on one scan path (u_table.g_queue[38].length[7] QN to g_queue[33].length[5] SI), 960 gcell edges over their adjusted capacity at global route, 0 router violations"
route-sched-8,706ff5f,hbp_sched,GDS,0,0,17.5,0,0,5363,"scheduler RTL and layout scripts as in route-sched-7; the DEF is unchanged by the port-net renaming, byte for byte; setup +87.0 ps at SS, hold +17.5 ps at FF"
route-slice-17,706ff5f,hbp_slice,GDS,0,0,19.1,57,0,224245,"on the views of route-lane-8 and route-sched-8: die 402.62 x 559.44 um (225,244 um2), setup +9.2 ps at SS, hold +19.1 ps at FF, 57 gcell edges over their adjusted capacity, 0 router violations"
route-lane-8,0cfce71,hbp_lane,sign-off (whole with --record),,,,,,34022,"hbp_lane-run12 on route-lane-8 before the port-net renaming: structure, equiv and rtl failed on four loops through port_buffer_0 to 3 (out_data[115], out_eop, out_queue[2], out_queue[5] joined to their inside nets in the netlist written from the DEF); stopped after 6 minutes"
route-lane-8,706ff5f,hbp_lane,sign-off (whole with --record),0,0,0.7,,0,34022,"hbp_lane-run13: SIGNOFF FAIL on ir alone, 27 checks pass, 50 min at 6 jobs: drop 1.32% VDD and 1.29% VSS (at most 1.0%) at the two residue register files, which one VDD strap on M5 crosses each in this outline; setup +68.6 ps at SS, hold +0.7 ps at FF, 56.3 mW, coverage 97.6/95.9%, mutants 29/30 (survivor 2), control 17/20 (survivors 99, 104, 109), ingress 1,000, egress 1,000"
route-sched-8,706ff5f,hbp_sched,sign-off (whole with --record),0,0,17.7,,0,5363,"hbp_sched-run8: SIGNOFF PASS, 28 checks, 33 min at 3 jobs; setup +101.1 ps at SS, hold +17.7 ps at FF, 9.83 mW, coverage 100/100%, mutants 27/30 (survivors 11, 17, 26), control 18/20 (93, 98), ingress 1,000"
route-sched-8,706ff5f,hbp_sched,A1 sign-off (whole with --record),0,0,17.3,,0,5363,"hbp_sched_a1-run5 on the ECO of route-sched-8: SIGNOFF PASS, 29 checks, 32 min at 3 jobs; setup +98.8 ps at SS, hold +17.3 ps at FF, mutants 27/30, control 18/20, frozen 10 of 10"
route-slice-17,706ff5f,hbp_slice,A1 sign-off (whole with --record),,,,,,224245,"hbp_slice_a1-run3 on the ECO of route-slice-17 (XOR through M1 passes): frozen failed, 9 of 10, since the ECO's detailed route put a new V1 via on port_buffer_46_input (s_axi_rdata[2]'s port buffer), a net that the ECO does not change; bench 16/16, gatesim 24/24, coverage, equiv, rtl, structure and grid passed; stopped after 22 minutes to keep memory for the A0 slice's run (swap in use)"
ci-8160f97,8160f97,all,CI,,,,,,,"make ci in a clean clone with an empty HOME, held to 8 of 15 cores beside three whole sign-off runs: 21 of 21 steps pass in 1,676 s; the slice's mutants 28/30 (survivors 4, 13) and control 15/20 (survivors 91, 96, 98, 103, 104)"
route-lane-9,6a51918,hbp_lane,GDS,0,0,16.5,1278,0,34022,"M5 straps at 2.7 um over the residue register files and the routed hold repair to 12 ps at FF (275 hold buffers): die 312.98 x 110.16 um; flow's figures setup +71.6 ps at SS, hold +16.5 ps at FF, 1,278 gcell edges over their adjusted capacity at global route, 0 router violations"
route-sched-9,6a51918,hbp_sched,GDS,0,0,17.5,0,0,5363,"scheduler RTL and layout scripts as in route-sched-8; setup +87.0 ps at SS, hold +17.5 ps at FF, 0 router violations"
route-slice-18,6a51918,hbp_slice,GDS,0,0,18.4,146,0,224245,"on the views of route-lane-9 and route-sched-9, from the slice's second synthesis in make signoff (21,020 cells, 6,017 registers): setup +6.1 ps at SS, hold +18.4 ps at FF, 146 gcell edges over their adjusted capacity, 0 router violations"
route-lane-9,6a51918,hbp_lane,sign-off (whole with --record),0,0,15.9,,0,34022,"hbp_lane-run14: SIGNOFF PASS, 28 checks, 61 min at 7 jobs; setup +77.9 ps at SS, hold +15.9 ps at FF, drop 0.60%, 55.9 mW, coverage 97.6/95.9%, mutants 29/30 (survivor 2), control 17/20 (survivors 99, 104, 109), ingress 1,000, egress 1,000"
route-sched-9,6a51918,hbp_sched,sign-off (whole with --record),0,0,17.7,,0,5363,"hbp_sched-run9: SIGNOFF PASS, 28 checks, 47 min at 4 jobs; setup +101.1 ps at SS, hold +17.7 ps at FF, drop 0.34%, 9.83 mW, coverage 100/100%, mutants 27/30 (survivors 11, 17, 26), control 18/20 (93, 98)"
route-sched-9,6a51918,hbp_sched,A1 sign-off (whole with --record),0,0,17.3,,0,5363,"hbp_sched_a1-run6 on the ECO of route-sched-9 (XOR through M1 passes): SIGNOFF PASS, 29 checks, 46 min at 4 jobs; setup +98.8 ps at SS, hold +17.3 ps at FF, frozen 10 of 10, mutants 27/30, control 18/20"
route-slice-18,6a51918,hbp_slice,sign-off (whole with --record),-0.8,-1.3,18.4,,0,223170,"hbp_slice-run11: SIGNOFF FAIL on slack and ir, 27 checks pass (DRC 0, LVS, routing, power 252.2 mW, electrical, coverage 98.8/97.7%, mutants 28/30 and control 15/20), 4 h 1 min at 7 jobs: setup -0.8 ps at SS on w_wdone_ready into the scheduler and -0.5 ps on scan_in[13] into lane 3, hold +18.4 ps at FF; the drop check's feed points lay on no M9 strap, being those of the wider lane outline"
route-slice-18,6a51918,hbp_slice,A1 sign-off (whole with --record),-1.4,-2.4,,,,223170,"hbp_slice_a1-run4 on the ECO of route-slice-18: frozen 10 of 10 and gatesim 24/24 passed; slack failed as in A0 (-1.4 ps at SS on w_wdone_ready) and electrical on 12 ECO pins with 330 to 364 ps of slew at SS (at most 320); stopped in its DRC deck after 2 h 30 min, since the A1 layout was to change"
route-slice-19,19a33bd,hbp_slice,GDS,0,0,18.4,146,0,223170,"466 input buffers into partition pins moved to BUFx4f_ASAP7_75t_SL and routed repair to 15 ps of setup: flow's setup +16.8 ps at SS (from +6.1), hold +18.4 ps at FF, 0 router violations; A1 ECO with each long A1 net repeated halfway through a spare inverter and NAND2, 0 wiring faults, XOR through M1 passes"
route-slice-19,19a33bd,hbp_slice,sign-off (slack and electrical alone),3.9,0,18.4,,,223170,"hbp_slice-timing1: slack 36/36 and electrical 13/13 pass, setup +3.9 ps at SS, hold +18.4 ps at FF, 37 min at 4 jobs"
route-slice-19,19a33bd,hbp_slice,sign-off (power and drop alone),,,,,,223170,"hbp_slice-ir1: power and ir pass, drop 0.53% VDD and 0.52% VSS at the top's clock buffers, an estimate, since a run of these checks alone counts the partitions only by their Liberty power"
route-slice-19,19a33bd,hbp_slice,A1 sign-off (frozen, slack and electrical alone),3.9,0,18.4,,,223170,"hbp_slice_a1-timing1 on the A1 ECO of route-slice-19: frozen 10/10 with 81 listed changes, slack 36/36 (setup +3.9 ps at SS, hold +18.4 ps at FF) and electrical 13/13 pass"
route-lane-9,6a51918,hbp_lane,sign-off (whole with --record),0,0,15.9,,0,34022,"hbp_lane-run15 in make signoff from an empty build folder, on a rebuilt layout whose wire length, cell area and slack match route-lane-9: SIGNOFF PASS, 28 checks, 27 min at 7 jobs; setup +77.9 ps at SS, hold +15.9 ps at FF, drop 0.60%, 55.9 mW, coverage 97.6/95.9%, mutants 29/30 (survivor 2), control 17/20 (99, 104, 109); figures in runs/signoff.csv unchanged"
route-sched-9,6a51918,hbp_sched,sign-off (whole with --record),0,0,17.7,,0,5363,"hbp_sched-run10 in make signoff from an empty build folder: SIGNOFF PASS, 28 checks, 20 min at 4 jobs; setup +101.1 ps at SS, hold +17.7 ps at FF, drop 0.34%, 9.83 mW, coverage 100/100%, mutants 27/30 (11, 17, 26), control 18/20 (93, 98)"
route-sched-9,6a51918,hbp_sched,A1 sign-off (whole with --record),0,0,17.3,,0,5363,"hbp_sched_a1-run7 on the ECO of route-sched-9 (XOR through M1 passes): SIGNOFF PASS, 29 checks, 19 min at 4 jobs; setup +98.8 ps at SS, hold +17.3 ps at FF, frozen 10/10, mutants 27/30, control 18/20"
route-slice-19,19a33bd,hbp_slice,sign-off (whole with --record),3.9,0,18.4,,0,223171,"hbp_slice-run12 in make signoff from an empty build folder at 035db5a (sign-off inputs unchanged since): SIGNOFF PASS, 29 checks, 2 h 14 min at 7 jobs beside the A1 run; setup +3.9 ps at SS, hold +18.4 ps at FF, DRC 0 on 460 windows, LVS, routing 0 violations, drop 0.76% (5.3 mV) at the 528 and 264 bump points, 252.2 mW, coverage 98.8/97.7%, mutants 28/30 (survivors 4, 13), control 15/20 (91, 96, 98, 103, 104), levels pass"
route-slice-19,19a33bd,hbp_slice,A1 sign-off (whole with --record),3.9,0,18.4,,0,223171,"hbp_slice_a1-run5 on the A1 ECO of route-slice-19 (XOR through M1 passes): SIGNOFF PASS, 30 checks, 1 h 57 min at 7 jobs; frozen 10/10 with 81 listed changes, setup +3.9 ps at SS, hold +18.4 ps at FF, DRC 0, LVS, drop 0.76%, 252.2 mW, coverage 98.8/97.4%, mutants 27/30 (4, 10, 13), control 15/20 (91, 96, 98, 103, 104)"
route-lane-10,2b5b9ac,hbp_lane,GDS,0,0,18.8,732,0,34211,"layout scripts of route-lane-9 on the RTL with the count of near-full bundles and the arrival marks (40,012 cells, 17,030 registers at synthesis): die 314.71 x 110.16 um; flow's figures setup +66.3 ps at SS, hold +18.8 ps at FF, 732 gcell edges over their adjusted capacity at global route, 0 router violations"
route-slice-20,2b5b9ac,hbp_slice,GDS,0,0,16.2,36,0,224134,"layout scripts of route-slice-19 on the views of route-lane-10 and route-sched-9: die 404.35 x 559.44 um (aspect 1.384), feed points moved with the wider lane; flow's figures setup +31.3 ps at SS, hold +16.2 ps at FF, 36 gcell edges over their adjusted capacity, 0 router violations; A1 ECO of route-slice-19's scripts, XOR through M1 passes"
route-lane-10,2b5b9ac,hbp_lane,sign-off (whole with --record),0,0,17.5,,0,34211,"hbp_lane-run16 in make signoff of 2bf4b68 from an empty build folder, in a clean clone without the locked limits beside it (lock not applicable; --only lock passes in the main checkout): SIGNOFF PASS, 27 checks, 34 min at 7 jobs; setup +73.2 ps at SS, hold +17.5 ps at FF, drop 0.60%, 56.1 mW, coverage 97.7/96.0%, mutants 28/30 (survivors 2, 17), control 17/20 (99, 104, 109), ingress 1,000, egress 1,000"
route-sched-9,6a51918,hbp_sched,sign-off (whole with --record),0,0,17.7,,0,5363,"hbp_sched-run11 in the same make signoff: SIGNOFF PASS, 27 checks, 28 min at 4 jobs; setup +101.1 ps at SS, hold +17.7 ps at FF, drop 0.34%, 9.83 mW, coverage 100/100%, mutants 27/30 (11, 17, 26), control 18/20 (93, 98)"
route-sched-9,6a51918,hbp_sched,A1 sign-off (whole with --record),0,0,17.3,,0,5363,"hbp_sched_a1-run8 in the same make signoff: SIGNOFF PASS, 28 checks, 27 min at 4 jobs; setup +98.8 ps at SS, hold +17.3 ps at FF, frozen 10/10, mutants 26/30 (11, 17, 25, 26; 25 was caught by +test=protocol before the lane's close rule changed its traffic), control 18/20"
route-sched-9,6a51918,hbp_sched,A1 sign-off (whole with --record),0,0,17.3,,0,5363,"hbp_sched_a1-run9 at b13f0d0, whose A1 bench runs the slot reuse case after the priority case, in a clean clone with the locked limits beside it: SIGNOFF PASS, 29 checks (lock included), 20 min at 4 jobs; setup +98.8 ps at SS, hold +17.3 ps at FF, frozen 10/10, mutants 27/30 (11, 17, 26), control 18/20 (93, 98)"
route-slice-20,2b5b9ac,hbp_slice,sign-off (whole with --record),22.7,0,14.9,,0,224134,"hbp_slice-run13, the tops restarted after a disk-full stop in the make signoff of 2bf4b68, with the locked limits beside the clone: SIGNOFF PASS, 29 checks, 1 h 50 min at 7 jobs beside the A1 run; setup +22.7 ps at SS, hold +14.9 ps at FF, DRC 0 on 460 windows, LVS, drop 0.83% at the 528 and 264 bump points, 252.9 mW, coverage 98.9/97.8%, mutants 28/30 (4, 13), control 15/20 (91, 96, 98, 103, 104), levels pass"
route-slice-20,2b5b9ac,hbp_slice,A1 sign-off (whole with --record),22.6,0,14.9,,0,224134,"hbp_slice_a1-run6 on the A1 ECO of route-slice-20 (XOR through M1 passes): SIGNOFF PASS, 30 checks, 1 h 49 min at 7 jobs; frozen 10/10 with 81 listed changes, setup +22.6 ps at SS, hold +14.9 ps at FF, DRC 0, LVS, drop 0.83%, coverage 98.9/97.5%, mutants 27/30 (4, 10, 13), control 15/20"
route-slice-20,2b5b9ac,hbp_slice,flat timing A0 and A1,16.6,0,3.9,,,224134,"make flat-timing passes: +16.6 ps setup at SS, +3.9 ps hold at FF; make flat-timing-a1 fails: +16.1 ps setup at SS, hold -1.6 ps at FF (TNS -5.2 ps) on u_xbar.port_wdata[351] to e_pc1_wdata[95]"
route-lane-10,4ebbf95,hbp_lane,sign-off (mutants alone),,,,,,34211,"hbp_lane-mutants1: signoff run --only mutants on the bench of 4ebbf95 with its third round-robin phase, in a clean clone: mutants 29/30 (survivor 2), control 17/20 (99, 104, 109); mutant 17 caught by +test=registers +then=ingress_round_robin, 7 min at 6 jobs"
synthesis-lane-11,5ac93fc,hbp_lane,synthesis,0,0,,,,,"short returned bundles in both macros, three holding entries: 41,030 cells (17,301 registers), cell area of the layout estimate 16,690.9 um2; SLVT 1.4%"
route-lane-11,eea83f3,hbp_lane,GDS,0,0,13.7,1117,0,,"layout scripts unchanged on the RTL of 5ac93fc: at 54% the floorplan chose a die of 311.364 x 112.320 um (34,972 um2, over the locked 34,850) and moved the slice's feed points; flow's figures setup +60.6 ps at SS, hold +13.7 ps at FF, 1,117 tracks on 1,080 edges over their adjusted capacity at global route, 0 router violations; its sign-off failed goals and was stopped"
route-slice-21,eea83f3,hbp_slice,GDS,0,0,18.0,44,0,,"views of route-lane-11 and route-sched-9 (rebuilt from the tree on); 15 ps more hold asked of the e_ and w_ outputs from the tree on: flow's figures setup +20.5 ps at SS, hold +18.0 ps at FF, 9,144 hold buffers at global route, 44 tracks over, 0 router violations; outline and feed points moved with the lane, not signed off"
route-slice-21,eea83f3,hbp_slice,flat timing A0 and A1,26.9,0,3.5,,,,"make flat-timing and make flat-timing-a1 pass: A0 +26.9 ps setup at SS, +3.5 ps hold at FF; A1 +26.9 ps and +3.5 ps; worst hold on w_in0_queue[2] into lane 0 in both"
route-lane-12,9c4981f,hbp_lane,GDS,0,0,14.3,750,0,34211,"core held at the slice plan's 313.63 x 109.08 um (54.5% utilization), die 314.712 x 110.160 um; flow's figures setup +76.1 ps at SS, hold +14.3 ps at FF, 750 tracks on 720 edges over, 0 router violations, 59% in the flow's report"
route-slice-22,9c4981f,hbp_slice,GDS,0,0,15.5,10,0,224134,"views of route-lane-12 and route-sched-9, outputs with 15 ps more hold: die 404.352 x 559.440 um as before, feed points match; flow's figures setup +31.7 ps at SS, hold +15.5 ps at FF, 4,668 hold buffers at global route, 10 tracks over, 0 router violations"
route-lane-12,9c4981f,hbp_lane,sign-off (whole with --record),0,0,14.0,,0,34211,"hbp_lane-run17 in the fourth make signoff, in the main build with the locked limits beside it: SIGNOFF PASS, 28 checks, 35 min at 7 jobs; setup +75.9 ps at SS, hold +14.0 ps at FF, drop 0.60%, 56.1 mW, coverage 97.8/96.1%, mutants 28/30 (survivors 1, 3), control 18/20 (99, 105), ingress 1,000, egress 1,000"
route-sched-9,9c4981f,hbp_sched,sign-off (whole with --record),0,0,17.7,,0,5363,"hbp_sched-run12 (layout rebuilt from the tree on after a shared hook changed): SIGNOFF PASS, 28 checks, 29 min at 4 jobs; setup +101.1 ps at SS, hold +17.7 ps at FF, drop 0.34%, 9.83 mW, coverage 100%, mutants 27/30 (11, 17, 26), control 18/20 (93, 98)"
route-sched-9,9c4981f,hbp_sched,A1 sign-off (whole with --record),0,0,17.3,,0,5363,"hbp_sched_a1-run10: SIGNOFF PASS, 29 checks, 28 min at 4 jobs; setup +98.8 ps at SS, hold +17.3 ps at FF, frozen 10/10, mutants 27/30 (11, 17, 26), control 18/20"
route-slice-22,9c4981f,hbp_slice,sign-off (whole with --record),42.5,0,15.0,,0,224134,"hbp_slice-run14 in the fourth make signoff: SIGNOFF PASS, 29 checks, 1 h 48 min at 7 jobs beside the A1 run; setup +42.5 ps at SS, hold +15.0 ps at FF, DRC 0 on 460 windows, LVS, drop 0.70/0.78% at the bump points, 252.7 mW, coverage 98.9/97.8%, mutants 28/30 (10, 13), control 16/20 (95, 97, 101, 102), levels pass"
route-slice-22,9c4981f,hbp_slice,A1 sign-off (whole with --record),42.5,0,15.0,,0,224134,"hbp_slice_a1-run7 on the A1 ECO of route-slice-22 (XOR through M1 passes): SIGNOFF PASS, 30 checks, 1 h 47 min at 7 jobs; frozen 10/10 with 81 listed changes, setup +42.5 ps at SS, hold +15.0 ps at FF, DRC 0, LVS, drop 0.78%, coverage 98.9/97.5%, mutants 27/30 (9, 10, 13), control 16/20"
route-slice-22,9c4981f,hbp_slice,flat timing A0 and A1,39.9,0,14.3,,,224134,"make flat-timing and make flat-timing-a1 pass: A0 +39.9 ps setup at SS, +14.3 ps hold at FF (inside lane 0, as alone); A1 +36.0 ps and +14.3 ps; worst crossing hold at FF +22.3 / +20.2 ps on w_in2_data into lane 2"
route-lane-12,25871cf,hbp_lane,sign-off (mutants alone),,,,,,34211,"hbp_lane-mutants2: signoff run --only mutants on the bench of 25871cf with case C6 of +test=returns: mutants 29/30 (survivor 3), control 18/20 (99, 105); mutant 1 caught by C6, 6 min at 6 jobs"
route-slice-22,25871cf,hbp_slice,sign-off (mutants alone),,,,,,224134,"hbp_slice-mutants1: signoff run --only mutants on the bench of 25871cf with case C6: mutants 28/30 (10, 13), control 16/20 (95, 97, 101, 102), as in hbp_slice-run14; C6 runs in lane 1 and mutant 10 sits in lane 2; 17 min at 6 jobs"
route-slice-22,5502181,hbp_slice,sign-off (mutants alone),,,,,,224134,"hbp_slice-mutants3: signoff run --only mutants on the bench of 5502181 with the late-credit step of +test=reset_clk: mutants 29/30 (survivor 13), control 16/20 (95, 97, 101, 102), as hbp_slice-mutants2; 16 min at 6 jobs beside two bench runs; excerpt hbp_slice-mutants-3.txt"
