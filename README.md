# Accordion-CAL

Accordion-CAL is the background offset, gain and bandwidth-mismatch calibrator behind a 4-way time-interleaved 12-bit radar ADC, built in IHP SG13G2 at 140 MHz.
Four hardened lane partitions (cal_lane) correct offset and gain and find the chop alignment of each sub-ADC, and the top level (accordion_cal) runs a time-varying equalizer on a switched supply (VDD_EQ) across the interleaved stream.
The block takes and delivers four 12-bit samples per cycle (560 MS/s) with a fixed latency of 12 cycles, and holds ten SRAM macros.

![Routed top level, run top_s4: four lanes along the south edge, the VDD_EQ region with the estimate ring in the north strip, the coefficient table at its west, and the band of eight rows over the lanes](doc/images/top_routed.png)

The design is **not signed off**.
`make signoff` ran in one piece from a clean checkout of commit 1fd7191 (runs lane_s3 and top_s4; the clone started at 3d64430, whose files differ from 1fd7191's only in two ECO scripts, and took 1fd7191 before its ECO; the flow files of this commit equal 1fd7191's, since two trial ECO changes after it were reverted, see runs/top_route.rst).
The lane passes its whole sign-off (SIGNOFF PASS).
The top's whole sign-off passes 25 groups, DRC, LVS, structure, equivalence, gate simulation, crossings, IR and mutants among them, and fails on setup into the lanes (-0.581 ns at slow, 17 endpoints on the cal_ref nets), on the port skew of one register (0.501 ns against 0.5), on two fanout and three load pins, and on three antenna nets; hold is met at every corner.
The lanes' timing views now take each input's setup at the library's largest input slew, so sign-off of the top and flat timing read the same crossings (-0.581 and -0.513 ns); with the earlier views sign-off read setup as met (+0.032 ns, top_s3) where flat timing read -0.390 ns.
The top SRAMs' clock lead (R10) is now built at the top as in the lane.
The RTL was changed once after freeze, with a report as its reason (doc/plan.rst, RTL freeze): the bus master registers the lanes' read words, which took the lanes' acknowledge off the worst path of run top_r19c (-1.290 ns).
Every run is recorded in runs/ (runs/top_route.rst for the top's, runs/runs.csv for all), and every open item is listed below.

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, runs/*.rst).
lane_s3 and top_s4 are the whole `signoff run` of each level and the project's own checks inside `make signoff` from a clean checkout (scripts/signoff.sh); runs/signoff.csv, which the record group compares with, is recorded from top_s4.
top_s3 is the previous whole sign-off of the top (commit 9a605a1's ECO on an earlier route, with the lanes' sharp-slew views).

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 560 MS/s | 560.22 MS/s | top_s4 (bench) |
| latency, func and bypass | at most 12 cycles, equal | 12 and 12 | top_s4 (bench) |
| lane whole sign-off, func and shift, slow and fast | SIGNOFF PASS | **SIGNOFF PASS**; setup +0.425 ns (slow), hold +0.007 ns (fast); IR 0.040%; 21.39 mW; routing 0, DRC 0 | lane_s3 |
| lane SRAM clock lead | about 0.85 ns at slow | ring 0.850 / 0.386 ns, table 0.880 / 0.402 ns (slow / fast) | lane_s3, `make clock-lane` |
| top whole sign-off, func, bypass and shift, slow and fast | SIGNOFF PASS | **FAIL**: 25 groups pass; slack (setup), clocks (port skew), electrical and antenna fail or open | top_s4 |
| top setup, func and bypass | met | **-0.581 ns** at slow, 17 endpoints, all into the lanes (u_gain_ref/cal_ref[24] to u_lane3/cal_ref[24]); +1.571 ns typical, +2.292 ns fast; shift +5.287 ns (top_s3 with the sharp-slew views: +0.032 ns) | top_s4 |
| top hold, every mode | met | **met**: +0.037 ns (slow), +0.049 ns (typical), +0.029 ns (fast) | top_s4 |
| top output setup and hold | met | +0.977 ns / +0.488 ns at slow | top_s4 |
| top clock slew, port-register skew | 150 ps; 0.5 ns | 110 ps; clk_adc **0.501 ns** (u_chop_gen0/chop_sign) | top_s4 |
| top electrical limits | no miss | **fail**: fanout 2 pins (up to 27 against 8), load 3 pins (up to 357 fF against 300) | top_s4 |
| top antennas | no miss | **fail**: 3 nets (ratio up to 358 against 200) | top_s4 |
| top structure, equivalence, gate simulation, crossings | pass | pass | top_s4 |
| top routing, DRC, LVS | 0, 0, pass | 0 violations, **DRC 0**, LVS pass | top_s4 |
| top static IR drop, fed at the north taps only | at most 1.1% | VDD 0.86%, VSS 0.49%, VDD_EQ 0.29% (`make ir-maps` pass) | top_s4 |
| top power, workload at typical | recorded | 139.5 mW (lanes 4 x 21.39 mW) | top_s4 |
| top SRAM clock lead (R10) | about 0.85 ns at slow | **built**: table 0.863 / 0.398 ns, ring 0.830 / 0.385 ns (slow / fast); the lane's are 0.850 to 0.880 ns at slow | top_s4, `make clock-top` |
| top clock branches | balanced against the lanes' views | clk_adc insertion 3.47 to 4.27 ns at slow (mean 3.80 ns) | top_s4, `make clock-top` |
| flat timing across the hierarchy | met | **fail**: setup -0.513 ns at slow on crossings into the lanes; hold -0.047 ns at fast (-0.019 ns on a crossing) | top_s4, `make timing-flat` |
| design utilization, outline | 53%, W = 2H | 52.7%; core 2789.76 x 1394.82 um, die 2808.96 x 1409.94 um (die_area_um2 = 3,960,465) | top_r1 and top_s4, `make check-floorplan` |
| cells | lane nearest 16,000 | lane 16,075, top without lanes 25,801 (synthesis) | top_s4, lane_s3 (size) |
| coverage, lines and branches | 90% | top 99.3% / 97.7%, lane 99.5% / 97.1% | top_s4, lane_s3 |
| mutants, all and control | 85% of 30, 70% of 20 | top 86.7% / 80.0%, lane 86.7% / 85.0% | top_s4, lane_s3 |
| four-state reset and power cycle | no unknown output; match within 2,000 cycles | pass, pass | top_s4 (`make check-reset-x check-powercycle-x`) |
| idle standard-cell power | at most 15% of full load | 10.73% on the routed netlist | top_s4, `make idle-power` |
| scan shift through every chain | every chain whole | lane 4 chains, top 5 chains | lane_s3, top_s4 (`make check-scan-lane check-scan-top`) |
| isolation and power domains | every VDD_EQ net into VDD through a clamp | check-domains pass; check-upf pass | top_s4 |
| floorplan: utilization, channels, pin sides, macro orientation | as planned | pass | top_s4 (`make check-floorplan`) |

Open items, in order of work:
- setup into the lanes (-0.581 ns, 17 endpoints on the cal_ref nets), two fanout pins, three load pins and three antenna nets on top_s4: the ECO's larger sizes, tree buffers and diodes find no site in the band over lanes 0 and 1 (x 1,000 to 1,330 um, 95 to 99% full) and in the rows north of the fence between the SRAMs (1.3% free), so the cal_ref flops keep size 1, u_out_stage's enable tree keeps loads on its roots, and three nets keep their violation; three more rows in the band did not empty it (top_r21c), and starting electrical repair's buffers from their drivers placed more cells without changing what sign-off read (top_r21i);
- the port skew of u_chop_gen0/chop_sign (0.501 ns against 0.5);
- flat timing: setup -0.513 ns on the same crossings and hold -0.047 ns at fast;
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
`make signoff` rebuilds both levels to GDS and runs `signoff run` on each level and the checks above (scripts/signoff.sh); from a clean checkout it took 1 hour 51 minutes at eight threads (runs lane_s3 and top_s4).
