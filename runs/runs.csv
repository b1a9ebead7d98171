run,design,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,placed_area_um2,synth_cells,note
S1,uci_slice,-,place,55.4,0.0,30.0,-,-,11958,34962,M5 straps at 2.88 um leave an IR drop of 0.78% on VDD
S2,uci_slice,-,place,63.9,0.0,35.5,-,-,11967,35146,M5 straps at 0.96 um bring the IR drop to 0.35%
S3,uci_slice,-,place,57.8,0.0,-,0,-,11939,35038,synthesis aims at 85% of the period
S4,uci_slice,-,place,71.0,0.0,31.2,0,-,11945,35094,band fences through global placement crowd the middle
S5,uci_slice,98b702d929ea,place,68.6,0.0,33.5,0,-,11960,35094,bands fence the first placement pass and guide the second
T1,uci_top,72c834c6ea7a,floorplan,-,-,-,-,-,-,30991,grid and IR on the estimated slice outline with 0.474% on VDD and 0.263% on VSS at 408 mW
T2,uci_top,-,place,-200.7,-9120.1,3.6,925,-,5165,30577,no setup repair with llr pins stream by stream and units spread over both bands
T3,uci_top,-,place,89.5,0.0,3.6,925,-,-,30615,setup repair after legalization while the north band still overflows at the crossbar
T4,uci_top,-,place,122.8,0.0,7.8,476,-,-,30615,llr pins interleaved bit by bit
T5,uci_top,-,place,-290.0,-108068.9,0.7,-,-,-,30615,band fences missed the data-port stages whose names carry escapes
T6,uci_top,-,place,88.1,0.0,1.8,23,-,-,30615,band fences through global placement
T7,uci_top,72c834c6ea7a,place,135.4,0.0,5.1,18,-,5181,30991,band fences and interleaved llr pins on the current RTL
S6,uci_slice,e650661e17cf,place,68.7,0.0,31.2,0,-,11277,31260,flow of S5 on newer RTL with a core of 147.80 x 134.46 um
S7,uci_slice,e650661e17cf,place,86.0,0.0,35.8,0,-,11250,31260,read selection left out of the south band guide
S8,uci_slice,e650661e17cf,route,80.0,0.0,-25.5,0,4,-,31260,first routed slice with scan_in hold missed in shift mode and four M4 markers at the abutting bank rows
S9,uci_slice,e650661e17cf,route,58.6,0.0,2.6,0,0,-,31260,bank rows one cell row apart and the scan port cuts taken back in the flow
S10,uci_slice,42a8bcbf6620,signoff,59.5,0.0,6.0,0,197,11764,31626,first whole sign-off run that met timing and routing and missed V1.S.3 and gate simulation among five checks
S11,uci_slice,746f4e204707,route,211.0,0.0,6.7,0,0,11593,30356,flow of S10 on the RTL timing fixes with flow figures only and no sign-off run
T8,uci_top,-,place,-282.1,-899.6,-0.6,5989,-,-,29289,real slice outline with scan stitched after placement and the reset chains held to the west column
T9,uci_top,-,place,60.4,0.0,-0.3,12,-,-,29289,north band of 90 rows and reset chains in the north band; IR 0.210% on VDD and 0.317% on VSS at 408 mW
T10,uci_top,-,cts,-147.6,-939.7,-26.2,305,-,-,29284,routed slice views; hold repair after the tree with a 10 ps margin took 8560 buffers and the first route overflowed
T11,uci_top,-,place,-242.5,-1126.0,-136.4,-,-,-,29284,reset chains spread after global placement left their inverters at the west edge
T12,uci_top,-,place,39.8,0.0,-135.9,-,-,-,29284,reset chains held in place during global placement
T13,uci_top,-,grt,-163.8,-34698.7,-29.6,0,-,-,29284,north band of 110 rows and south band of 40 with delay cells freed for hold repair; port hold against port setup
T14,uci_top,-,grt,-1720.7,-405369.6,-133.2,1,-,-,29491,new RTL with the event counter of the core registers split between the bands
T15,uci_top,746f4e204707,route,-634.0,-209981.5,-132.2,1,349,-,29746,routed past the gate; 300 router violations between the edge pins and the edge rails' via stacks
T16,uci_top,746f4e204707,route,-759.0,-197153.9,-103.9,0,0,-,29746,edge margins and stage anchors; routed clean; the repair round left 612 violations
S12,uci_slice,746f4e204707,signoff,222.1,0.0,6.2,0,239,-,30348,whole sign-off with mutants and gate simulation passing; V1.S.3 left open
S13,uci_slice,61d87be,signoff,222.1,0.0,6.2,0,239,-,30348,whole sign-off on a clean rebuild; pending list confirmed, record renewed for the part-2 latency of 14
T19,uci_top,-,grt,-408.4,-146367.4,-93.5,2,-,-,30473,reset regions for the slices' stages and middle bus stages; ack_near anchored beside the wrong pair and one central reset chain
T20,uci_top,61d87be,grt,-2.0,-2.0,-96.3,2,-,-,30473,reset chains for the central units and each register array anchored alone
T21,uci_top,61d87be,signoff,14.9,0.0,7.2,2,756,-,30465,routed past the two-cell gate with the repair round; whole sign-off failed on tie-net slews and on listings besides V1.S.3 and mutants
T22,uci_top,61d87be,route,5.5,0.0,0.1,1,0,-,30465,a tie cell beside each constant port's buffer; flow figures, router violations 0
S14,uci_slice,61d87be,signoff,222.1,0.0,6.2,0,239,-,30348,whole sign-off after the record was renewed; SIGNOFF OPEN on V1.S.3 alone
T22,uci_top,61d87be,signoff,-,-,-,1,-,-,30465,whole run on the rebuilt layout stopped after 3545 s for run T23; electrical failed on 12 constant-port outputs at up to 1.44 ns (their buffers sat up to 1.1 mm from the ports); slack 36/36 passed
S15,uci_slice,61d87be,drc,210.6,0.0,7.1,0,0,-,30348,V1 blocked beside the power stacks' cuts and 2703 stacks taken out; flow figures; the sign-off DRC alone found no V1.S.3 in its 42 windows but the grid check then failed on the removed stacks' fill patches
T23,uci_top,61d87be,route,-35.1,-786.6,-93.6,-,-,-,30465,M2 rails widened to 32 nm in the grid on slice S15; placement and global route changed and the 30 ps gate left the routed miss unrepaired
T24,uci_top,61d87be,route,15.7,0.0,6.7,2,-,-,30465,rails widened after global route instead; routed -41.1 ps on the data outputs; the repair round closed it once its gate was 45 ps
T25,uci_top,61d87be,route,14.1,0.0,6.7,2,-,-,30465,constant ports' buffers and tie cells moved beside their ports on the routed layout (moved at placement instead; global route then missed by 284 ps)
S16,uci_slice,61d87be,signoff,221.3,0.0,6.5,0,0,-,30348,fill patches of the removed stacks taken out; whole sign-off SIGNOFF PASS; VSS drop 0.455% of 0.5%
T26,uci_top,61d87be,signoff,-9.9,-176.6,9.0,1,0,-,30465,slice S16 and the T25 flow; whole sign-off FAIL on setup (-9.9 ps on 51 dat_ready endpoints) and on the stale V1.S.3 pending row; no judged DRC marker; electrical 13/13
T27,uci_top,4b29a80,route,-180.5,-12383.2,-24.5,2,-,-,-,two-entry port stage and a port reference weighted by the slices' registers; single bus stages spanned up to four slice pitches; routed past the gate
T28,uci_top,4b29a80,route,5.4,0.0,7.8,1,-,-,-,stage anchors at the middle and halfway out; sign-off slack alone +12.9 ps setup and +1.1 ps hold; routed past the gate
T29,uci_top,4b29a80,route,5.3,0.0,9.2,0,-,-,-,anchored flops spread at 2.16 um; global route -12.5 ps within the gate; sign-off slack alone +36.5 ps setup and +8.4 ps hold
S17,uci_slice,61d87be,signoff,219.4,0.0,6.0,0,0,-,30356,stacks beside cells' V1 keep their straps and move their V1 along the rail; VSS drop 0.455% to 0.167% (sign-off ir alone)
S18,uci_slice,4c328c9,route,113.8,0.0,8.4,0,-,-,31057,review rows DR-13 DR-17 DR-18 on the frozen outline; bank clock falls back to the earliest tap
S19,uci_slice,60363a8,route,161.2,0.0,9.0,0,-,-,31414,review row DR-15 (merged readout passes) as well; starting utilization 52.53% of the frozen core
T30,uci_top,60363a8,route,7.7,0.0,7.0,2,0,-,-,slice S19 and the refreshed port reference; two M5 edges over capacity on strap columns; routed past the gate
T31,uci_top,60363a8,route,24.1,0.0,3.5,0,0,-,-,two columns of cuts in the rail-to-M7 stacks; gate passes with its setup bound at 100 ps
S19,uci_slice,60363a8,signoff,181.2,0.0,9.0,0,0,20355,31406,whole sign-off SIGNOFF PASS at commit 4e4a703; IR 0.136% VDD 0.154% VSS; mutants 29/30 and 19/20
T31,uci_top,60363a8,signoff,28.9,0.0,3.4,0,0,227580,32307,whole sign-off SIGNOFF PASS at commit 4e4a703 on slice S19; IR 1.086% VDD 0.855% VSS; mutants 27/30 and 19/20
U8,uci_slice,6463cf7,signoff,24.5,0.0,9.1,0,0,20355,31227,revision B (urgent reads) by ECO on S19; 214 cells changed; whole sign-off SIGNOFF PASS
S20,uci_slice,60363a8,signoff,181.2,0.0,9.0,0,0,20355,31406,clean make signoff at c70739e; release run SIGNOFF PASS (28 checks); layout repeats S19
T32,uci_top,60363a8,signoff,28.9,0.0,3.4,0,0,227580,32307,clean make signoff at c70739e on S20; release run SIGNOFF PASS (29 checks); layout repeats T31
U9,uci_slice,6463cf7,signoff,24.5,0.0,9.1,0,0,20355,31227,clean make signoff at c70739e; revision B on S20; 214 cells changed; release run SIGNOFF PASS (30 checks)
V1,uci_top,6463cf7,signoff,28.9,0.0,3.4,0,0,227580,32307,clean make signoff at c70739e; revision A's top with U9's views; release run SIGNOFF PASS (30 checks)
S21,uci_slice,60363a8,final,169.8,0.0,7.9,0,-,20355,31406,trial of the spare stage with 294 spares (before the AND5 line); the flow's extracted figures
T33,uci_top,60363a8,final,18.5,0.0,8.8,0,-,227580,32307,trial top with spares on S21's views; global route -57.4 ps; the flow's extracted figures
U10,uci_slice,6463cf7,final,-44.6,-594.3,7.7,0,-,20355,31227,trial of revision B on S21; carries every spare; 226 cells changed; a new gate drawn to bank 0 by a wide base net
S22,uci_slice,60363a8,signoff,156.2,0.0,7.3,0,0,20355,31406,release 1.1 base with 296 spares; whole sign-off with --record SIGNOFF PASS (28 checks); no release bars
T34,uci_top,60363a8,final,7.3,0.0,1.0,0,-,227580,32307,top on S22; stopped at the 100 ps route gate (-105.4 ps); routed past it for the figures; gate then 110 ps and hold margin 5 ps
U11,uci_slice,6463cf7,final,-16.0,-228.1,7.4,0,-,20355,31227,revision B on S22; 222 cells changed; pin-weighted placement of new cells; see runs/urgent_read_eco.rst
U12,uci_slice,6463cf7,final,11.8,0.0,7.2,0,-,20355,31227,revision B on S22 with each net counted once in the new cells' placement; 214 cells changed
U17,uci_slice,6463cf7,final,26.5,0.0,7.4,0,-,20355,31227,U12 with timing-driven moves of the new cells after repair, base cells locked; 214 cells changed; U13 to U19 in runs/urgent_read_eco.rst
T35,uci_top,60363a8,signoff,53.2,0.0,8.4,0,0,227580,32307,top on S22 with 90 spares; whole sign-off with --record SIGNOFF PASS (29 checks); no release bars
U20,uci_slice,6463cf7,signoff,49.4,0.0,7.4,0,-,20355,31227,revision B on S22 with net-centre placement and timing-driven moves (repeats U17); 214 cells changed; figure checks only with --record
V2,uci_top,6463cf7,signoff,53.2,0.0,8.4,0,-,227580,32307,revision B's top on the release 1.1 base (S22 layout rebuilt at deca745, with U20's revised slice views); figure checks bench size placement slack exceptions constrained routing goals with --record; power keeps V1's figure
S23,uci_slice,60363a8,signoff,156.2,0.0,7.3,0,0,20355,31406,clean make signoff at f698ccc; release run SIGNOFF PASS (29 checks); layout repeats S22; mutants 30/30 and 20/20
T36,uci_top,60363a8,signoff,53.2,0.0,8.4,0,0,227580,32307,clean make signoff at f698ccc on S23; release run SIGNOFF PASS (30 checks); layout repeats T35; mutants 29/30 and 19/20
U21,uci_slice,6463cf7,signoff,49.4,0.0,7.4,0,0,20355,31227,clean make signoff at f698ccc; revision B on S23; 214 cells changed; release run SIGNOFF PASS (30 checks); layout repeats U20; mutants 30/30 and 20/20
V3,uci_top,6463cf7,signoff,53.2,0.0,8.4,0,0,227580,32307,clean make signoff at f698ccc; revision A top T36 with U21 views; release run SIGNOFF PASS (30 checks); mutants 29/30 and 19/20
S24,uci_slice,fcaf3bf,final,132.6,0.0,0.2,0,-,20355,33280,four port faults mended (tag restart; claimed regions kept with the previous configuration; held words below four FIFO entries; read data held through a core reset); flow figures only
T37,uci_top,fcaf3bf,grt,-50.4,-1378.1,-79.6,1,-,227580,-,top on S24; stopped at its global route gate: one routing cell over capacity beside slice 2's clock pin
S25,uci_slice,3845ba9,signoff-slack,184.0,0.0,4.7,0,-,20355,33092,clock pin centred with 0.6 um free; two slot starts in flight; FIFO open to held words while a write waits; flow +170.9/+18.8/+5.4; signoff --only slack electrical: slack passes; slew fails on load_slew1637/A (341.4 ps of 320)
T38,uci_top,3845ba9,grt,-717.6,-13053.9,-35.9,0,-,227580,-,top on S25; stopped at the route gate: claim middle stage far from halfway (reset from the slice's chain)
T39,uci_top,7b264b6,final,-196.1,-4220.9,-11.7,0,-,227580,32512,top on S25; routed 196.1 ps short (status return middle stage of slice 7 at x = 4.6 um); repair round left out
T40,uci_top,602c59a,final,3.0,0.0,7.7,0,-,227580,32512,top on S25; status return and read joins held halfway; flow figures after route repair
S26,uci_slice,8634454,signoff-slack,184.0,0.0,4.7,0,-,20355,33092,route stage repairs the scan_en tree with its case lifted; signoff --only slack electrical passes (13 of 13 electrical; setup +183.95 ps; hold +4.66 ps)
T41,uci_top,8634454,grt,-131.3,-2396.4,-37.3,0,-,227580,32512,top on S26 with T40's settings; stopped at the route gate: read return join of the east half to the last read register at 440 um (355 um); issue registers at x = 3 to 174 um
T42,uci_top,8f889e9,grt,-302.4,-13552.7,-65.5,0,-,227580,32512,top on S26; issue registers and first job stages at the centre; last read register at the centre left 300 ps to the master's read data register by the APB block
T43,uci_top,7dda785,grt,-231.6,-44111.5,-55.8,0,-,227580,32512,top on S26; last read register back to the placer; an inverter between the anchored issue register and first job stage placed at (0 um; 12 um); anchors go back to T40's
T44,uci_top,63b6dd1,grt,-128.0,-7590.1,-47.3,0,-,227580,32512,top on S26; global placement keeps none of its own buffers (388 strays before); first route -64.6 ps; repair then 9788 hold buffers; configuration master spans short
S27,uci_slice,bf54866,signoff,137.9,0.0,6.0,0,0,20355,34279,write queue retires a slot start that also writes a cycle ahead of its write; flow +128.6/+20.8/+5.8; signoff --only slack electrical passes; whole run --release at 22ff69d: 28 checks passed, record failed (figures of S23 recorded: cells, area, endpoints, wire length, and the new held_csi2 figure); mutant survivor in the write queue
T45,uci_top,bf54866,final,24.2,0.0,7.4,0,-,227580,32512,top on S27; first route +11.6 ps; global route -16.0 ps after repair; routed +26.2 ps; flow figures after route repair; GDS
T46,uci_top,28ba57e,signoff-slack,33.7,0.0,6.5,0,-,227580,32512,T45 with design rules repaired after the route repair's hold repair; flow +24.1/+7.4; signoff --only slack electrical passes (36 of 36; 13 of 13)
S28,uci_slice,-,final,175.0,0.0,7.1,0,0,20355,33213,S27's RTL with each bank's read term on a kept net (not committed); flow +175.0/+16.5/+7.1
U22,uci_slice,-,final,-177.7,-32023.8,6.8,0,-,20355,33213,revision B on S28 without the base's write-term search; 209 cells changed; 430 endpoints miss through the read's valid and the write queue's retire; runs/rev_b_s28_u28.rst
U23,uci_slice,-,final,-178.5,-,6.8,0,-,20355,33213,U22 with new loads moved to the sources of the base's buffer chains; 208 cells; no gain (taken out)
U24,uci_slice,-,final,-179.6,-30775.2,6.9,0,-,20355,33213,refusal formed from the registered banks with the read's valid last (readout gives valid and bank apart); 235 cells
U25,uci_slice,-,final,-16.1,-97.1,7.0,0,-,20355,33213,U24 with every gate of the base that drives a new cell sizable; 288 cells (over 250)
U26,uci_slice,-,final,-21.6,-,7.0,0,-,20355,33213,only gates whose loads the change doubles sizable (predicted as loaded); 254 cells (over 250)
S29,uci_slice,3796509,signoff-slack,120.8,0.0,5.9,0,0,20355,33076,write queue head registers formed for each number of retired entries and picked by the grants last (proved equal to S28's netlist); flow +109.4/+19.6/+6.6; figures recorded with --record
U27,uci_slice,3796509,final,-42.7,-209.4,6.6,0,-,20355,33076,revision B on S29; 183 cells; readout grant from the bank wrappers' gates misses
U28,uci_slice,1471f1d,signoff-slack,27.5,0.0,5.9,0,-,20355,33076,U27 with nets over 8 pins buffered; 216 cells changed (149 added and moved); flow +9.4/+19.6/+6.6; signoff slack electrical frozen size pass; goals fail on die area only
T47,uci_top,-,final,5.3,0.0,8.2,0,0,227580,32512,top on S28; global route -75.1 ps after repair; left when the base changed
T48,uci_top,3796509,grt,-114.2,-5992.0,-111.6,0,-,227580,32512,top on S29; first route -9.2 ps; after repair and the closing route the configuration bus from the centre to the west half misses by 114.2 ps (gate 110)
T49,uci_top,5f54dfb,signoff-slack,-11.7,-,-0.3,0,0,227580,32512,T48 routed with the gate overridden; routed -64.4 ps; flow -6.4/+5.4 after the repair round; signoff slack fails on 207 input ports (hold buffers with 52 ps or more of hold slack at FF) and one scan input at FF
T50,uci_top,33c72a8,signoff-slack,-1.0,-3.3,0.05,0,0,227580,32512,repair round removes surplus delay cells first (542 cells) and the gate allows 120 ps; flow +3.7/+6.0; signoff setup fails on 7 llr inputs by up to 1.0 ps, hold +0.05 ps at FF on crossbar scan inputs, electrical passes
T51,uci_top,-,final,-24.2,-38.8,10.5,0,0,227580,32512,T50 with setup and hold margins of 10 ps in the repair round; 687 delay cells removed, then hold repair put delay cells at input registers data pins that the port paths share; not signed off
T52,uci_top,-,final,-12.3,-12.3,6.3,0,0,227580,32512,T50 with a 10 ps setup margin in the repair round; 688 delay cells removed, then hold repair put three back at an input register data pin behind the shared AO32; not signed off
T53,uci_top,039f757,signoff-slack,2.8,0.0,0.36,0,0,227580,32512,repair round removes delay cells before and after its setup and hold repairs with a 10 ps setup target (margins 5 ps); flow +4.6/+6.3; signoff slack and electrical pass
U29,uci_slice,-,final,-8.0,-21.6,6.6,0,-,20355,33076,U28 rebuilt with a reset on the arbiter's urgency bit; 205 cells changed; gate-level urgent read as slow as the base: two of three new flops on configuration clock-gate leaves
U30,uci_slice,-,stopped,-,-,-,-,-,20355,33076,new flops' leaves from their own clock net; the stage stopped where that net was already a leaf
U31,uci_slice,-,final,-10.6,-67.3,6.6,0,-,20355,33076,leaves from the head of each new flop's clock; reset kept; gate-level urgent read passes; frozen prediction refuses a region-state gate of the patched synthesis
U32,uci_slice,4878879,signoff-slack,27.0,0.0,5.9,0,-,20355,33076,leaves from the head of the clock without the reset; 217 cells changed (150 added and moved); flow +8.9/+19.6/+6.6; gate-level urgent read passes; signoff slack electrical frozen size pass
T54,uci_top,10008e2,signoff-slack,19.7,0.0,6.3,0,0,227580,32512,a buffer in front of each clock leaf more than 30 ps early (529 at global route); tree spread 61.2 ps at SS (T53 102.1); flow +26.1/+6.4; signoff slack electrical clocks pass; flat hold -0.1 ps at FF on dat_ready[6]
V4,uci_top_eco,10008e2,signoff-slack,19.7,0.0,6.3,0,0,227580,32512,T54's layout with U32's views; bench placement exceptions slack electrical size constrained routing pass and recorded; no whole run
S30,uci_slice,cd59cd7,final,136.7,0.0,6.6,0,0,20355,34319,held regions as rings; scheduler's window after an issue; direct words in the merge's first class; hold +15.6 SS
U33,uci_slice,cd59cd7,final,-44.7,-518.4,9.4,0,-,20355,34319,revision B on S30: 375 cells changed (limit 250); worst path from the readout's select through the arbiter's grants into the region state's discard count
S31,uci_slice,6009db1,final,105.1,0.0,6.1,0,0,20355,-,discard count registered; readout row counter beside its bank bit; uci_priority to the merge; hold +17.0 SS
U34,uci_slice,6009db1,final,-51.2,-,8.0,0,-,20355,-,revision B on S31: 259 cells changed; worst path into the region state's counts
S32,uci_slice,48086ff,signoff-whole,95.7,0.0,6.2,0,0,20355,34537,region state formed for the head entry left and taken and picked by the grants; flow +83.9/+24.1/+7.5; whole run with release bars 28 pass, record fails on S29's figures, then recorded; second whole run with release bars (7ee5c2d) SIGNOFF PASS 29 checks
U35,uci_slice,48086ff,signoff-slack,11.8,0.0,6.2,0,-,20355,34537,revision B on S32: 237 cells changed (163 added 43 removed 26 resized 5 moved); flow -6.3 ps; frozen table 51 exceptions after 65536-vector prediction
T55,uci_top,cd59cd7,stopped,-,-,-,-,-,227580,-,on S30's views; stopped at routing when the slice gained uci_priority
T56,uci_top,48086ff,signoff-whole,24.1,0.0,1.2,0,0,227580,33042,on S32; flow +19.7/+5.3; signoff slack electrical clocks pass; flat +5.3 setup SS +5.4 hold FF; whole run with release bars (7ee5c2d) SIGNOFF PASS 30 checks, IR 1.083/0.853%, power 569.4 mW, mutants 28/30 and 18/20
S33,uci_slice,d1c9382,final,90.3,0.0,4.8,0,0,20355,-,readout walk registers formed for both grant outcomes; reverted; hold +16.5 SS
U36,uci_slice,d1c9382,final,-20.4,-,7.9,0,-,20355,-,revision B on S33: 236 cells changed; miss moved to the read buffer's end bits; reverted
V5,uci_top_eco,48086ff,signoff-slack,24.1,0.0,1.2,0,0,227580,33042,T56's layout with U35's views; electrical passes; slack fails min_period/func/SS -10.3 ps at the revised slice's clk (view from the router's extraction)
U37,uci_slice,48086ff,final,-6.7,-,7.5,0,-,20355,34537,revision B's read grant with the read's valid last (patch not kept): 278 cells changed (limit 250); -655 ps after the stage's placement
U38,uci_slice,48086ff,signoff-slack,29.3,0.0,6.2,0,-,20355,34620,revision B on S32 with slew repair after the timing-driven buffering: 230 cells changed (157 added 43 removed 26 resized 4 moved); flow +8.4 ps; frozen table 50 exceptions; frozen goals placement size slack electrical pass --record
V6,uci_top_eco,48086ff,signoff-slack,24.1,0.0,1.2,0,-,227580,33042,T56's layout with U38's views; slack and electrical pass; min_period/func/SS +8.4 ps at the revised slice's clk
S34,uci_slice,696267c,final,135.4,0.0,8.1,0,0,20355,35619,regions kept behind a busy readout and behind the user's own job; read buffer of four entries; signoff slack electrical pass (setup +152.8 SS; hold +8.0 FF)
U39,uci_slice,696267c,final,-10.5,-,8.1,0,-,20355,-,revision B on S34: 276 cells changed (184 added 49 removed 38 resized 5 moved); write queue entries behind an adder of retired entries
T57,uci_top,696267c,final,42.2,0.0,7.5,0,0,227580,33042,on S34's views
S35,uci_slice,-,final,139.2,0.0,5.1,0,0,20355,35721,write queue entries picked by the grants last; RTL not kept on its own; built in a folder of its own
U40,uci_slice,-,final,-16.7,-,5.1,0,-,20355,-,revision B on S35: 364 cells changed; miss moved to the readout's walk registers
S36,uci_slice,-,final,119.8,0.0,9.2,0,0,20355,-,address selects as kept nets (synthesis dropped their names); not kept
U41,uci_slice,-,final,3.6,-,9.2,0,-,20355,-,revision B on S36: 339 cells changed (bank address multiplexers rebuilt)
S37,uci_slice,2da1e93,signoff-partial,125.7,0.0,8.4,0,0,20355,35947,write queue entries picked last and the read's address term first; utilization 55.74%; signoff slack electrical pass (setup +139.1 SS; hold +8.4 FF); whole run stopped after 20 checks passed (no verdict)
U42,uci_slice,2da1e93,signoff-slack,-3.1,-,8.4,0,0,20355,35753,revision B on S37: 165 cells changed (130 added 29 removed 5 resized 1 moved); signoff slack electrical pass (setup +20.1 SS; hold +8.4 FF); frozen table 33 exceptions
T58,uci_top,2da1e93,signoff-slack,18.3,0.0,9.2,0,0,227580,33042,on S37's views; signoff slack electrical pass (setup +32.0 SS; hold +24.4 SS +9.1 FF; slice min period +125.7)
V7,uci_top_eco,2da1e93,signoff-slack,18.3,0.0,9.2,0,-,227580,33042,T58's layout with U42's views; slack fails min_period/func/SS -3.1 ps at the revised slice's clk (view from the router's extraction); pending
S37,uci_slice,2da1e93,signoff,125.7,0.0,8.4,0,0,20355,35939,whole sign-off run with --record at commit 13aa270 (the testbench split into one initial block a case): SIGNOFF PASS 28 checks; setup +139.1 SS; hold +8.4 FF; IR 0.178%; mutants 26 of 30 and 20 of 20
U43,uci_slice,2da1e93,signoff-slack,13.6,0.0,8.4,0,0,20355,35745,revision B on S37 with 12 base gates on late paths lowered to their low-threshold twins after extraction: 177 cells changed (130 added 29 removed 17 resized 1 moved); frozen goals placement size slack electrical pass with --record (setup +38.1 SS; hold +8.4 FF)
V8,uci_top_eco,2da1e93,signoff-slack,18.3,0.0,9.2,0,-,227580,33042,T58's layout with U43's views; electrical passes and all 36 slack items pass (setup +32.0 SS; hold +9.1 FF; revised slice view's min period +13.6 SS); the slack check failed only on its pending row for the old miss; row removed and the run repeated with both checks passing
T58,uci_top,2da1e93,signoff,18.3,0.0,9.2,0,0,227580,33034,whole sign-off run with --record at commit 13aa270 after S37's: SIGNOFF PASS 29 checks; setup +32.0 SS; hold +9.1 FF; IR 1.083% VDD 0.853% VSS; mutants 29 of 30 and 17 of 20; DRC none judged on 465 windows
U43,uci_slice,2da1e93,signoff,13.6,0.0,8.4,0,0,20355,35745,whole sign-off run of uci_slice_eco with --record at commit 186cf12 (testbench with held_job_writes_local): SIGNOFF PASS 29 checks; setup +38.1 SS; hold +8.4 FF; frozen 7 of 7; 177 cells changed; mutants 28 of 30 and 20 of 20
S37,uci_slice,2da1e93,signoff,125.7,0.0,8.4,0,0,20355,35939,make signoff at commit 0bd9427 (current testbench; plain whole runs with --record): SIGNOFF PASS 28 checks in 34 min; same figures as before; mutants 28 of 30 and 20 of 20
T58,uci_top,2da1e93,signoff,18.3,0.0,9.2,0,0,227580,33034,make signoff at commit 0bd9427: SIGNOFF PASS 29 checks in 2 h 7 min at 8 cores; setup +32.0 SS; hold +9.1 FF; IR 1.083% VDD 0.853% VSS; mutants 29 of 30 and 18 of 20
U43,uci_slice,2da1e93,signoff,13.6,0.0,8.4,0,0,20355,35745,make signoff at commit 0bd9427: uci_slice_eco SIGNOFF PASS 29 checks in 38 min; frozen 7 of 7; 177 cells changed; mutants 28 of 30 and 20 of 20
V8,uci_top_eco,2da1e93,signoff,18.3,0.0,9.2,0,0,227580,33034,make signoff at commit 0bd9427: first whole run of revision B's top; SIGNOFF PASS 29 checks in 2 h 7 min; setup +32.0 SS; hold +9.1 FF; revised slice view's min period +13.6 SS; IR 1.083% VDD; mutants 28 of 30 and 18 of 20 (new survivor in slice 6's arbiter listed)
S38,uci_slice,164ddc3,final,84.1,0.0,9.1,0,0,20355,36549,region ends with the first RE after the last CSI part-2 symbol; synthesis left the readout 595 cells larger and its walk 126 ps slower at u_select.left[4] than S37
U44,uci_slice,164ddc3,final,-32.7,-155.0,9.0,0,-,20355,-,revision B on S38: 421 cells changed (67 added 12 removed 342 resized) with 340 base gates lowered in flavour; change check fails (limit 250); placed -379.3 repaired -119.6
T59,uci_top,164ddc3,final,11.1,0.0,5.7,0,0,227580,33034,on S38's views; the global route gate first failed on one congestion marker left by the incremental route although the fresh route had none; markers now cleared before that route
S39,uci_slice,164ddc3,final,73.9,0.0,6.6,0,0,20355,36549,trial: the base repaired with 150 ps more setup margin on the readout's registers; not kept
U45,uci_slice,164ddc3,final,0.8,0.0,6.6,0,-,20355,-,revision B on S39: 414 cells changed (328 gates lowered); placed -377.1 repaired -119.6; the margin did not reach the late path (through the grant into the walk); not kept
S40,uci_slice,164ddc3,final,58.0,0.0,8.0,0,0,20355,36549,trial: margin also on the region state and write queue; not kept
U46,uci_slice,164ddc3,final,-86.9,-,8.0,0,-,20355,-,revision B on S40: 808 cells changed (722 resized); not kept
S41,uci_slice,fbfa9c7,final,142.3,0.0,7.6,0,0,20355,36589,region ends in the slot's last data symbol at the earliest
U47,uci_slice,fbfa9c7,final,11.3,0.0,7.6,0,-,20355,-,revision B on S41: 70 cells changed (51 added 9 removed 7 resized 3 moved) and no gate lowered; placed -211.9 repaired -6.1 routed +11.3
T60,uci_top,fbfa9c7,final,28.7,0.0,8.2,0,0,227580,33034,on S41's views; global route wns +7.9 with no overflow
S41,uci_slice,fbfa9c7,signoff,151.2,0.0,6.6,0,0,20355,36589,make signoff at commit f4a525b: SIGNOFF PASS 28 checks in 27 min; IR 0.136% VDD 0.154% VSS; mutants 28 of 30 and 20 of 20
T60,uci_top,fbfa9c7,signoff,36.9,0.0,8.1,0,0,227580,33034,make signoff at commit f4a525b: SIGNOFF PASS 29 checks in 1 h 32 min; IR 1.091% VDD 0.860% VSS; mutants 28 of 30 and 18 of 20 (new survivor in the user tracker; late_candidates added after)
U47,uci_slice,fbfa9c7,signoff,34.6,0.0,6.6,0,0,20355,36702,whole run after make signoff (frozen table regenerated at 6e749e5): SIGNOFF PASS 29 checks in 34 min; frozen 7 of 7; 70 cells changed; mutants 28 of 30 and 20 of 20
V9,uci_top_eco,fbfa9c7,signoff,36.9,0.0,8.1,0,0,227580,33034,whole run after U47's: SIGNOFF PASS 29 checks in 1 h 30 min; total IR with U47 VDD 1.226% VSS 1.014%; mutants 27 of 30 and 18 of 20
