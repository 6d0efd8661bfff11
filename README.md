# Accordion-CAL

Accordion-CAL is the background offset, gain and bandwidth-mismatch calibrator behind a 4-way time-interleaved 12-bit radar ADC, built in IHP SG13G2 at 140 MHz.
Four hardened lane partitions (cal_lane) correct offset and gain and find the chop alignment of each sub-ADC, and the top level (accordion_cal) runs a time-varying equalizer on a switched supply (VDD_EQ) across the interleaved stream.
The block takes and delivers four 12-bit samples per cycle (560 MS/s) with a fixed latency of 12 cycles, and holds ten SRAM macros.

![Final top level, run top_r17h: cells, macros, the VDD_EQ region and keep-outs](doc/images/top_routed.png)

![Top placement made again with the corrected fence rule, run top_r18c: the pin-dense spot at the fence's west edge under the coefficient table is where its detailed route stalled](doc/images/top_placed.png)

The design is **not signed off**. The lane passes its whole sign-off (SIGNOFF PASS, run lane_r6, recorded in runs/signoff.csv, and again as rebuilt from synthesis in run lane_r7, which every top run from top_r17h on reads). The top was routed to GDS with no detailed-route violation (run top_r12c), and its first whole sign-off run fails: setup -2.355 ns and hold -0.316 ns at slow, a VDD grid that is not in one piece, one VDD to VDD_EQ short, 32% VSS drop and electrical misses (runs/top_route.rst; the misses stand in signoff/pending). Run top_r13 rebuilds the top's supply grid from the floorplan on (rows cut at the region's edge, the table's VDD vias, tap pads, bridges and spines from the lanes to the taps, wide straps) and routes to GDS with no violation; its sign-off without DRC passes grid, routing and LVS, VSS and VDD_EQ drop within 1.1%, and fails VDD drop (1.41%), antennas (34 nets), timing and electrical limits (runs/top_route.rst). Run top_r14b adds wide bridges from the lanes' supply pins, clock-gate and leaf buffers in the tree, and repair on the global routes; its sign-off without DRC passes grid, routing, LVS, the drop on every rail (VDD 0.714%) and the clock slew, and fails timing (setup -5.311 ns, since the incremental global route after repair detoured the repaired nets), electrical limits, port-register skew and antennas (136 nets) (runs/top_route.rst). Run top_r15i puts the route stage's supply shapes on the manufacturing grid with a spacing test, cuts the rows five sites short of the region and adds jumper antenna rounds and clock and port edits on the global routes; its DRC falls from 7,770 violations to 5. Run top_r15k, the clock ECO on it with sign-off's parasitics and the final stage's TopMetal1 fixes, passes DRC (0 violations), the whole clocks group (port-register skew 0.286 ns), grid, routing, LVS, IR drop on every rail, placement, macros and power. The top still fails setup (-2.343 ns at slow on the eq_core to out_stage path), one fast hold endpoint (-0.026 ns), electrical limits and antennas (96 nets) (runs/top_route.rst). Run top_r17a routes the same tree again after moving the equalizer's cells to the median of their neighbours (a fence rule had left 1,321 of them on the fence's southern rows), with no detailed-route violation in 26 minutes; run top_r17g is the whole ECO on it with sign-off's parasitics (clock balance, electrical, setup and hold repair, 77 antenna diodes). Its sign-off without DRC passes hold at every corner, port-register skew (0.310 ns), grid, routing, LVS, IR drop (VDD 0.798%), placement, macros and power (141.9 mW), and DRC passes alone; the project's power-domain, UPF, clock-report and scan checks pass; it fails setup (-2.035 ns at slow, 57 endpoints, on u_eq_core's slope path; typical met), output setup (-0.126 ns), clock slew on one leaf net (162 ps), electrical limits at 15 pins and antennas (26 nets) (runs/top_route.rst). Run top_r17h adds a second round of antenna diodes to top_r17g: antennas and DRC then pass (0 nets, 0 violations), and with them grid, routing, LVS, IR drop, placement, macros, corners, parasitics and power; setup (-2.033 ns at slow), clock slew at 7 pins and electrical limits at 14 pins stay open (runs/top_route.rst). Run top_r18c places the top again from synthesis with the corrected fence rule: setup after repair on global routes reads -0.882 ns (top_r17a: -1.371 ns), but its detailed route stalled at 214 violations in pin-dense spots west of the fence. Run top_r18d spreads those spots before global routing and routes clean in 45 minutes; before any ECO it passes the clocks group, DRC, grid, routing, LVS and IR drop, and its whole ECO (top_r18f) reaches setup -2.271 ns, hold -0.062 ns at fast, clock slew 189 ps and 26 antenna nets, so that top_r17h stays the reference for the open items. The route stage's recentring, made for the old placement, pulled the new placement's chains apart: without it (run top_r18g) top_r18c's tree meets setup and hold on global routes after repair (+0.011 ns, +0.002 ns), and it is now off by default; top_r18g has not been routed further (runs/top_route.rst). The RTL is frozen (doc/plan.rst, RTL freeze). Every open item is listed below.

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, runs/*.rst, and `signoff run` where named).
Sign-off as a whole has been run on the lane (PASS) and on the routed top (FAIL, run top_r12c).

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 560 MS/s | 560.22 MS/s | bench `+test=workload`, `signoff run --only bench` at fab5cce |
| latency, func and bypass | at most 12 cycles, equal | 12 and 12 | same run |
| lane whole sign-off, func and shift, slow and fast | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks; setup +0.425 ns (slow), hold +0.007 ns (fast), IR 0.047%, power 21.4 mW | lane_r6, runs/lane_r5.rst, runs/signoff.csv |
| lane SRAM clock lead | about 0.85 ns at slow | ring 0.850 / 0.386 ns, table 0.880 / 0.402 ns (slow / fast) | lane_r6, `make clock-lane` |
| lane setup at slow, placed, func | WNS no worse than -0.36 ns | +0.713 ns, TNS 0 | lane_l8 (placement repair) |
| top setup at slow, placed, func and bypass | WNS no worse than -0.36 ns | **-0.220 ns, TNS -0.639 ns (met)**; shift +5.187 ns | top_r1, `make timing-top`, runs/top_placement_closure.rst |
| top hold at slow, placed | met | +0.028 ns | top_r1 |
| top after the clock tree | met | -0.692 ns setup, +0.092 ns hold at slow, func (own STA session on the saved database; the flow's figure after its second repair round agrees within its margin) | top_r12, runs/top_route.rst |
| top clock branches | balanced | insertion 3.755 to 4.517 ns at slow on the routed top; the lanes' registers 0.93 to 1.24 ns before the top's mean | top_r12c, `make clock-top` |
| top routed: global route, detailed route | no overflow, no violation | 0 overflow; 0 violations after detailed route and antenna repair | top_r12c, runs/top_route.rst |
| top whole sign-off, func, bypass, shift, slow and fast | SIGNOFF PASS | **FAIL**: setup -2.355 ns (slow), output setup -0.744 ns, hold -0.316 ns (slow) and -0.077 ns (fast); grid, routing (1 short), ir, electrical and clock-slew misses | top_r12c, runs/top_route.rst, runs/signoff.csv |
| design utilization, outline | 53%, W = 2H | 52.7%; core 2789.76 x 1394.82 um, die 2808.96 x 1409.94 um | top_r1, `make check-floorplan` |
| cells | lane nearest 16,000 | lane 16,192 at LAGS = 8 (19,356 at LAGS = 16); top without lanes 24,688 at first synthesis, 25,839 at freeze | doc/plan.rst (Sizing, RTL freeze) |
| coverage, lines and branches | 90% | passed at both levels | `signoff run --only coverage` (CI) |
| mutants, all and control | 85% of 30, 70% of 20 | top 26/30 and 15/20 at fab5cce; lane 26/30, 17/20 | `signoff run --only mutants` |
| four-state reset and power cycle | no unknown output; match within 2,000 cycles | pass, pass | `make check-reset-x check-powercycle-x` at fab5cce |
| idle standard-cell power | at most 15% of full load | 8.31% (synthesized top netlist with the routed top's SPEF where names match, routed lanes, typical corner, 78.7% of pins traced; an estimate), the same on top_r12c and top_r15k; the idle window inside a frame refused. The routed top's own netlist did not build in the activity bench on top_r12c (Verilator internal error in V3Localize) and was not tried on top_r15k | top_r15k, `make idle-power TOP_VARIANT=r15k POWER_TOP_NETLIST=...r15k/1_2_yosys.v` |
| flat timing across the hierarchy | met | **fail**: func and bypass setup -2.357 ns at slow, hold -0.109 ns (slow) and -0.085 ns (fast), extracted SPEF of the routed top and lanes | top_r12c, `make timing-flat TOP_VARIANT=r12b` |
| scan shift through every chain | every chain whole | lane 4 chains (lane_r6); routed top 5 chains shifted (105, 571, 571, 1,098, 1,099 flops), the swapped-chain fault refused | `make check-scan-lane`, `make check-scan-top TOP_VARIANT=r15k` (top_r15k) |
| isolation and power domains | every VDD_EQ net into VDD through a clamp | check-domains **pass** (0 misses); the UPF check **passes** since the final stage renames cells to the domain of their supply (173 on top_r15i) | top_r15i and top_r15k, `make check-domains check-upf TOP_VARIANT=r15k` |
| top IR drop, north taps only (1.1%) | at most 1.1% | **fail**: VSS 32.4% (389 mV); VDD not judged, since its grid is cut | top_r12c, signoff ir |
| top IR drop with the rebuilt supply grid | at most 1.1% | **fail**: VDD 1.41% (16.9 mV); VSS and VDD_EQ pass. Own estimate beforehand: VDD 0.63%, VSS 0.28% | top_r13, signoff ir (partial run), runs/top_route.rst |
| top routed with the rebuilt grid | grid, routing, LVS clean | pass, pass, pass; 0 detailed-route violations; antennas 34 nets; DRC not run | top_r13, partial sign-off |
| top timing, routed top_r13 | met | **fail**: setup -2.477 ns (slow), hold -0.457 ns (slow) and -0.313 ns (fast), output setup -0.593 ns | top_r13, partial sign-off |
| top IR drop, north taps only, wide bridges | at most 1.1% | **pass**: VDD 0.714% (8.56 mV), VSS 0.516%, VDD_EQ 0.207% | top_r14b, signoff ir (partial run), runs/top_route.rst |
| top routed with wide bridges and repair on global routes | grid, routing, LVS clean | pass, pass, pass; 0 detailed-route violations after 50 minutes; antennas 136 nets; DRC 7,770 violations (supply vias off grid and overlapping) | top_r14b, partial sign-off and drc |
| top clock slew and port-register skew | 150 ps; 0.5 ns | slew **141 ps (pass)**; clk_adc port skew 1.037 ns at slow, 0.670 ns at typical (fail) | top_r14b, partial sign-off |
| top timing, routed top_r14b | met | **fail**: setup -5.311 ns (slow), hold -0.596 ns (slow) and -0.338 ns (fast), output setup -2.226 ns; electrical slew 13.15 ns, 1,942 fF | top_r14b, partial sign-off |
| top setup on global routes after repair, no overflow | met | -1.145 ns setup, -0.033 ns hold at slow (estimate); its detailed route did not converge (1,902 violations after 93 minutes, stopped) | top_r14, runs/top_route.rst |
| top DRC with the supply shapes on the grid | no violation | top_r15i: 5 (TM1.b), from 7,770 on top_r14b; top_r15k, whose final stage shortens the two stripe pairs and fills the notch: **0 (pass)**, 862 rules | top_r15i and top_r15k, `signoff run --only drc` |
| top routed, route stage with jumpers | grid, routing, LVS clean | pass, pass, pass; 0 detailed-route violations (85 minutes at five threads); antennas 97 nets; IR VDD 0.743%, VSS 0.527%, VDD_EQ 0.205% | top_r15i, partial sign-off |
| top clocks after the clock ECO | clock slew 150 ps, port-register skew 0.5 ns | **pass**: slew 103 ps, clk_adc port skew 0.286 ns (slow), 0.223 ns (typical), 0.174 ns (fast) | top_r15k, partial sign-off |
| top timing after the clock ECO | met | **fail**: setup -2.343 ns (slow, 266 endpoints; typical met), output setup -1.059 ns, hold met at slow and -0.026 ns at fast (one endpoint); electrical slew 7.86 ns, 1,639 fF | top_r15k, partial sign-off |
| flat timing across the hierarchy, after the clock ECO | met | **fail**: func and bypass setup -2.352 ns at slow, hold -0.031 ns at fast; shift met | top_r15k, `make timing-flat TOP_VARIANT=r15k` |
| top clock report after the clock ECO | no miss | pass: clk_adc insertion 3.810 to 4.812 ns at slow, the lanes' registers 1.09 to 1.22 ns before the top's mean, top SRAM leads 0.030 and -0.070 ns | top_r15k, `make clock-top TOP_VARIANT=r15k` |
| top routed with recentring of the equalizer's cells | detailed route clean | 0 violations after 14 iterations (26 minutes at eight threads); setup after repair on global routes -1.371 ns (top_r15i: -2.803 ns); wire 2,883,802 um (top_r15i: 3,223,166 um) | top_r17a, runs/top_route.rst |
| top timing after the whole ECO | met | **fail**: setup -2.035 ns (slow, func and bypass, 57 endpoints, TNS -36.6 ns; typical +1.411 ns), output setup -0.126 ns (1 endpoint); **hold met** at slow, typical and fast (+0.029 ns) | top_r17g, partial sign-off |
| top clocks after the whole ECO | clock slew 150 ps, port-register skew 0.5 ns | port skew **0.310 ns (pass)**; slew **162 ps at 7 pins of one leaf net (fail)** | top_r17g, partial sign-off |
| top electrical and antennas after the whole ECO | no miss | **fail**: slew 10 pins (up to 4.42 ns), load 5 pins (up to 442 fF); antennas 26 nets (73 before the ECO's diodes) | top_r17g, partial sign-off |
| top DRC after the whole ECO | no violation | **0 (pass)**, 862 rules | top_r17g (and top_r17e), `signoff run --only drc` |
| power domains after the whole ECO | every VDD_EQ net into VDD through a clamp; no switched diode on an always-on net | check-domains **pass** (0 misses; top_r17e and top_r17f had 1, an ECO diode on VDD_EQ on the always-on load_coef[7]); check-upf pass | top_r17g, `make check-domains check-upf` |
| flat timing across the hierarchy, after the whole ECO | met | **fail**: func and bypass setup -2.015 ns at slow, hold -0.024 ns at fast; shift met | top_r17g, `make timing-flat` |
| top clock report and scan after the whole ECO | no miss; every chain whole | clock-top pass (SRAM leads 0.041 ns table, -0.132 ns ring at slow); check-scan-top pass, 5 chains | top_r17g, `make clock-top check-scan-top` |
| lane whole sign-off, rebuilt from synthesis | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks; setup +0.418 ns (slow), hold +0.003 ns (fast) | lane_r7, `signoff run signoff/cal_lane.toml` |
| top antennas and DRC after two diode rounds | no miss, no violation | **antenna pass (0 nets)**, **DRC 0 (pass)**; LVS, grid, routing, IR (VDD 0.80%, VSS 0.52%, VDD_EQ 0.18%), power (141.85 mW) pass | top_r17h, partial sign-off and `--only drc` |
| top timing, clocks and electrical after two diode rounds | met; 150 ps; no miss | **fail**: setup -2.033 ns (slow, 59 endpoints, TNS -37.8 ns; typical +1.403 ns), output setup -0.136 ns; hold met (+0.033 ns fast); port skew 0.317 ns (pass); clock slew 163 ps at 7 pins; slew 8 pins (up to 4.33 ns), load 6 pins (up to 443 fF) | top_r17h, partial sign-off |
| own checks after two diode rounds | pass | check-domains, check-upf, clock-top (SRAM leads 0.041 / -0.132 ns at slow), check-scan-top (5 chains) **pass**; timing-flat **fail** (setup -2.012 ns at slow, hold -0.029 ns at fast) | top_r17h, `make -k check-domains check-upf clock-top check-scan-top timing-flat` |
| top placed again with the corrected fence rule | setup met after repair on global routes | placement +0.040 ns (estimates, ideal clocks); **-0.882 ns** after repair on global routes (top_r17a: -1.371 ns), 0 overflow; detailed route stalled at 214 violations after 15 iterations, stopped (pin-dense spots west of the fence) | top_r18c, runs/top_route.rst |
| top routed from the new placement, spread pin-dense spots | detailed route clean; SIGNOFF PASS | 0 violations after 21 iterations (45 minutes at ten threads); before any ECO: clocks group **pass** (slew 85 ps, port skew 0.396 ns), DRC **0**, grid, routing, LVS, IR (VDD 0.83%), power (141.06 mW) pass; setup -2.756 ns, hold -0.481 ns (slow), 48 antenna nets, electrical 16 slew / 33 load pins; wire 2,672,265 um | top_r18d, partial sign-off and `--only drc` |
| top after the whole ECO on the new placement | SIGNOFF PASS | DRC **0**; **fail**: setup -2.271 ns (slow, 56 endpoints, TNS -34.3 ns), hold -0.062 ns (fast, 33 endpoints), clock slew 189 ps at 8 pins, electrical 7 slew / 14 load pins, 26 antenna nets; output setup met; grid, routing, LVS, IR (VDD 0.84%), power (141.55 mW) pass | top_r18f, partial sign-off and `--only drc` |
| top global route on the new placement without recentring | met after repair | **+0.011 ns setup, +0.002 ns hold** (estimates on global routes), 0 overflow, 27 antenna nets; not routed further | top_r18g, runs/top_route.rst |

Open items, in order of work:
- the top's setup after routing: -2.033 ns at slow on top_r17h (59 endpoints, capture_data into u_eq_core's slope_q and the eq_core difference path: long wires between cells of one datapath inside the fence), output setup on dec_data[34] (-0.136 ns). top_r17h still stands on top_r13's placement; the placement made again with the corrected fence rule (top_r18c) reads -0.882 ns after repair on global routes, but has not been routed to the end;
- route top_r18g (the new placement without recentring, met on global routes) to GDS, take it through the whole ECO and sign-off; it is the first top whose global route meets timing. On top_r18d the worst setup path ran through group cells that recentring had moved a millimetre from their neighbours;
- the ECO's second antenna-diode round can stop the stage when its legalization finds no site (DPL-0036 on top_r18e); make signoff keeps one round, which leaves 26 antenna nets on top_r18f;
- one clock leaf net (clknet_leaf_24_pipe_clk) whose buffer stands in the west strip and whose registers stand north of the fence: 163 ps of slew at 7 pins on top_r17h;
- electrical misses on top_r17h: 8 slew pins (the worst on a lane pin's diode, 4.33 ns) and 6 load pins (up to 443 fF at dec_data[34]);
- the top SRAMs' clock lead (R10): 0.041 ns (table) and -0.132 ns (ring) at slow on top_r17h; hold at the SRAM pins passes;
- flat timing misses hold at fast by 0.029 ns on top_r17h (three modes), which sign-off of the top alone reads as met: the lanes' paths inside the top are a few picoseconds worse than their views say;
- the ECO stage's repair estimates its changed nets from placement, so that sign-off reads worse than the stage's estimate (top_r17e: -1.620 ns estimated, -1.993 ns at sign-off); the logs of top_r16a and top_r16b hold their last sections twice, since the stage's script file was rewritten while they read it;
- `make signoff` from a clean checkout has not run through: started in a fresh clone (which, through the build link then committed, shared this machine's cache), it rebuilt the lane, which then passed its whole sign-off (lane_r7), and took the top to detailed routing with the same figures as top_r18c at every logged step; it was stopped there when top_r18c's detailed route stalled. The flow it would now run is top_r18d's route stage and top_r18f's ECO. Idle power on the current top is still an estimate from the synthesized netlist;
- placement and the tree use the name rule for clamp cells that the recorded runs were made with; only the route stage adopts by gate type (flow/accordion_cal/domains.tcl);
- the pa5 placement hooks (commit fab5cce), which failed detailed placement with the new RTL.

Mutant survivors that no RTL simulation can see are listed in the run logs: SRAM read enable during writes, clock gates held open, flops whose reset value equals their start, and the scan_mode term of the isolation enable.

## Documents

| document | content |
|---|---|
| doc/plan.rst | the specification: arithmetic, cycle timing, sizes, floorplan, clocking and power |
| doc/interface.rst | ports of both levels, register map, table access and the outcome where requests meet |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| runs/ | the run table (runs/runs.csv) and a record of each run that decided something |

## Layout of the repository

| path | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/files.f and rtl/lane_files.f give the order |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact Python reference model, its vector generator and the convergence runs |
| tests/cases/ | vectors written by model/gen_cases.py (generated, do not edit) |
| tests/ | model self-test, four-state simulations and their models, fault inputs of the project's own checks |
| constraints/ | SDC by mode: func, bypass and shift at the top, func and shift in the lane |
| flow/ | the Tcl flow per block (setup, floorplan, power grid, pins, clock, scan) and shared procedures |
| signoff/ | sign-off configurations; the limits files are locked copies of the specification's limits |
| scripts/ | the project's own checks (floorplan, four-state simulations, scan, power domains, flat timing, power) and report helpers |
| mk/ | make targets of the top's route stages, flat timing, power checks and the full sign-off |
| upf/ | the power intent of the two rails, checked against the database by `make check-upf` |
| design.json, designs/ | design descriptions of the top and of the lane for the sign-off tool |

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
CI installs pytest and NumPy from PyPI.

## Test command

```
make ci
```

It runs the model self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-state reset and power-cycle simulations, the lane flow through global placement, `signoff run --early` on both levels and the floorplan check with its negative case, and ends with a line `ci: N passed, N failed`.
Other targets: `make synth-lane place-lane cts-lane route-lane final-lane views-lane abstract-lane synth-top place-top cts-top route-top final-top`, `make model` (vectors), `make convergence`, `make early`, `make check-floorplan`, and the project's own checks outside CI: `make check-scan-lane check-scan-top check-domains check-upf timing-flat clock-lane clock-top ir-maps idle-power`.
`make signoff` rebuilds both levels to GDS and runs `signoff run` on each level and the checks above (scripts/signoff.sh); it has not yet been run through from a clean checkout.
