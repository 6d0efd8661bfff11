run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,utilization_pct
lane_stub_grid,2026-12-24,before 1236e5b,floorplan (PDN-0179),,,,,,,
lane_l16_flow_mode,2026-12-24,before 1236e5b,detailed placement,-0.615,-24.679,-0.292,0.10,,,56.0
lane_l16_func_mode,2026-12-24,1236e5b,placement repair,0.099,0.000,0.000,0.10,,440299,56.0
lane_l16_reshaped,2026-12-24,before 9adedcf,placement repair,0.289,0.000,0.001,0.10,,440270,57.0
top_l16_region,2026-12-24,before 1ecd7f2,global placement (GPL-0301),,,,,,,
top_l16_legalize,2026-12-24,before 1ecd7f2,detailed placement (DPL-0033),,,,,,,
lane_l8,2026-12-24,9adedcf,placement repair,0.713,0.000,0.002,0.10,,389216,56.9
top_l8_first,2026-12-24,caac1bc,placement repair,-6.702,-475.854,0.005,0.10,,3189953,53.1
top_l8,2026-12-24,445bad3 (RTL ddb7e4d),placement repair,-3.847,-266.815,0.004,0.10,,3189953,53.3
lane_l8_trial_route,2026-12-24,9adedcf,global route (GRT-0116),,,,129,,389216,56.9
lane_l8_cts,2026-12-24,5ef1b58,clock tree (flow estimate),0.098,0.000,0.026,,,407209,62
lane_r1,2026-12-24,5ef1b58,sign-off (pins moved),-0.175,-0.289,-0.025,0,0,410187,62
lane_r2,2026-12-24,before 08901bc,sign-off,-0.157,-0.296,-0.003,0,0,414672,63
lane_r3,2026-12-24,before 08901bc,sign-off,0.126,0.000,0.007,0,0,415922,63
top_l8b,2026-12-24,44e8dfe,detailed placement (DPL-0033),,,,,,,
top_l8c,2026-12-24,44e8dfe,global placement (scan stitch),,,,,,,
top_l8d,2026-12-24,cc27777,placement repair,-4.562,-28.736,0.017,,,3210806,
top_l8e,2026-12-24,a87ed73,placement repair,-0.569,-3.124,-0.018,,,3227455,
lane_r4,2026-12-24,cc27777,sign-off,0.122,0.000,,0,,,63
top_l8f,2026-12-24,a87ed73 + pair sums,placement repair,-0.605,-6.937,0.009,,,,54.9
top_l8g,2026-12-24,this commit,placement repair,-0.789,-12.998,0.049,,,3243142,52.9
top_l8h,2026-12-24,feaa817,placement repair,-0.754,-6.268,0.058,,,,52.9
top_cts1,2026-12-24,2281975 + tree step,clock tree repair (flow),-2.462,-72.8,-0.322,,,,
top_cts2,2026-12-24,2281975 + branch balance,clock tree repair (flow; GRT-0028 after),-1.819,-33.3,0.051,,,,
lane_r5,2026-12-24,2281975 + lead,sign-off,-0.159,-0.159,0.012,0,0,270792,63.1
lane_r6,2026-12-24,2281975 + lead,sign-off,0.425,0.000,0.007,0,0,271534,63.3
top_r1,2026-12-24,fab5cce (RTL) with 2281975 hooks,placement repair,-0.220,-0.639,0.028,,,,52.7
top_r1_cts,2026-12-24,fab5cce (RTL) with 2281975 hooks,clock tree repair (flow; -1.003 by own STA after hold repair),0.121,0.000,0.050,,,,
top_r3,2026-12-24,fab5cce,detailed placement (DPL-0033 overlap beside the ring),,,,,,,
top_r4,2026-12-24,fab5cce + route adjustments at floorplan,detailed placement (DPL-0033 site alignment beside the ring),,,,,,,
top_r5,2026-12-24,this commit (route from top_r1_cts),global route (no convergence; 9359 congested edges in a probe),,,,,,,
top_r6,2026-12-24,c73d9e8 (route from top_r1_cts),global route (stopped in the fifth congestion round),,,,,,,
top_r7,2026-12-24,a35d65d (rebuild of top_r1),clock tree repair (own STA -1.003; probe 1450 overflow with the first lift rule),-1.003,-7.556,0.139,1450,,,
top_r8,2026-12-24,a35d65d + second repair round,clock tree repair (own STA),-0.673,-3.638,0.139,,,,
top_r10,2026-12-24,a35d65d + lift after global placement and dec pins beside the ring,clock tree repair (own STA; 40-buffer rebuffer chain),-2.729,-10.622,0.180,,,,
top_r11,2026-12-24,11fe70e without keep-outs,clock tree repair (own STA) and global-route probe,-0.196,-0.708,0.180,1148,,,
top_r12,2026-12-24,this commit,clock tree repair (own STA) and global-route probes (679 then 7 with Metal3 0.2 and Metal5 0.05); flow global route 0 overflow,-0.692,-6.041,0.092,0,,,
top_r12b,2026-12-25,8621682 (route stage on top_r12's tree),global route (0 overflow) then stopped in the lane's SRAM-input hook (EST-0104),,,,0,,,
top_r12c,2026-12-25,47f1a3d (route stage on top_r12's tree),signoff run (whole; SIGNOFF FAIL),-2.355,,-0.316,0,0,,
top_r13,2026-12-25,f0fb113 (first try),global route stopped in antenna repair (DPL-0036 in the band),,,,,,,
top_r13,2026-12-25,98e415a,global route 0 overflow; detailed route 0 violations after the first pass; the second pass after antenna repair stopped at 99 violations,,,,0,99,,
top_r13,2026-12-25,this commit (detailed route again without antenna rounds; final),signoff run (partial: no drc; grid routing lvs pass; ir VDD 1.41%; 34 antenna nets),-2.477,,-0.457,0,0,,
top_r14c,2026-12-25,f76bd39 (tree stage only; trial variant),clock tree with gate and leaf buffers and the early ungated branch delayed (estimate: clock slew 111 ps at typical; port registers within 0.5 ns),-1.064,,0.067,,,,
top_r14,2026-12-25,1e8c644 (first tries),global route stopped four times (GRT-0116 at 6 overflowed edges; EST-0005 after antenna repair; EST-0104 in repair_design; DPL-0033 off-row cells),,,,6,,,
top_r14,2026-12-25,f233efd,global route 0 overflow with repair (setup -1.145 ns and hold -0.033 ns on global routes); detailed route stopped at 1902 violations after nine iterations (93 min),-1.145,,-0.033,0,1902,,
top_r14b,2026-12-25,5bf3d66,global route 6 overflowed edges; repair on global routes then -6.472 ns after the incremental route,-6.472,,0.006,6,,,
top_r14b,2026-12-25,5bf3d66,signoff run (partial: no drc; grid routing lvs ir pass; VDD drop 0.714%; clock slew 141 ps; 136 antenna nets),-5.311,,-0.596,6,0,,
top_r14b,2026-12-25,5bf3d66,signoff run --only drc (7770 violations; supply vias off grid and overlapping),,,,,7770,,
top_r15b,2026-12-25,8274b87,global route 0.2/0.05 with every net routed again after repair (-4.144 ns and 44 slew misses on global routes),-4.144,,-0.306,0,,,
top_r15d,2026-12-25,8274b87,global route 0.15/0.0 no overflow with repair (-1.179 ns and -0.030 ns hold on global routes); detailed route stopped at 579 violations after twelve iterations (140 min),-1.179,,-0.030,0,579,,
top_r15g,2026-12-25,8274b87,global route as top_r15d with one free site beside 2183 cells at the region's west edge (-21.517 ns after repair; not used),-21.517,,-0.229,0,,,
top_r15i,2026-12-25,97a86ca,global route 0.2/0.05 with repair and three jumper rounds (-2.803 ns on global routes); detailed route 0 violations (85 min at five threads),-2.803,,-0.008,0,0,,
top_r15i,2026-12-25,97a86ca,signoff run (partial: no drc; grid routing lvs ir pass; VDD drop 0.743%; port skew 0.887 ns; 97 antenna nets),-2.215,,-0.486,0,0,514531,
top_r15i,2026-12-25,97a86ca,signoff run --only drc (5 violations: TM1.b),,,,,5,,
top_r15k,2026-12-25,56defb6,ECO_SCOPE=clock on top_r15i with sign-off parasitics; signoff run (partial: clocks pass with port skew 0.286 ns; 96 antenna nets),-2.343,,-0.026,0,0,514939,
top_r15k,2026-12-25,56defb6,signoff run --only drc (0 violations),,,,,0,,
top_r15j,2026-12-25,56defb6,whole ECO on top_r15i (-1.452 ns with changed nets estimated); detailed route 84 violations after eight iterations then 173 in the second pass (stopped),-1.452,,0.033,,173,,
top_r16a,2026-12-25,working tree before 21748e2 (scopes and beside-fence buffers; no diodes or revert),whole ECO (ECO_SCOPE=all) on top_r15k with sign-off parasitics; detailed route of 1261 nets 0 violations after 25 iterations (71 min); signoff run (partial: hold and output setup met; clock slew 222 ps at 11 pins; 109 antenna nets),-1.598,-47.58,0.023,,0,520432,
top_r16b,2026-12-25,working tree before 21748e2 (scopes and beside-fence buffers; no diodes or revert),ECO_SCOPE=electrical on top_r15k with sign-off parasitics; detailed route of 669 nets 0 violations after 15 iterations (55 min); signoff run (partial: output setup -0.270 ns; clock slew 561 ps at 11 pins; 108 antenna nets),-1.634,-84.14,-0.033,,0,518957,
top_r17a,2026-12-25,21748e2,route stage on top_r15i's tree with median recentring of VDD_EQ group cells (-1.371 ns after repair on global routes); detailed route 0 violations after 14 iterations (26 min at eight threads),-1.371,,-0.062,0,0,,
top_r17a,2026-12-25,21748e2,signoff run (partial: port skew 0.883 ns; chop_sign hold -0.492 ns; 73 antenna nets; wire 2883802 um),-2.835,-66.46,-0.492,0,0,514667,
top_r17b,2026-12-25,d5140e6,ECO_SCOPE=clock on top_r17a with sign-off parasitics; signoff run (partial: port skew 0.304 ns; clock slew 165 ps at 8 pins; 73 antenna nets),-2.717,-66.06,-0.044,,0,515076,
top_r17c,2026-12-25,d5140e6,whole ECO with 77 antenna diodes on top_r17a; detailed route of 1452 nets 0 violations after 8 iterations; signoff run (partial: hold met; 30-buffer rebuffer chain on the worst path; 25 antenna nets),-3.800,-61.34,0.031,,0,522823,
top_r17d,2026-12-25,d5140e6 plus chain removal,whole ECO with diodes and every rebuffer chain taken out on top_r17a; detailed route of 1113 nets 0 violations after 8 iterations; signoff run (partial: hold met; output setup -0.030 ns; clock slew 163 ps at 7 pins; 20 antenna nets),-2.192,-35.41,0.026,,0,519334,
top_r17e,2026-12-25,4bb3966,whole ECO with 77 antenna diodes and its own rebuffer chains taken out on top_r17a; detailed route of 1056 nets 0 violations after 5 iterations; signoff run (partial) as top_r17f; drc alone 0 violations; check-domains 1 miss (diode on VDD_EQ on an always-on net),-1.993,-34.01,0.027,,0,520170,
top_r17f,2026-12-25,8e47805,as top_r17e (same routing); signoff run (partial: hold met at every corner; port skew 0.305 ns; output setup -0.152 ns; clock slew 164 ps at 8 pins; 21 antenna nets); check-domains 1 miss; timing-flat -1.973 ns and -0.024 ns hold,-1.993,-34.01,0.027,,0,520170,
top_r17g,2026-12-25,aab351d,whole ECO with 77 antenna diodes on their drivers' supply on top_r17a; detailed route of 1056 nets 0 violations after 6 iterations; signoff run (partial: hold met at every corner; port skew 0.310 ns; output setup -0.126 ns; clock slew 162 ps at 7 pins; 26 antenna nets); check-domains pass; timing-flat -2.015 ns and -0.024 ns hold,-2.035,-36.57,0.029,,0,520170,
top_r17g,2026-12-25,aab351d,signoff run --only drc (0 violations),,,,,0,,
lane_r7,2026-12-26,2f5ffeb,lane rebuilt from synthesis by make signoff in a fresh clone (sharing this machine's cache through the then-committed build link); signoff run (whole): SIGNOFF PASS (30 checks),0.418,0.000,0.003,0,0,271585,63.3
top_r17h,2026-12-26,e605b05,ECO_SCOPE=clock with two antenna-diode rounds on top_r17g (26 then 2 diodes; 0 antenna nets by check_antennas); signoff run (partial: antenna pass; lvs pass once lane_r7 was signed off; power 141.85 mW; IR VDD 0.80%),-2.033,-37.82,0.033,,0,520323,
top_r17h,2026-12-26,e605b05,signoff run --only drc (0 violations),,,,,0,,
top_r18a,2026-12-26,2f5ffeb,placement from synthesis with the corrected fence rule: global placement diverged (GPL-0305; VDD_EQ group target density 0.982),,,,,,,
top_r18b,2026-12-26,2f5ffeb plus placement mends,GPL_ROUTABILITY_DRIVEN=0: placement area +4.3%; DPL-0033 under the ring's keep-out then DPL-0036 in the tree's legalization north of the fence,,,,,,,
top_r18c,2026-12-26,0b4ccc4,routability max density 0.85: placement +0.040 ns; global route 0 overflow with repair (-0.882 ns and +0.008 ns hold on global routes); detailed route stopped at 214 violations after 15 iterations (2 h at eight threads),-0.882,,0.008,0,214,,
top_r18d,2026-12-26,ff9293d,route stage on top_r18c's tree with pin-dense bins spread (-1.663 ns and -0.045 ns hold after repair on global routes; 0 overflow); detailed route 0 violations after 21 iterations (45 min at ten threads),-1.663,,-0.045,0,0,,
top_r18d,2026-12-26,ff9293d,signoff run (partial: clocks pass with slew 85 ps and port skew 0.396 ns; hold -0.481 ns slow; 48 antenna nets; IR VDD 0.83%; wire 2672265 um),-2.756,-50.84,-0.481,0,0,512403,
top_r18d,2026-12-26,ff9293d,signoff run --only drc (0 violations),,,,,0,,
top_r18e,2026-12-26,fd03a7a,whole ECO with two antenna rounds on top_r18d (-2.088 ns setup and +0.033 ns hold estimated; 962 nets routed clean); second round's legalization stopped with DPL-0036 (no database),-2.088,-5.815,0.033,,,,
top_r18f,2026-12-26,fd03a7a,whole ECO with one antenna round on top_r18d; signoff run (partial: output setup met; hold -0.062 ns fast; clock slew 189 ps at 8 pins; port skew 0.386 ns; 26 antenna nets; IR VDD 0.84%),-2.271,-34.28,-0.062,,0,517480,
top_r18g,2026-12-26,3dc467e,route stage on top_r18c's tree with GRT_RECENTRE=0 and the spreading (global route 0 overflow; +0.011 ns setup and +0.002 ns hold after repair on global routes); not routed further,0.011,,0.002,0,,,
top_r18f,2026-12-26,fd03a7a,signoff run --only drc (0 violations),,,,,0,,
top_r18g,2026-12-26,5f517a8,detailed route (21 iterations to 0) and final; signoff run (partial: setup -1.843 ns slow; output setup -0.449 ns; hold -0.457 ns slow / -0.178 ns fast; clocks pass; 38 antenna nets; electrical 6 slew / 21 load),-1.843,-24.30,-0.457,,0,510224,
top_r18h,2026-12-26,30f06cf,whole ECO with two diode rounds on top_r18g (registers and clock cells held; resized cells without a site reverted); signoff run (partial: clocks pass; output setup met; hold -0.008 ns slow / -0.006 ns fast; 3 antenna nets; electrical 8 slew / 11 load; IR VDD 0.82%),-2.326,-24.26,-0.008,,0,514531,
top_r18h,2026-12-26,30f06cf,signoff run --only drc (0 violations),,,,,0,,
top_r18i,2026-12-26,30f06cf,whole ECO on top_r18h with top_r18h's parasitics and growing reach with freed neighbours at every try (a clamp inverter moved 1050 um); stage extraction only (53 slew violations); not signed off,-3.459,-21.88,-0.010,,,,
lane_s1,2026-12-26,5f517a8,make signoff from a clean checkout (NUM_CORES=4; empty build and HOME): lane from synthesis; signoff run (whole): SIGNOFF PASS,0.425,0.000,0.007,0,0,271534,63.3
top_s1,2026-12-26,5f517a8,make signoff from a clean checkout: top from synthesis through the whole ECO (one diode round; variant base_eco); signoff run (whole: 25 passed; antenna 25 nets; slack and electrical open; DRC 0; LVS pass; hold met),-1.513,-19.06,0.030,0,0,514669,85.1
top_r19a,2026-12-26,30f06cf,eight rows in both VDD bands; place and tree (+0.002 ns after repair); global route overflow 48 under the table and repair stopped (EST-0104),,,,48,,,
top_r19b,2026-12-26,d3dcd1a,eight rows over the lanes and six in the north band; global route 0 overflow (-0.692 ns before repair; +0.043 ns setup and -0.022 ns hold after repair),0.043,,-0.022,0,,,
top_r19b,2026-12-26,d3dcd1a,detailed route (12 iterations to 0) and final; signoff run (partial: setup -2.218 ns slow; hold -0.069 / -0.079 ns; clocks pass; 40 antenna nets; electrical 2 slew / 10 load and scan_in[19] without a buffer; IR VDD 0.85%; 137.7 mW),-2.218,-41.32,-0.079,0,0,,
top_s1_eco3,2026-12-26,30f06cf,whole ECO with two diode rounds on top_s1's routed top; the second round's check_placement found three overlaps (DPL-0033) and stopped the stage (no database),,,,,,,
top_s1_eco4,2026-12-26,e52f85f,whole ECO with two diode rounds on top_s1's routed top (eco.tcl without the port-buffer step); signoff run (partial: antenna 8 nets; hold met; clocks pass; electrical 9 slew / 10 load; IR VDD 0.82%; 141.0 mW),-1.580,-19.81,0.027,,0,,
top_r19c,2026-12-26,e52f85f,whole ECO with two diode rounds on top_r19b (eco.tcl without the port-buffer step); signoff run (partial: hold met; clocks pass; 4 antenna nets; electrical 9 slew / 9 load; IR VDD 0.85%; 137.9 mW); recorded in runs/signoff.csv,-1.290,-24.15,0.021,,0,503150,
top_r19c,2026-12-26,e52f85f,own checks: check-domains check-upf clock-top check-scan-top pass; timing-flat fail (setup -1.265 ns slow; hold -0.012 ns slow and -0.061 ns fast),-1.265,-25.83,-0.061,,,,
top_r19c,2026-12-26,e52f85f,signoff run --only drc (0 violations),,,,,0,,
top_r19d,2026-12-26,e52f85f,second whole ECO on top_r19c with its sign-off parasitics (-0.199 ns setup estimated after repair); legalization stopped at DPL-0017 (no database),-0.199,-0.303,0.156,,,,
top_r19e,2026-12-26,9fc2566,the same second ECO on top_r19c; legalization finished and check_placement refused one always-on buffer in the VDD_EQ region (DPL-0008; no database),,,,,,,
top_r20a,2026-12-26,57d6331,global route after repair (registered acknowledges; read select by AND-OR; -0.46 ns there with placement parasitics; stopped),-1.998,,,0,,,
top_r20b,2026-12-26,464c63d,global route stopped: diodes' legalization DPL-0036 in the full north band (no database),,,,,,,
top_r20c,2026-12-26,41d5d80,global route after repair (equalizer tree cells in the VDD_EQ group),0.136,,0.034,0,,,
top_r20c,2026-12-26,41d5d80,routed (7 passes to 0 violations); partial sign-off before the ECO: setup -1.533 ns (24 endpoints); hold -0.051 ns fast; 36 antenna nets,-1.533,-8.69,-0.051,0,0,514751,
top_r20d,2026-12-26,3d1e6c1,ECO on top_r20c; partial sign-off: 13 setup endpoints; 4 antenna nets; 5 load pins; DRC 0 (--only drc); LVS pass,-0.824,-5.77,0.026,0,0,517110,
top_r20e,2026-12-26,working tree before 4cac7c2 (roots split in halves),ECO on top_r20c with fanout trees; the stage's extraction only (4 fanout misses),-0.373,-0.373,0.017,0,0,,
top_r20f,2026-12-26,working tree before 4cac7c2 (without name_port_nets),ECO on top_r20c with fanout trees; partial sign-off: 1 setup endpoint; 0 antenna nets under the port net's old name; 4 fanout; 6 load; 1 slew pin; LVS pass,-0.466,-0.466,0.026,0,,517520,
top_r20g,2026-12-26,4cac7c2,second ECO on top_r20f with its parasitics; the stage's extraction (set aside),-1.189,-1.371,0.018,0,,,
top_r20h,2026-12-26,4cac7c2,clock-scope ECO on top_r20f (port net renamed only; no cell changed); partial sign-off with structure and equiv: 1 setup endpoint; 1 antenna net; 4 fanout; 6 load; 1 slew pin; structure pass; LVS pass,-0.466,-0.466,0.026,0,,517520,
lane_s2,2026-12-26,464c63d (lane inputs unchanged to 4cac7c2),make signoff from a clean checkout: lane whole sign-off SIGNOFF PASS,0.425,0,0.007,0,0,271530,
top_s2,2026-12-26,464c63d fast-forwarded to 41d5d80 before the tree and to 3d1e6c1 before the ECO,make signoff from a clean checkout: top whole sign-off fails slack (22 setup endpoints; hold -0.078 ns fast); electrical (2 load pins); antenna (3 nets); structure (scan_in[19] port buffer); record; DRC 0; LVS pass; own checks 11 pass; timing-flat and idle-power fail (scan_in[19] port net),-2.047,-14.54,-0.078,0,0,517580,
top_r20i,2026-12-26,9a605a1,ECO on top_r20c with fanout trees (isolation enable excluded); partial sign-off with structure and equiv: 5 setup endpoints; hold met; 2 antenna nets; 4 load and 3 fanout pins; DRC 0 (--only drc); LVS pass; check-domains check-upf clock-top check-scan-top pass; timing-flat fail (-0.348 / -0.038 ns); idle power 10.78%,-0.389,-0.70,0.022,0,0,517470,
top_s3,2026-12-26,9a605a1 (ECO) on top_s2's route,ECO of 9a605a1 on make signoff's routed top (clone of top_s2) and scripts/signoff.sh: lane SIGNOFF PASS; top whole sign-off 26 groups pass (structure; DRC 0; LVS) and record fails against top_r19c; open: hold (1 endpoint); 2 load and 3 fanout pins; 4 antenna nets; own checks 12 pass; timing-flat fails (-0.390 / -0.069 ns); idle power 10.81%,0.032,0,-0.078,0,0,517968,
top_s3_eco4,2026-12-26,9a605a1,electrical-scope ECO on top_s3 with its sign-off parasitics; the stage's extraction: hold still -0.058 ns and 28 slew pins (set aside),0.011,0,-0.058,0,,,
top_r20k,2026-12-26,5effa73,ECO on top_r20c with the room-making third try and FLW 991 names: 23 new buffers still taken out (band over lanes 0 and 1 and the channel between them); not judged further,,,,,,,
base_eco5,2026-12-26,5effa73,ECO on top_s2's route in the clone of top_s2 with the same code: 23 new buffers and 4 diodes taken out; stopped before detailed routing,,,,,,,
top_r21a,2026-12-26,8d4c29a,global route after repair on top_r20c's placement with the top SRAM clock lead (table 0.916 ns and ring 0.910 ns at slow after the tree),0.032,,0.032,0,,,
top_r21b,2026-12-26,0ae9f64 with a 0.25 ns slew limit on the lanes' views (not committed),global route with eleven rows under the region: repair at global route buffered 88 lane pins and legalization moved cells up to 392 um,-5.764,,0.027,0,,,
top_r21c,2026-12-26,0ae9f64,global route with eleven rows under the region and the setup-merged views: band x 1000 to 1330 um 98.9% full; fill stage stopped (DPL-0033 after detailed routing),-0.411,,0.001,0,0,,
top_r21d,2026-12-26,b998981 (eight rows),global route with the setup-merged views and the top SRAM clock lead; routed to 0 violations,0.032,,0.032,0,0,,
top_r21e,2026-12-26,3d64430,ECO on top_r21d: stopped in its second diode round on an edit of eco.tcl made while it ran; no result,,,,,,,
top_r21g,2026-12-26,1fd7191,ECO on top_r21d; partial sign-off: setup -0.186 ns (7 endpoints into the lanes); hold met; port skew 0.502 ns; 2 fanout and 3 load pins; 3 antenna nets; LVS pass; clock-top leads 0.860 / 0.822 ns at slow; timing-flat -0.236 / -0.036 ns,-0.186,-0.580,0.039,0,,512750,
top_r21i,2026-12-26,597e9b3 (reverted by 52c33c3),second ECO on top_r21g with long-net buffers starting from their drivers (11 cells taken out against 22); partial sign-off: setup -0.181 ns (6 endpoints); port skew 0.502 ns; 2 fanout and 1 load pin; 3 antenna nets,-0.181,-0.231,,0,,,
lane_s3,2026-12-26,1fd7191 (clone from 3d64430),make signoff in one piece from a clean checkout: lane whole sign-off SIGNOFF PASS (same figures as lane_s2),0.425,0,0.007,0,0,271530,
top_s4,2026-12-26,1fd7191 (clone from 3d64430),make signoff in one piece from a clean checkout (1 h 51 min at eight threads): top whole sign-off 25 groups pass (DRC 0; LVS; structure; equivalence; gate simulation; crossings; IR; mutants); fail: setup (17 endpoints into the lanes); clocks (port skew 0.501 ns); record (against top_s3); open: 2 fanout and 3 load pins; 3 antenna nets; own checks 12 pass; timing-flat fails (-0.513 / -0.047 ns); idle power 10.73%,-0.581,-2.266,0.029,0,0,512980,
top_s4_eco2,2026-12-26,a83817d (reverted by 51840ec),ECO of a83817d on make signoff's route (clone of top_s4) with its sign-off parasitics; partial sign-off: setup -0.645 ns (15 endpoints into the lanes); hold met; port skew 0.503 ns; 4 load and 2 fanout pins; 4 antenna nets; set aside,-0.645,-2.778,0.028,0,,,
top_s4_eco3,2026-12-26,8ccb41e with a trial early legalization of the trees (not committed),ECO on make signoff's route (clone of top_s4) with its sign-off parasitics; partial sign-off: setup -0.548 ns (u_eq_core/step_shift[0]; cal_ref crossings -0.521 ns); port skew 0.304 ns (was 0.501); fanout 1 pin (21); 3 load pins; 5 antenna nets,-0.548,-2.480,0.029,0,,,
top_r22a,2026-12-26,0d38066 (floorplan 39d6c48),placement to ECO with one gain reference per lane; global route -0.258 / hold -0.125 ns; routed before the ECO -0.331 ns; partial sign-off of r22a_eco: setup -0.379 ns func (eq_selected to dec_data; 18 endpoints) and -0.206 ns bypass; cal_ref crossings met; hold +0.034 ns; port skew 0.247 ns; 1 load pin (301.5 fF); 1 antenna net; LVS pass,-0.379,-2.784,0.034,0,,525830,
top_r22a_eco2,2026-12-26,0d38066,second ECO on top_r22a_eco; partial sign-off: setup -0.362 ns; 13 new buffers taken out for want of a site; not adopted,-0.362,-1.809,0.033,0,,526160,
top_r22b,2026-12-26,0d38066 with eight north rows (not committed),tree step: legalization stopped (DPL-0036) after 532 hold buffers,,,,,,,
top_r22c,2026-12-26,0d38066 with four eq_selected copies (not committed),tree step: legalization stopped on two dec_data registers (DPL-0036),,,,,,,
top_r22d,2026-12-26,0d38066 with eq_selected copies and the ring at the region's east edge (not committed),global route: FLW 933 (a VDD tap pad meets a VSS pad),,,,,,,
lane_s4,2026-12-27,08ae598,make signoff in one piece from a clean checkout: lane whole sign-off SIGNOFF PASS (same figures as lane_s3),0.425,0,0.007,0,0,271534,
top_s5,2026-12-27,08ae598,make signoff in one piece from a clean checkout (1 h 58 min at eight threads): top whole sign-off 25 groups pass (DRC 0; LVS; structure; equivalence; gate simulation; crossings; IR; mutants); open: setup -0.304 ns (10 endpoints on the output register's enable chain); 1 antenna net; clocks and electrical pass (stale pending rows failed); record fails (against top_s4); own checks 11 pass; timing-flat (-0.254 / -0.026 ns) and check-domains (an enable buffer in VDD_EQ) fail; idle power 10.79%,-0.304,-1.124,0.036,0,0,525721,
top_s5_eco2,2026-12-27,4e1aef4 (route of top_s5 at 08ae598),ECO of 4e1aef4 on make signoff's route with its sign-off parasitics; whole sign-off of both levels and own checks (scripts/signoff.sh): lane SIGNOFF PASS; top 26 groups pass (clocks; DRC 0; LVS; IR; mutants); open: setup -0.326 ns (14 endpoints on the output register's enable chain); 3 antenna nets; fail: electrical (1 load pin at 309.5 fF); record (against top_s4); own checks 12 pass; timing-flat fails (-0.274 / -0.026 ns); released database,-0.326,-1.444,0.036,0,0,525692,
top_t1a,2026-12-27,2dfaf97 (flow of 82ce6cd),global route with u_cg_out: first try crashed in the port balance's buffer removal (signal 11); second: -0.631 ns before repair and -0.435 ns after,-0.435,,0.053,0,,,
top_t1a_eco,2026-12-27,45e79a7 (route of top_t1a),ECO and partial sign-off: setup -0.461 ns (13 endpoints on eq_selected to dec_data); bypass -0.279 ns in u_eq_core; hold -0.009 ns at slow; port skew 0.519 ns; 12 antenna nets; electrical passes,-0.461,-2.538,-0.009,0,0,529430,
lane_t1,2026-12-27,dcbe625,lane flow at four threads and whole lane sign-off with hold repaired to 0.1 ns: SIGNOFF PASS (hold +0.062 ns; lane_s4 +0.007 ns),0.516,0,0.062,0,0,272356,63.4
lane_s5,2026-12-27,dcbe625,make signoff in one piece from a clean checkout: lane whole sign-off SIGNOFF PASS (same figures as lane_t1),0.516,0,0.062,0,0,272356,63.4
top_s6,2026-12-27,dcbe625,make signoff in one piece from a clean checkout (3 h 7 min beside other runs): top whole sign-off 26 groups pass (clocks; electrical; DRC 0; LVS; IR; mutants); open: setup -0.108 ns (11 endpoints; u_eq_core/difference_out[55] to dec_data[18]); 17 antenna nets; record fails (against top_s5_eco2); own checks 11 pass; timing-flat (-0.100 / -0.182 ns) and check-domains (two route buffers on VDD behind VDD_EQ nets) fail; idle power 10.73%; released database,-0.108,-0.444,0.034,0,0,529925,
top_t2,2026-12-27,46045aa (lane of lane_s5),make signoff with four copies of the output select: top whole sign-off 25 groups pass; open: setup -0.941 ns (14 endpoints on capture_data to u_eq_core/slope_q); port skew 0.547 ns; 1 load pin; 6 antenna nets; own checks 12 pass; timing-flat fails; set aside,-0.941,-5.599,0.043,0,0,531008,
top_t2_eco2,2026-12-27,ec3cfc0 (route of top_t2),second ECO with extraction by corner and an early ungated port register delayed: partial sign-off clocks and electrical pass; setup -0.982 ns (isolate to dec_data[23]); set aside,-0.982,-6.849,,0,0,,
top_t3,2026-12-27,7be8de8 (synthesis and lane of top_s6),global route with the band open 250 um over both SRAMs' ends next to the output pins: 302 overflowed edges over the ring's west end after 30 extra iterations; stopped; set aside,-12.573,,-2.472,302,,,
top_t4,2026-12-27,7be8de8 with ten rows under the region (synthesis and lane of top_s6),global route as top_t3 with ten rows under the VDD_EQ region: -12.246 ns before repair; stopped; set aside,-12.246,,-1.393,,,,
top_t5,2026-12-27,13c8c43 (synthesis and lane of top_s6),global route with the band open over the table's east end only: 416 overflowed edges over the table; stopped; set aside,-1.291,,-0.046,416,,,
top_e1,2026-12-27,48a7654 (route of top_s6),ECO of 48a7654 on top_s6's route and partial sign-off: setup -0.426 ns (difference_out[55] to dec_data[27]); 14 antenna nets; electrical passes; the ECO's own extraction reads sign-off's figure,-0.426,-1.983,0.041,0,,529980,
top_e1_eco2,2026-12-27,48a7654 (route of top_e1),second ECO with top_e1's sign-off parasitics: the ECO's own timing after routing -0.797 ns; 17 buffers without a site; partial sign-off stopped; set aside,-0.797,-1.867,0.036,0,,,
top_t7,2026-12-27,adfc0f7 (synthesis and lane of top_s6),global route with 47 bypass registers moved out of the output band: no overflow; -1.550 ns before repair and -0.633 ns after; stopped in detailed routing,-0.633,,0.038,0,,,
lane_s6,2026-12-27,48a7654,make signoff in one piece from a clean checkout: lane whole sign-off SIGNOFF PASS (same figures as lane_s5),0.516,0,0.062,0,0,272356,63.4
top_s7,2026-12-27,48a7654,make signoff in one piece from a clean checkout (3 h 21 min beside other runs): top whole sign-off 26 groups pass (clocks; DRC 0; LVS; IR; mutants); open: setup -0.162 ns (12 endpoints; difference_out[55] to dec_data[23]); 17 antenna nets; fail: electrical (1 slew pin on a lane diode; 2.558 ns against 2.507 ns) and record (against top_s6); own checks 11 pass (idle power 10.73%); timing-flat fails on setup only (-0.156 ns); check-domains fails on one load; released database,-0.162,-0.962,0.034,0,0,530021,
lane_s7,2026-12-27,adfc0f7,make signoff from a clean checkout: lane whole sign-off SIGNOFF PASS,0.516,0,0.062,0,0,272356,63.4
top_s8,2026-12-27,adfc0f7,make signoff from a clean checkout with the bypass registers moved out of the output band: the ECO's own timing after routing -1.798 ns at slow; stopped in the top's sign-off; set aside,-1.798,-15.414,0.054,0,,,
top_e1_dbg,2026-12-27,48a7654 with step prints in the clone (route of top_s6),ECO with the chain cells' place printed at each step; stopped after legalization: wire7941 never moved (place_in_fence's first call in a session moves the block's last instance),,,,,,,
top_e2,2026-12-27,00c8782's fix in the clone of 4ebb695 (route of top_s6),ECO with place_in_fence fixed and partial sign-off: check-domains passes; setup -0.467 ns (difference_out[55] to dec_data[27]); 9 antenna nets; electrical passes; only the ECO stage ran with the fix,-0.467,-1.178,0.033,0,,529990,
top_e3,2026-12-27,dd1a621 (route of top_s7),ECO with the slew check on the routed nets and partial sign-off: electrical passes (place7642 buffered); setup -0.218 ns (lane_bus_req[3] into u_lane3); 13 antenna nets at output port buffers,-0.218,-0.681,0.033,0,,530000,
top_t8,2026-12-27,24247d2 (placement of top_s7),tree; route and final stages; ECO repair (stopped): the fitted capacitance never reached the route stages (set inside load_design); -0.937 ns before the ECO,-0.937,-19.523,-0.077,0,0,,
lane_s8,2026-12-27,24247d2,make signoff from a clean checkout: lane whole sign-off SIGNOFF PASS,0.516,0,0.062,0,0,272356,63.4
top_s9,2026-12-27,24247d2,make signoff from a clean checkout (place_in_fence fix and slew check through every stage): check-domains passes; setup -1.092 ns (eq_selected to dec_data[26]); hold -0.040 ns at slow; 5 antenna nets; electrical 1 load pin (309.7 fF); set aside,-1.092,-2.902,-0.040,0,0,529230,
top_p1,2026-12-27,b39f1ce (tree of top_s9),route stage with the fitted capacitance in effect: -1.127 ns on global routes before repair and -0.528 ns after it (kit's figures: -0.663 and -0.057 ns),-0.528,-20.0,0.050,0,,,
lane_s9,2026-12-27,b39f1ce,make signoff from a clean checkout: lane built as lane_s8 (its sign-off did not run: make signoff stopped in the top's ECO),,,,,,,
top_s10,2026-12-27,b39f1ce,make signoff from a clean checkout with the fitted capacitance from the tree on: global route -0.415 ns after repair; detailed route -0.462 ns before the ECO (sign-off parasitics); the ECO stopped on FLW 959 (nets unrouted); no sign-off,-0.462,-1.441,-0.084,0,0,,
top_t9,2026-12-27,f5b46a8 (placement of top_s9),tree; route and final stages with the output stage held in the north band: -0.147 ns before the ECO; ECO stopped on FLW 959,-0.147,-0.264,-0.099,0,0,,
top_t9_e6,2026-12-27,efabb6a's eco.tcl on top_t9's route,ECO and partial sign-off: setup met in every mode (+0.019 ns ECO figure); hold -0.008 ns at fast; 3 antenna nets; one VDD_EQ-VSS short from a held cell that adoption had moved (routing; grid and LVS fail); clock slew 164 ps at typical on one pin,0.019,0,-0.008,0,1,,
top_s10_e5,2026-12-27,efabb6a's eco.tcl on top_s10's route,ECO and partial sign-off: three port nets routed again (FLW 819); setup -0.542 ns (eq_selected to dec_data[29]); hold met; 3 antenna nets; electrical passes,-0.542,-1.733,0.084,0,0,,
top_t10,2026-12-27,816c463 (tree of top_t9),route stage only (six threads): the cell that shorted on top_t9 is legalized onto its row; no misoriented cell; global route -0.577 ns after repair,-0.577,,0.030,0,,,
fn_lane_r23,2026-12-28,f8db2f2,signoff run --only lock design bench coverage mutants of the lane: pass; coverage 99.51% / 97.55%; mutants 86.7% / 85.0% (new survivors: two clock gate enables held open and bit 5 of the correlator's peak compare),,,,,,,
fn_top_r23,2026-12-28,f8db2f2,signoff run --only lock design bench coverage mutants of the top: pass; 11 bench runs with frame_end; coverage 99.35% / 97.93%; mutants 86.7% / 85.0%,,,,,,,
lane_s10a,2026-12-28,f8db2f2,make signoff from a clean checkout: stopped in the lane's global route (8 gcells of Metal3 overflow; cal_busy placed on the east edge by the pin placer),,,,8,,,
lane_s10,2026-12-28,4a731f9,make signoff from a clean checkout (the RTL of f8db2f2 with cal_busy on the north edge): lane whole sign-off 28 groups pass and record fails against lane_s6 (setup 0.228 against 0.516 ns); runs/signoff.csv recorded from it; the whole sign-off again (lane_s10b) passes,0.228,0,0.095,0,0,271463,
top_s11,2026-12-28,4a731f9,make signoff from a clean checkout (same run as lane_s10): global route -0.320 ns after repair on the repair's estimates; detailed routing held 225 violations after 14 iterations in one pin-dense spot south of the coefficient table (823 cells in 14 bins over the spread's limit after the route stage's repairs); stopped as not converging; no sign-off,-0.320,,0.029,0,225,,
top_t12,2026-12-28,abb2646 (lane and tree of top_s11),route stage with the spread again after the repairs: 823 cells in 14 dense bins down to 233 in 4; fresh global route -0.504 ns at slow (session of our own); detailed routing stopped in its second iteration (23279 violations after the first) to leave the machine to CI,-0.504,,0.046,0,,,
fn_top_r24,2026-12-28,08eca0e with the mutants:all tool row,signoff run --only lock design bench coverage mutants of the top: pass; mutant 12 (lane_input load never reset) set aside again (26 of 30); CI of 08eca0e had counted it a survivor twice (25 of 30),,,,,,,
sig_mut_r25,2026-12-28,d0ff980,signoff run --only mutants of the top with signoff 1.6d (the 'tool:' row tried again) beside a detailed route: mutant 12 (lane_input load never reset) counted a survivor when its proof reached the CPU limit; 25 of 30 (fail),,,,,,,
fn_lane_r25,2026-12-28,d0ff980 with the window of shots in the bench,signoff run --only lock design bench coverage mutants of the lane: pass; coverage 99.51% / 98.04%; mutants 90.0% / 85.0% (bit 5 of the correlator's peak magnitude now caught by the windows run),,,,,,,
fn_top_r25,2026-12-28,d0ff980 with the window of shots in the bench,signoff run --only lock design bench coverage mutants of the top: pass; 11 bench runs; coverage 99.35% / 98.16%; mutants 86.7% / 85.0% (mutant 12 set aside),,,,,,,
top_t12_dr,2026-12-28,abb2646 (global route of top_t12),make droute-top NUM_CORES=8 on top_t12's global route: 0 violations after 20 iterations (1 h 43 min); before the ECO on sign-off's parasitics -5.789 ns at slow with 137 slew and 38 load misses; hold -0.248 ns slow / -0.101 ns fast,-5.789,-148.042,-0.248,0,0,,
lane_s12,2026-12-28,f5e453f (lane of lane_s10),signoff run of the lane in the clone of top_t12 fast-forwarded to f5e453f: SIGNOFF PASS (29 passed; lock not applicable outside the project's own folder); setup +0.228 ns; hold +0.095 ns; 21.27 mW,0.228,0,0.095,0,0,271463,
top_t12_e1,2026-12-28,abb2646 (route of top_t12_dr),ECO scope all with two diode rounds: repair +0.002 ns estimated; detailed route of 433 changed nets 0 violations after 36 iterations; then crashed as e2 in the second round's load buffering (the session held the old procedure); nothing saved,,,,,0,,
top_t12_e2,2026-12-28,a193b88's ECO_FANOUT_TREES=0 (route of top_t12_dr),ECO as e1 keeping the chains: detailed route 0 violations after 18 iterations; crashed in the second round's load buffering (lookup of a renamed buffer); nothing saved,,,,,0,,
top_t12_e3,2026-12-28,e2 with the buffer lookup fixed (route of top_t12_dr),ECO as e2: its detailed route did not repeat e2's (9,485 violations after the first iteration against 9,793) and stood at 1 after 16 iterations when the session's runs ended; not finished,,,,,1,,
ci_8a1a011,2026-12-28,8a1a011,.ci/run in a fresh clone with an empty HOME beside two ECO runs: 12 of 12 pass (16 min); the top's mutants read 83.3% (mutant 12 not set aside) and stand open under the tool row,,,,,,,
crossing_989b403,2026-12-28,989b403,make check-crossing: RTL runs pass in both bit orders (603 trials each); the netlist run with +stepped (port synthesized by yosys; 103 registers each with its own input delay of 20 to 180 ps; rst_adc_n stepped in 10 ps across the first eight clk_cfg edges of a read and a write) passes 1296 trials; faults: held-register resets 57 and 163 errors; copy of ready cleared by the bridge's ready 28 errors,,,,,,,
crossing_670ab7a_port,2026-12-28,670ab7a's cfg_port with 989b403's bench,the netlist run with +stepped on the port before the change (the bench's port connection of adc_rst_n put back with 0.2 ns from rst_adc_n): BENCH FAIL 711 errors (415 reads not whole or zero; 248 transfers cut with zero and never done; 24 transfers acknowledged twice; cfg_ack high two cycles in a row),,,,,,,
fn_top_r26,2026-12-28,989b403,signoff run --only bench of the top: 15 of 15 pass (resets: 111 reset steps; 44 transfers abandoned by rst_cfg_n; 4 reads acknowledged after the reset fell returned zero, which the bench admits only for a lane table read carried out after the sweep),,,,,,,
fn_top_r27,2026-12-28,989b403,signoff run --only lock,design,bench,coverage,mutants of the top: 5 of 5 pass; bench 15 of 15; lines 99.35% branches 98.16%; mutants 86.7% (26 of 30; one proved equivalent by the command: cross_req stuck at 0 where the port raises it; one set aside) and control 85.0%; new survivor u_lane1.bus_enable never reset,,,,,,,
top_t12_e4,2026-12-28,670ab7a's ECO (route of top_t12_dr),ECO as e3 (six threads; first route's database now kept): ran through (167 min); detailed route 0 violations; second round buffered drivers over their limits and took 12 of its buffers and 6 diodes out again for want of a site; after the ECO on the ECO's own extraction: setup -2.271 ns slow (TNS -12.09; lane_word_q[95] through u_ctrl_regs/_1901_ (or4_1; 5.6 ns slew) into host_rdata[31]); hold -0.011 ns fast; 18 slew and 8 load misses; RTL before 989b403 so not signed off,-2.271,-12.092,-0.011,,0,,
top_t13,2026-12-28,989b403 (lane of lane_s10),make place-top to route-top at eight threads: placement 8 min; tree stage DPL-0036 on 6 cells (band between the SRAMs at 101.9%); with e99d05c's unheld retry the tree passed but moved 1948 cells over 50 um (top_t12's tree: 593) and the route stage's spread found 1639 cells in 29 dense bins (top_t12: 162 in 3); its first global route still overflowed after over two hours (thousands of congested edges at x 400 to 800 um and y 900 to 1400 um); stopped as not converging,,,,,,,
top_t13b,2026-12-28,5833af0 (placement of top_t13),make cts-top and route-top at eight threads: tree stage cleared the band (105.7%: 83 cells; 99.3%: 66 cells) but its first legalization after repair still failed held on 4 cells and passed unheld; 1855 cells moved over 50 um; the route stage's spread found 1754 cells in 31 dense bins (583 in 12 after it); first global route at 7831 overflow after 20 extra iterations (x 600 to 800 um and y 1000 to 1400 um: 5229); stopped as not converging,,,,,,,
ci_5833af0,2026-12-28,5833af0,.ci/run in a fresh clone with an empty HOME beside top_t13b's tree stage: 12 of 12 pass (11 min 32 s); check-crossing with its netlist run passes,,,,,,,
top_t13p,2026-12-28,probe on top_t13's floorplan (variant t13p),global placement with a partial blockage of 45% over x 600 to 818 um and y 1073 to 1312 um: 870 cells there against 1782 (749 to 425 in the last 100 um before the fence); the detailed placer then took the blockage as a hard one (0 cells left there) and the placement's repair legalization failed on 15 cells; so the blockage serves global placement only,,,,,,,
top_t13c,2026-12-28,3b083dd (989b403's RTL),make place-top and cts-top at eight threads: the strip's density limit held x 600 to 818 um south of the coefficient table to 1084 cells after placement (top_t13: 1943; last 100 um before the fence 538 against 876); the tree stage's first legalization found the band between the SRAMs at 109.4% after repair (57 cells of other logic moved out) and failed on 49 cells held and 1 unheld (u_eq_core/fanout8471); band members alone fill 90.7% of its rows (output stage 43.0%; bypass 36.0%; clock tree 6.7%; clamps 4.3%; equalizer 0.7%); stopped,,,,,,,
ci_f18eb1c,2026-12-28,f18eb1c,.ci/run in a fresh clone with an empty HOME on an idle machine: 12 of 12 pass (10 min 24 s),,,,,,,
top_t14b,2026-12-28,9d0895d (989b403's RTL; RING_EAST_SHIFT=0.5),make place-top and cts-top at seven threads: the estimate ring half way from the region's middle to its east end; the band between the SRAMs stood at 100.2% and 97.2% before the tree's legalizations (77 and 49 cells of other logic moved below the fence); legalized with the output stage held; setup -1.803 ns after the tree's repair (u_ctrl_regs/eq_clock_en); not routed,,,,,,,
top_t14a,2026-12-28,63a9cf6 (989b403's RTL; RING_EAST_SHIFT=0.95),make place-top and cts-top at seven threads: the ring 29 um west of the region's east edge and the band segment between the SRAMs 1176 um long; after the tree's repair it held 19583 of 22232 um2 (88.1%; bypass 10025 um2 and output stage 5318 um2) and every legalization passed with the output stage held; setup -0.655 ns after the tree's repair (u_ctrl_regs/update_pending); the first route stage stopped on FLW 933 since the eight supply pads east of the ring had 34 um,,,,,,,
top_t15a,2026-12-28,a3d0f0e (989b403's RTL; NORTH_BAND_ROWS=8),make place-top and cts-top at seven threads: ring in the middle and seven rows in the north band; before the tree's legalizations the band between the SRAMs stood at 95.8% and 100.8% (79 and 61 cells moved out); the legalization failed with 414 output-band cells held and passed unheld; setup -1.794 ns after the tree's repair (u_ctrl_regs/host_rdata[19]); not routed,,,,,,,
top_t15b,2026-12-28,a3d0f0e (989b403's RTL; NORTH_BAND_ROWS=10),make place-top and cts-top at seven threads: ring in the middle and nine rows in the north band; the band between the SRAMs stood at 96.0% before the tree's first legalization (188 cells moved out); that failed with 411 output-band cells held and passed unheld; setup -3.366 ns after the tree's repair (u_ctrl_regs/sweep_all); not routed,,,,,,,
sig_mut_r28,2026-12-28,e67eba0 (RTL of 989b403),signoff run --only mutants of the top with signoff 1.6d beside top_t14a's twelve-thread detailed route (the 'tool:' row tried again): mutants pass; all 86.7% (26 of 30; cross_req stuck at 0 proved equivalent by the command; mutant 12 the lost reset of u_lane1.u_input.load set aside by rule without proof and redrawn) and control 85.0% (17 of 20); the command reports that nothing fails under the pending row; the row is removed,,,,,,,
top_t14a_route,2026-12-28,e67eba0 (989b403's RTL; placement and tree of top_t14a),make route-top at twelve threads and final-top: global route 0 overflow in its first pass (2902312 um); -0.579 ns and hold +0.050 ns on the flow's estimate after the route stage's repair; detailed route 0 violations after 34 min 42 s; sign-off's parasitics pass (59 s); on them before the ECO: setup -0.703 ns at slow (TNS -0.733 ns) and +2.376 ns at fast; hold -0.538 ns at slow and -0.255 ns at fast; 0 slew/load/fanout,-0.703,-0.733,-0.538,0,0,,
top_t14a_ir,2026-12-28,e67eba0,signoff run --only power,ir on top_t14a's final database (before the ECO; all sixteen supply pads west of the ring): power 142.69 mW pass; ir fail: VDD 1.2452% (14.9 mV at clkbuf_1_0_1_clk_adc at x 1125.8 y 1046.6 um: lane 1's north edge) against 1.1%; VSS 0.469%; VDD_EQ 0.361%; 139 bridges from the lanes' supply pins (top_t12: 153) and none on lane 1's VDD pins,,,,,,,
top_t12_ir,2026-12-28,e67eba0 (database of top_t12 at 5853547),signoff run --only power,ir on top_t12's final database for comparison: power 142.52 mW; ir pass: VDD 0.695% (8.34 mV at u_cg_pipe/delaybuf_17_clk_adc); VSS 0.499%; VDD_EQ 0.298%,,,,,,,
top_t14a_eco,2026-12-28,e67eba0,make eco-top at fourteen threads on top_t14a (ECO_SCOPE=all; two diode rounds): on sign-off's extraction before it -0.703 ns at slow (TNS -0.733 ns); after its repair +0.044 ns and hold +0.070 ns on the estimate; 176 cells added; 8 setup buffers and 6 diodes taken out for want of a site; stopped in its detailed route in favour of top_t14c (IR),,,,,,,
top_t14c_route,2026-12-28,ace541d (989b403's RTL; tree of top_t14a),make route-top and final-top at fourteen threads with the bridges before the spines: 192 bridges and 87 spines; global route 0 overflow in its first pass; -0.565 ns and hold +0.050 ns on the flow's estimate after the route stage's repair; detailed route 0 violations after 21 min 30 s; sign-off's parasitics pass; on them before the ECO: setup -0.438 ns at slow (TNS -0.535 ns) and +2.406 ns at fast; hold +0.016 ns at slow and -0.053 ns at fast; 0 slew/load/fanout,-0.438,-0.535,-0.053,0,0,,
top_t14c_ir,2026-12-28,ace541d,signoff run --only power,ir on top_t14c's final database (before the ECO): power 142.74 mW pass; ir pass: VDD 0.492% (5.9 mV at u_chop_gen0/wire7515); VSS 0.441%; VDD_EQ 0.360%,,,,,,,
ci_c8a9b8b,2026-12-28,c8a9b8b,.ci/run in a fresh clone with an empty HOME beside top_t14c's ECO: 12 of 12 pass (steps 613 s in all),,,,,,,
top_t14c_eco,2026-12-28,2f17c57,make eco-top at fourteen threads on top_t14c (ECO_SCOPE=all; two diode rounds): +0.101 ns at slow after its repair on the estimate; on its own extraction -1.121 ns (TNS -3.551 ns) at slow and hold +0.042 ns at fast; the worst path to u_ctrl_regs/update_pending behind u_eq_clamp/place5027, which the chain adoption moved 306 um from its driver,-1.121,-3.551,0.042,,0,,
top_t14c_eco_sig,2026-12-29,2f17c57,signoff run of top_t14c_eco in a folder of its own: 24 groups pass (LVS and mutants among them); DRC fails on 24 TM1.b markers between supply shapes of one net; levels fails (the lane's sign-off older than the RTL); electrical passes; slack -1.121 ns at slow in func and -0.788 ns in bypass (u_lane0/cal_power_valid to u_gain_ref2/cal_ref[0]); 5 antenna nets,-1.121,,0.042,0,24,,
lane_s16,2026-12-29,8110fe6 (lane of lane_s10),signoff run of the lane into the folder that top_t14c_eco_sig read: SIGNOFF PASS (29 passed); setup +0.228 ns; hold +0.095 ns; 21.27 mW,0.228,0,0.095,0,0,271463,
top_t14c_eco2,2026-12-29,8110fe6,make eco-top at seven threads on top_t14c (ECO_SCOPE=all; three diode rounds) with a chain's cells moved the shortest way into the fence: +0.101 ns after its repair on the estimate; on its own extraction -0.142 ns (TNS -0.243 ns) at slow and hold +0.042 ns at fast; 116 cells added; 4 resized; 7 buffers and diodes taken out for want of a site; 0 nets in routing violations; 5 antenna nets,-0.142,-0.243,0.042,,0,,
top_t14c_eco3,2026-12-29,510fbc4 to f909f2f,make eco-top ECO_SCOPE=sizing on top_t14c_eco2 with sign-off's extraction of it: two tries stopped with a segmentation fault in the global router's dirty-net list (pin swap; size-up); the third sized four cells up for -0.146 ns on the estimate and stopped in the check after legalization (DPL-0033); set aside,,,,,,,
top_t14c_eco2p,2026-12-29,17eb91b,make supply-patch-top on top_t14c_eco2: 40 TopMetal1 gaps of one net filled; none refused; no cell or signal wire touched,,,,,,,
top_t14c_eco2p_sig,2026-12-29,17eb91b,signoff run of top_t14c_eco2p with the lane's sign-off outside build/signoff: lvs ERROR (inside/cal_lane: nothing shows that the macro is clean) and DRC reading the lanes' insides (stopped after 40 min); clocks fail on port skew 0.50223 ns against 0.5 at slow (u_ctrl_regs/lane_word_q[69]); electrical passes; slack -0.142 ns at slow in func and -0.029 ns in bypass; 5 antenna nets; stopped for top_t14c_eco2q,-0.142,-0.243,0.042,0,,,
lane_s17,2026-12-29,2adcaa9 (lane of lane_s10),signoff run of the lane into build/signoff/cal_lane (the folder where the top's lvs and levels look): SIGNOFF PASS (29 passed); setup +0.228 ns; hold +0.095 ns; 21.27 mW; the top's lvs and levels then pass (--only lvs,levels),0.228,0,0.095,0,0,271463,
top_t14c_eco2q,2026-12-29,2adcaa9,make clock-patch-top on top_t14c_eco2p at five threads: u_ctrl_regs/clock_leaf_58303 taken out and its one load moved to u_ctrl_regs/net7439; detailed route 0 violations; signoff run --only parasitics,slack,clocks,electrical,antenna,routing: clocks pass (port skew 0.406 ns); slack -0.144 ns,-0.144,-0.244,0.042,0,,,
top_t14c_eco2q_sig,2026-12-29,2d213ae,signoff run of top_t14c_eco2q (eight threads): 27 groups pass (DRC 0; LVS; clocks; electrical; IR VDD 0.483% VSS 0.432% VDD_EQ 0.360%; levels; mutants); slack open (-0.144 ns at slow in func on 3 endpoints; -0.027 ns in bypass; hold +0.042 ns at fast); antenna open (5 nets); record fails against top_s7's wire length and excepted endpoints; 142.7 mW; 23 min,-0.144,-0.244,0.042,0,0,532423,85.55
checks_t14c_eco2q,2026-12-29,2d213ae,the project's own checks of scripts/signoff.sh one by one on top_t14c_eco2q: check-floorplan; clock-top (table lead 0.838 ns; ring 0.890 ns at slow); check-scan-top (5 chains); check-domains; check-upf; idle-power (11.66%); check-reset-x; check-powercycle-x; check-crossing; check-mutant-load; ir-maps (VDD 0.483%) pass; timing-flat fails (run flat_t14c_eco2q_6_final: -0.233 ns at slow in func; -0.097 ns in bypass; hold +0.017 ns),-0.233,-0.582,0.017,,,,
