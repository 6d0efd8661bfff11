# Accordion-CAL

Accordion-CAL is the background offset, gain and bandwidth-mismatch calibrator behind a 4-way time-interleaved 12-bit radar ADC, built in IHP SG13G2 at 140 MHz.
Four hardened lane partitions (cal_lane) correct offset and gain and find the chop alignment of each sub-ADC, and the top level (accordion_cal) runs a time-varying equalizer on a switched supply (VDD_EQ) across the interleaved stream.
The block takes and delivers four 12-bit samples per cycle (560 MS/s) with a fixed latency of 12 cycles, and holds ten SRAM macros.

![Routed top level, run top_s3: four lanes along the south edge, the VDD_EQ region with the estimate ring in the north strip, the coefficient table at its west, and the band of eight rows over the lanes](doc/images/top_routed.png)

The design is **not signed off**.
`make signoff` was run through from a clean checkout (runs lane_s2 and top_s2, 2 hours 31 minutes; the clone started at 464c63d and was fast-forwarded to 41d5d80 and 3d1e6c1 ahead of the stages that those commits changed, runs/top_route.rst): the lane passes its whole sign-off (SIGNOFF PASS), and the top's whole sign-off passed 25 groups, DRC and LVS among them, and failed on setup (-2.047 ns at slow) and on a port buffer whose inner net kept the port's name (structure, idle power and flat timing), both fixed since.
The ECO of this commit was then run on that routed top and judged by the same sign-off and checks as `make signoff` runs them (run top_s3): setup is met at every corner, and the top fails on hold at one scan endpoint (-0.078 ns at fast), five electrical pins and four antenna nets; structure, equivalence, gate simulation, clocks, DRC, LVS and IR pass, and of the project's checks all but flat timing pass.
The RTL was changed once after freeze, with a report as its reason (doc/plan.rst, RTL freeze): the bus master registers the lanes' read words, which took the lanes' acknowledge off the worst path of run top_r19c (-1.290 ns).
Every run is recorded in runs/ (runs/top_route.rst for the top's, runs/runs.csv for all), and every open item is listed below.

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, runs/*.rst).
lane_s2 and top_s2 are the whole `signoff run` of each level inside `make signoff` from a clean checkout; top_s3 is the whole `signoff run` and scripts/signoff.sh on top_s2's route after the ECO of this commit (commit 9a605a1 and later change no flow file).
runs/signoff.csv, which the record group compares with, is recorded from top_s3.
top_r20i is the same ECO on the route that this machine's build made (partial sign-off and DRC).

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 560 MS/s | 560.22 MS/s | top_s3 (bench) |
| latency, func and bypass | at most 12 cycles, equal | 12 and 12 | top_s3 (bench) |
| lane whole sign-off, func and shift, slow and fast | SIGNOFF PASS | **SIGNOFF PASS**; setup +0.425 ns (slow), hold +0.007 ns (fast); IR 0.040%; 21.39 mW; routing 0, DRC 0 | lane_s2 |
| lane SRAM clock lead | about 0.85 ns at slow | ring 0.850 / 0.386 ns, table 0.880 / 0.402 ns (slow / fast) | lane_s2, `make clock-lane` |
| top whole sign-off, func, bypass and shift, slow and fast | SIGNOFF PASS | **FAIL**: 26 groups pass; slack (hold), electrical and antenna open | top_s3 |
| top setup, func and bypass | met | **met**: +0.032 ns at slow, +1.965 ns at typical, +2.376 ns at fast; shift +5.316 ns (top_r20i: -0.389 ns at slow, 5 endpoints) | top_s3 |
| top hold, every mode | met | **-0.037 ns** (slow), -0.059 ns (typical), **-0.078 ns** (fast), one endpoint (u_chop_gen0/state[4]'s scan input); top_r20i: met (+0.022 ns at fast) | top_s3 |
| top output setup and hold | met | +1.039 ns / +0.546 ns at slow | top_s3 |
| top clock slew, port-register skew | 150 ps; 0.5 ns | 84 ps; clk_adc 0.418 ns | top_s3 |
| top electrical limits | no miss | **fail**: fanout 3 pins (up to 28 against 8), load 2 pins (up to 334 fF against 300) | top_s3 |
| top antennas | no miss | **fail**: 4 nets (ratio up to 295 against 200) | top_s3 |
| top structure, equivalence, gate simulation, crossings | pass | pass | top_s3 |
| top routing, DRC, LVS | 0, 0, pass | 0 violations, **DRC 0**, LVS pass | top_s3 |
| top static IR drop, fed at the north taps only | at most 1.1% | VDD 0.86%, VSS 0.49%, VDD_EQ 0.30% (`make ir-maps` pass) | top_s3 |
| top power, workload at typical | recorded | 139.9 mW (lanes 4 x 21.39 mW) | top_s3 |
| top SRAM clock lead (R10) | about 0.85 ns at slow | **not built at the top**: table -0.080 ns, ring -0.160 ns at slow; hold at the SRAM pins passes through hold buffers | top_s3, `make clock-top` |
| top clock branches | balanced against the lanes' views | clk_adc insertion 3.47 to 4.18 ns at slow (mean 3.80 ns) | top_s3, `make clock-top` |
| flat timing across the hierarchy | met | **fail**: setup -0.390 ns at slow on crossings into the lanes; hold -0.032 ns at slow and -0.069 ns at fast | top_s3, `make timing-flat` |
| design utilization, outline | 53%, W = 2H | 52.7%; core 2789.76 x 1394.82 um, die 2808.96 x 1409.94 um (die_area_um2 = 3,960,462) | top_r1, `make check-floorplan` |
| cells | lane nearest 16,000 | lane 16,075, top without lanes 25,801 (synthesis) | top_s3, lane_s2 (size) |
| coverage, lines and branches | 90% | top 99.3% / 97.7%, lane 99.5% / 97.1% | top_s3, lane_s2 |
| mutants, all and control | 85% of 30, 70% of 20 | top 86.7% / 80.0%, lane 86.7% / 85.0% | top_s3, lane_s2 |
| four-state reset and power cycle | no unknown output; match within 2,000 cycles | pass, pass | top_s3 (`make check-reset-x check-powercycle-x`) |
| idle standard-cell power | at most 15% of full load | 10.81% on the routed netlist (top_r20i: 10.78%) | top_s3, `make idle-power` |
| scan shift through every chain | every chain whole | lane 4 chains, top 5 chains | lane_s2, top_s3 (`make check-scan-lane check-scan-top`) |
| isolation and power domains | every VDD_EQ net into VDD through a clamp | check-domains pass; check-upf pass | top_s3 |
| floorplan: utilization, channels, pin sides, macro orientation | as planned | pass | top_s3 (`make check-floorplan`) |

Open items, in order of work:
- hold at one scan endpoint on top_s3 (-0.078 ns at fast), five electrical pins and four antenna nets: the ECO's delay cells, tree buffers and diodes find no site within 160 um in the band over lanes 1 and 2 and in the north stretch beside the ring's keep-out, and are taken out, which leaves a fanout tree's loads on the net above; a second ECO on top_s3 made it worse (top_s3_eco4);
- setup depends on the route: the same ECO on this machine's route (top_r20i) leaves -0.389 ns at five endpoints of the equalizer's shifter, whose single-drive gates drive up to 98 fF of wire;
- `make signoff` has not run in one piece from a clean checkout at this commit: top_s3 ran this commit's ECO on the route that `make signoff` built with the route stage of 41d5d80 (since then the route stage's port buffer changed, and the ECO renames the nets of an older one);
- flat timing: setup -0.390 ns at slow on crossings into the lanes and hold -0.069 ns at fast, which sign-off of the top alone, with the lanes' views, reads as met;
- the top SRAMs' clock lead (R10) is not built at the top (-0.080 / -0.160 ns at slow);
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
