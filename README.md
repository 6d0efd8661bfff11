# Accordion-CAL

Accordion-CAL is the background offset, gain and bandwidth-mismatch calibrator behind a 4-way time-interleaved 12-bit radar ADC, built in IHP SG13G2 at 140 MHz.
Four hardened lane partitions (cal_lane) correct offset and gain and find the chop alignment of each sub-ADC, and the top level (accordion_cal) runs a time-varying equalizer on a switched supply (VDD_EQ) across the interleaved stream.
The block takes and delivers four 12-bit samples per cycle (560 MS/s) with a fixed latency of 12 cycles, and holds ten SRAM macros.

![Routed top level, run top_r20i: four lanes along the south edge, the VDD_EQ region with the estimate ring in the north strip, the coefficient table at its west, and the band of eight rows over the lanes](doc/images/top_routed.png)

The design is **not signed off**.
`make signoff` was run through from a clean checkout (runs lane_s2 and top_s2, 2 hours 31 minutes; the clone started at 464c63d and was fast-forwarded to 41d5d80 and 3d1e6c1 ahead of the stages that those commits changed, runs/top_route.rst): the lane passes its whole sign-off (SIGNOFF PASS), and the top's whole sign-off passes 25 groups, DRC and LVS among them, and fails on setup (-2.047 ns at slow), hold (-0.078 ns at fast), two load pins, three antenna nets, the structure check (a port buffer whose inner net kept the port's name, fixed since) and the record comparison.
Of the project's own checks eleven pass there; flat timing and idle power failed on the same port net.
The flow at this commit, with the ECO's fanout trees and the port-net fix, gives the best top so far, run top_r20i: setup -0.389 ns at slow at five endpoints in the equalizer's shifter, hold met, clocks, structure, equivalence, LVS and IR pass, two antenna nets and seven electrical pins (partial sign-off, runs/top_route.rst).
The RTL was changed once after freeze, with a report as its reason (doc/plan.rst, RTL freeze): the bus master registers the lanes' read words, which took the lanes' acknowledge off the worst path of run top_r19c (-1.290 ns).
Every run is recorded in runs/ (runs/top_route.rst for the top's, runs/runs.csv for all), and every open item is listed below.

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, runs/*.rst).
lane_s2 and top_s2 are the whole `signoff run` of each level inside `make signoff` from a clean checkout.
top_r20i is the ECO of this commit on the routed top_r20c (commit 41d5d80), judged by the sign-off groups that read the layout and the netlist (placement, macros, grid, routing, antenna, LVS, corners, parasitics, slack, clocks, electrical, IR, power, structure, equivalence, and DRC on its own) and by the project's checks named below; the function groups ran in top_s2 on the same RTL.
runs/signoff.csv, which the record group compares with, still holds top_r19c's figures.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 560 MS/s | 560.22 MS/s | top_s2 (bench) |
| latency, func and bypass | at most 12 cycles, equal | 12 and 12 | top_s2 (bench) |
| lane whole sign-off, func and shift, slow and fast | SIGNOFF PASS | **SIGNOFF PASS**; setup +0.425 ns (slow), hold +0.007 ns (fast); IR 0.040%; 21.39 mW; routing 0, DRC 0 | lane_s2 |
| lane SRAM clock lead | about 0.85 ns at slow | ring 0.850 / 0.386 ns, table 0.880 / 0.402 ns (slow / fast) | lane_s2, `make clock-lane` |
| top whole sign-off, func, bypass and shift, slow and fast | SIGNOFF PASS | **FAIL**: 25 groups pass; slack, electrical, antenna, structure and record fail | top_s2 |
| top setup, func and bypass | met | **-0.389 ns** at slow (5 endpoints, TNS -0.70 ns); +1.734 ns at typical; +2.230 ns at fast; shift +5.356 ns | top_r20i |
| top hold, every mode | met | +0.066 ns (slow), +0.080 ns (typical), +0.022 ns (fast) | top_r20i |
| top output setup and hold | met | +0.841 ns / +0.536 ns at slow | top_r20i |
| top clock slew, port-register skew | 150 ps; 0.5 ns | 85 ps; clk_adc 0.416 ns, clk_cfg 0.024 ns | top_r20i |
| top electrical limits | no miss | **fail**: fanout 3 pins (up to 27 against 8), load 4 pins (up to 674 fF against 600) | top_r20i |
| top antennas | no miss | **fail**: 2 nets (ratio up to 285 against 200) | top_r20i |
| top structure and equivalence | pass | pass | top_r20i |
| top routing, DRC, LVS | 0, 0, pass | 0 violations, **DRC 0**, LVS pass | top_r20i |
| top static IR drop, fed at the north taps only | at most 1.1% | VDD 0.86%, VSS 0.49%, VDD_EQ 0.30% | top_r20i |
| top power, workload at typical | recorded | 139.8 mW (lanes 4 x 21.39 mW) | top_r20i |
| top SRAM clock lead (R10) | about 0.85 ns at slow | **not built at the top**: table -0.074 ns, ring -0.159 ns at slow (-0.022 / -0.063 ns at fast); hold at the SRAM pins passes through hold buffers | top_r20i, `make clock-top` |
| top clock branches | balanced against the lanes' views | clk_adc insertion 3.47 to 4.21 ns at slow (mean 3.82 ns) | top_r20i, `make clock-top` |
| flat timing across the hierarchy | met | **fail**: setup -0.348 ns at slow (func, bypass); hold -0.038 ns at fast on a lane crossing (u_lane2/bus_rdata[14] to lane_word_q[78]) | top_r20i, `make timing-flat` |
| design utilization, outline | 53%, W = 2H | 52.7%; core 2789.76 x 1394.82 um, die 2808.96 x 1409.94 um (die_area_um2 = 3,960,462) | top_r1, `make check-floorplan` |
| cells | lane nearest 16,000 | lane 16,075, top without lanes 25,801 (synthesis) | top_s2, lane_s2 (size) |
| coverage, lines and branches | 90% | top 99.3% / 97.7%, lane 99.5% / 97.1% | top_s2, lane_s2 |
| mutants, all and control | 85% of 30, 70% of 20 | top 86.7% / 80.0%, lane 86.7% / 85.0% | top_s2, lane_s2 |
| four-state reset and power cycle | no unknown output; match within 2,000 cycles | pass, pass | top_s2 (`make check-reset-x check-powercycle-x`) |
| idle standard-cell power | at most 15% of full load | 10.78% (idle 16.37 mW against 151.84 mW at full load, on the routed netlist) | top_r20i, `make idle-power` |
| scan shift through every chain | every chain whole | lane 4 chains, top 5 chains | lane_s2, top_r20i (`make check-scan-lane check-scan-top`) |
| isolation and power domains | every VDD_EQ net into VDD through a clamp | check-domains pass; check-upf pass | top_r20i |
| floorplan: utilization, channels, pin sides, macro orientation | as planned | pass | top_s2 (`make check-floorplan`) |

Open items, in order of work:
- the top's setup at slow (-0.389 ns on top_r20i): the equalizer's shifter (u_eq_core/step_shift into shifted) drives up to 98 fF of wire from single-drive gates, and the ECO's resized cells find no site near them;
- electrical misses (7 pins) and 2 antenna nets on top_r20i: the ECO's tree buffers, repair buffers and diodes find no site within 160 um in the band over lanes 1 and 2 and in the north stretch beside the ring's keep-out, and are taken out, which leaves their loads on the net above;
- `make signoff` has not run from a clean checkout at this commit: top_s2 ran the ECO of 3d1e6c1 (without the fanout trees and the port-net fix);
- flat timing: hold -0.038 ns at fast into the new lane_word_q registers and setup -0.142 ns into u_lane3, which sign-off of the top alone reads as met;
- the top SRAMs' clock lead (R10) is not built at the top (-0.074 / -0.159 ns at slow);
- runs/signoff.csv still holds top_r19c's figures, so the record group fails until a whole run is recorded again;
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
`make signoff` rebuilds both levels to GDS and runs `signoff run` on each level and the checks above (scripts/signoff.sh); from a clean checkout it took 2 hours 31 minutes at four threads (runs lane_s2 and top_s2).
