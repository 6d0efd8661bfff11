# Accordion-CAL

Accordion-CAL is the background offset, gain and bandwidth-mismatch calibrator behind a 4-way time-interleaved 12-bit radar ADC, built in IHP SG13G2 at 140 MHz.
Four hardened lane partitions (cal_lane) correct offset and gain and find the chop alignment of each sub-ADC, and the top level (accordion_cal) runs a time-varying equalizer on a switched supply (VDD_EQ) across the interleaved stream.
The block takes and delivers four 12-bit samples per cycle (560 MS/s) with a fixed latency of 12 cycles, and holds ten SRAM macros.

![Routed top level, run top_s5_eco2: four lanes along the south edge, the VDD_EQ region with the estimate ring in the north strip, the coefficient table at its west, and the band of eight rows over the lanes](doc/images/top_routed.png)

The design is **not signed off**.
`make signoff` ran in one piece from a clean checkout of commit 08ae598 (runs lane_s4 and top_s5, about two hours at eight threads).
Its top failed check-domains: an ECO buffer on the isolation enable had joined VDD_EQ.
Commit 4e1aef4 fixed the ECO's fence rule, and the ECO and the whole sign-off of both levels with the own checks ran again on that same route (top_s5_eco2, `TOP_VARIANT=base_eco2 scripts/signoff.sh`); that database is the released one, and the flow files of this commit are those it ran with.
The lane passes its whole sign-off (SIGNOFF PASS).
The top's whole sign-off passes 26 groups, clocks, DRC, LVS, structure, equivalence, gate simulation, crossings, IR and mutants among them.
It misses setup by 0.326 ns at slow on 14 endpoints, all on the output register's enable (u_eq_bypass/stage_valid[4] to u_out_stage/dec_data), has one load pin 3% over its limit and three antenna nets; hold is met at every corner.
The setup miss and the antenna nets stand in the band north of the VDD_EQ region between the two SRAMs, which is full, so that the ECO's buffers and diodes find no site there; the load pin drives a capture register's net from the band over the lanes.
Since top_s4, each of lanes 1 to 3 has its own gain reference register set (u_gain_ref1 to 3) beside its pins, which closed the crossings into the lanes (-0.581 ns on top_s4), and the port registers' balance now also advances late branches (port skew 0.459 ns, was 0.501 ns).
The RTL was changed four times after freeze, each time with a report as its reason (doc/plan.rst, RTL freeze and Gain reference): the bus master registers the lanes' read words (top_r19c), the gain reference is kept once per lane (top_s4), the output register has a clock gate of its own instead of an enable (top_s5_eco2), and four copies of the output select stand beside it (top_t1a_eco).
Every run is recorded in runs/ (runs/top_route.rst for the top's, runs/runs.csv for all), and every open item is listed below.

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, runs/*.rst).
lane_s4 is the lane's whole `signoff run` inside `make signoff` from a clean checkout of 08ae598, and top_s5_eco2 the top's whole `signoff run` and the project's own checks (scripts/signoff.sh) on that run's route after the ECO of 4e1aef4; lane_s4's figures equal lane_s3's.
runs/signoff.csv, which the record group compares with, is recorded from top_s5_eco2.
The function figures of this commit's testbench (fn_top_91968bc, `signoff run --only lock,design,bench,coverage,mutants`) are given where they differ.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 560 MS/s | 560.22 MS/s | top_s5_eco2 (bench) |
| latency, func and bypass | at most 12 cycles, equal | 12 and 12 | top_s5_eco2 (bench) |
| lane whole sign-off, func and shift, slow and fast | SIGNOFF PASS | **SIGNOFF PASS**; setup +0.425 ns (slow), hold +0.007 ns (fast); IR 0.040%; 21.39 mW; routing 0, DRC 0 | lane_s4 |
| lane SRAM clock lead | about 0.85 ns at slow | ring 0.850 / 0.386 ns, table 0.880 / 0.402 ns (slow / fast) | lane_s3, `make clock-lane` |
| top whole sign-off, func, bypass and shift, slow and fast | SIGNOFF PASS | **FAIL**: 26 groups pass; slack and antenna open, electrical and record fail | top_s5_eco2 |
| top setup, func and bypass | met | **-0.326 ns** at slow, 14 endpoints, all on u_eq_bypass/stage_valid[4] to u_out_stage/dec_data; +1.607 ns typical, +2.303 ns fast; shift +5.580 ns | top_s5_eco2 |
| top hold, every mode | met | **met**: +0.099 ns (slow), +0.059 ns (typical), +0.036 ns (fast) | top_s5_eco2 |
| top clock slew, port-register skew | 150 ps; 0.5 ns | 76 ps; clk_adc 0.459 ns | top_s5_eco2 |
| top electrical limits | no miss | **fail**: load 1 pin (capture_data[27], 309.5 fF against 300); slew and fanout pass | top_s5_eco2 |
| top antennas | no miss | **fail**: 3 nets (ratio up to 406 against 200) | top_s5_eco2 |
| top structure, equivalence, gate simulation, crossings | pass | pass | top_s5_eco2 |
| top routing, DRC, LVS | 0, 0, pass | 0 violations, **DRC 0**, LVS pass | top_s5_eco2 |
| top static IR drop, fed at the north taps only | at most 1.1% | VDD 0.83%, VSS 0.48%, VDD_EQ 0.29% (`make ir-maps` pass) | top_s5_eco2 |
| top power, workload at typical | recorded | 139.7 mW (lanes 4 x 21.39 mW) | top_s5_eco2 |
| top SRAM clock lead (R10) | about 0.85 ns at slow | built, clock-top passes; table 0.525 / 0.258 ns, ring 0.844 / 0.396 ns (slow / fast), against 0.863 and 0.830 ns at slow on top_s4: the table's lead came out shorter on this route | top_s5_eco2, `make clock-top` |
| flat timing across the hierarchy | met | **fail**: setup -0.274 ns at slow (the same enable chain), -0.190 ns on a crossing into lane 3; hold -0.026 ns at fast inside the lanes | top_s5_eco2, `make timing-flat` |
| design utilization, outline | 53%, W = 2H | 52.7%; core 2789.76 x 1394.82 um, die 2808.96 x 1409.94 um (die_area_um2 = 3,960,465) | top_r1 and top_s5_eco2, `make check-floorplan` |
| cells | lane nearest 16,000 | lane 16,075, top without lanes 26,059 (synthesis, with three gain reference sets) | top_s5_eco2, lane_s4 (size) |
| coverage, lines and branches | 90% | top 99.3% / 97.9%, lane 99.5% / 97.1% | top_s5_eco2, lane_s4 |
| mutants, all and control | 85% of 30, 70% of 20 | top 86.7% / 80.0% (85.0% on fn_top_91968bc), lane 86.7% / 85.0% | top_s5_eco2, lane_s4 |
| four-state reset and power cycle | no unknown output; match within 2,000 cycles | pass, pass | top_s5_eco2 (`make check-reset-x check-powercycle-x`) |
| idle standard-cell power | at most 15% of full load | 10.79% on the routed netlist | top_s5_eco2, `make idle-power` |
| scan shift through every chain | every chain whole | lane 4 chains, top 5 chains | lane_s4, top_s5_eco2 (`make check-scan-lane check-scan-top`) |
| isolation and power domains | every VDD_EQ net into VDD through a clamp | check-domains pass (failed on top_s5, fixed by 4e1aef4); check-upf pass | top_s5_eco2 |
| floorplan: utilization, channels, pin sides, macro orientation | as planned | pass | top_s5_eco2 (`make check-floorplan`) |

Open items, in order of work:
- the band north of the VDD_EQ region between the two SRAMs (x 780 to 1,440 um, 6 rows) is full: it holds the output stage, the bypass's last stages, the clamps and 14 clock leaf buffers (about 11,100 um2 of cells in 15,000 um2 of rows on top_r22a), so the ECO keeps the output register's two chained control nets (a tree's leaves found no site) and takes their repair buffers and diodes out again. This leaves setup -0.326 ns on the enable chain and three antenna nets. Tried without success: eight rows in the band (top_r22b, legalization stopped at the tree), four copies of the output select (top_r22c, the same), the ring at the region's east edge to lengthen the stretch (top_r22d, the north supply taps are laid out for two stretches and met), and opening the keep-outs above the SRAMs to the ECO's cells (top_r22a_eco4 and top_r22a_eco5, no better). The next step is to lay out the north supply taps again for the ring at the east edge;
- the coefficient table's clock lead (R10) came out at 0.525 ns at slow on top_s5_eco2 against about 0.85 ns (0.863 ns on top_s4); clock-top passes on its own limit, and the cause on this route is not yet read;
- one load pin (capture_data[27], 309.5 fF against 300): the ECO does not change that net and its estimate reads it under the limit;
- flat timing: the same enable chain, -0.190 ns on a crossing into lane 3 (u_ctrl_regs/bus_addr[6] to u_lane3/u_regs/bus_rdata[0]), and hold -0.026 ns at fast on scan inputs inside the lanes, whose own sign-off has +0.007 ns;
- the ECO is not stable against small changes: keeping one buffer out of the fence moved setup from -0.304 to -0.326 ns and the antenna nets from one to three (top_s5 against top_s5_eco2);
- placement and the tree use the name rule for clamp cells that the recorded runs were made with; only the route stage adopts by gate type (flow/accordion_cal/domains.tcl);
- the pa5 placement hooks (commit fab5cce), which failed detailed placement with the new RTL;
- the two chain walks of the port registers' balance (flow/accordion_cal/port_clock.tcl, advance_gate and advance_delayed) repeat each other and differ only in where they stop.

Mutant survivors: the SRAM read enable during writes, flops whose reset value equals their start, and the scan_mode term of the isolation enable, which no RTL simulation can see; the equalizer's busy term (eq_core, update_timer) and the lane's profile load (lane_input, ctl_load), whose port traces over the ten bench runs matched the unmutated design cycle for cycle in a comparison that is not kept in the repository; and the lane correlator's scan compare stuck at 1, which the sign-off command proved equivalent in one run and counted as a survivor when its proof ran out of time (top_s5_eco2, fn_top_r22c).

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
`make signoff` rebuilds both levels to GDS and runs `signoff run` on each level and the checks above (scripts/signoff.sh); from a clean checkout it took about two hours at eight threads (runs lane_s4 and top_s5).
