# Accordion-CAL

Accordion-CAL is the background offset, gain and bandwidth-mismatch calibrator behind a 4-way time-interleaved 12-bit radar ADC, built in IHP SG13G2 at 140 MHz.
Four hardened lane partitions (cal_lane) correct offset and gain and find the chop alignment of each sub-ADC, and the top level (accordion_cal) runs a time-varying equalizer on a switched supply (VDD_EQ) across the interleaved stream.
The block takes and delivers four 12-bit samples per cycle (560 MS/s) with a fixed latency of 12 cycles, and holds ten SRAM macros.

![Routed top level, run top_r19c: four lanes along the south edge, the VDD_EQ region with the estimate ring in the north strip, the coefficient table at its west, and the band of eight rows over the lanes](doc/images/top_routed.png)

The design is **not signed off**.
`make signoff` was run through from a clean checkout (commit 5f517a8, runs lane_s1 and top_s1, 2 hours 50 minutes): the lane passes its whole sign-off (SIGNOFF PASS), and the top's whole sign-off passes 25 groups, DRC and LVS among them, and fails on setup (-1.513 ns at slow), electrical limits at 17 pins and antennas (25 nets); its clock groups pass.
Of the project's own checks ten pass there; flat timing fails, and the idle-power check could not run, since Verilator stops with an internal error on the routed netlist.
The flow since then (a wider band over the lanes, and an ECO whose legalization keeps new cells near where repair put them, with two diode rounds) gives the best top so far, run top_r19c: setup -1.290 ns at slow, hold met, clocks pass, 4 antenna nets and 18 electrical pins, DRC and LVS clean (partial sign-off, runs/top_route.rst).
The worst setup paths run through the full VDD bands beside the VDD_EQ region: the lanes' bus acknowledge through the read multiplexer's priority chain, and the bypass and equalizer outputs into the output stage's registers.
The RTL is frozen (doc/plan.rst, RTL freeze). Every run is recorded in runs/ (runs/top_route.rst for the top's, runs/runs.csv for all), and every open item is listed below.

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, runs/*.rst); top_s1 and lane_s1 are the whole `signoff run` of each level inside `make signoff` from a clean checkout at 5f517a8.
runs/signoff.csv is written by `signoff run --record` (the top's figures from top_r19c, recorded with `--only placement,routing,power,slack,exceptions`), and the record group compares each run with it. top_r19c has had the sign-off groups that judge the layout (placement, macros, grid, routing, antenna, LVS, corners, parasitics, slack, clocks, electrical, IR, power, and DRC on its own) and the project's checks named below; the function groups (bench, coverage, mutants, gate simulation, equivalence) ran in top_s1's whole run, on the same RTL and on top_s1's own netlists.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 560 MS/s | 560.22 MS/s | top_s1 (bench) |
| latency, func and bypass | at most 12 cycles, equal | 12 and 12 | top_s1 (bench) |
| lane whole sign-off, func and shift, slow and fast | SIGNOFF PASS | **SIGNOFF PASS**; setup +0.425 ns (slow), hold +0.007 ns (fast); IR 0.040%; 21.39 mW; routing 0, DRC 0 | lane_s1 |
| lane SRAM clock lead | about 0.85 ns at slow | ring 0.850 / 0.386 ns, table 0.880 / 0.402 ns (slow / fast) | lane_s1, `make clock-lane` |
| top whole sign-off, func, bypass and shift, slow and fast | SIGNOFF PASS | **FAIL**: 25 groups pass; slack, electrical and antenna fail (setup -1.513 ns, 17 electrical pins, 25 antenna nets) | top_s1 |
| top setup, func and bypass | met | **-1.290 ns** at slow (56 endpoints, TNS -24.15 ns); +2.203 ns at typical; +2.957 ns at fast | top_r19c |
| top hold, every mode | met | +0.154 ns (slow), +0.021 ns (fast) | top_r19c |
| top output setup and hold | met | +0.502 ns / +0.453 ns at slow | top_r19c |
| top clock slew, port-register skew | 150 ps; 0.5 ns | 67 ps; pass (clk_cfg 0.018 ns; top_s1: clk_adc 0.348 ns) | top_r19c |
| top electrical limits | no miss | **fail**: slew 9 pins (lane-pin diodes, up to 2.77 ns), load 9 pins (up to 423 fF against 300 at dec_data[25]) | top_r19c |
| top antennas | no miss | **fail**: 4 nets (ratio up to 271 against 200); top_s1 with one diode round: 25 | top_r19c |
| top routing, DRC, LVS | 0, 0, pass | 0 violations, **DRC 0**, LVS pass (also on top_s1) | top_r19c |
| top static IR drop, fed at the north taps only | at most 1.1% | VDD 0.85%, VSS 0.48%, VDD_EQ 0.18% (top_s1's maps by `make ir-maps` pass too) | top_r19c |
| top power, workload at typical | recorded | 137.9 mW (lanes 4 x 21.38 mW) | top_r19c |
| top SRAM clock lead (R10) | about 0.85 ns at slow | **not built at the top**: table 0.023 ns, ring -0.080 ns at slow (0.029 / -0.008 ns at fast); hold at the SRAM pins passes through hold buffers | top_r19c, `make clock-top` |
| top clock branches | balanced against the lanes' views | clk_adc insertion 3.97 to 4.64 ns at slow; the lanes' registers 0.85 to 1.09 ns before the top's mean (flat timing) | top_s1, `make clock-top timing-flat` |
| flat timing across the hierarchy | met | **fail**: setup -1.265 ns at slow (func, bypass); hold -0.012 ns at slow and -0.061 ns at fast (top_s1: -0.230 and -0.134 ns) | top_r19c, `make timing-flat` |
| design utilization, outline | 53%, W = 2H | 52.7%; core 2789.76 x 1394.82 um, die 2808.96 x 1409.94 um (die_area_um2 = 3,960,462) | top_r1, `make check-floorplan` |
| cells | lane nearest 16,000 | lane 16,075, top without lanes 25,839 (synthesis) | top_s1, lane_s1 (size) |
| coverage, lines and branches | 90% | top 99.3% / 97.7%, lane 99.5% / 97.1% | top_s1, lane_s1 |
| mutants, all and control | 85% of 30, 70% of 20 | top 86.7% / 75.0%, lane 86.7% / 85.0% | top_s1, lane_s1 |
| four-state reset and power cycle | no unknown output; match within 2,000 cycles | pass, pass | top_s1 (`make check-reset-x check-powercycle-x`) |
| idle standard-cell power | at most 15% of full load | **not measured on the routed netlist**: Verilator 5.046 stops with an internal error building the bench (V3Localize); 8.31% on the synthesized netlist of top_r15k (an estimate) | top_s1, top_r15k, `make idle-power` |
| scan shift through every chain | every chain whole | lane 4 chains, top 5 chains (3,444 of 3,444 scan flops) | lane_s1, top_s1 and top_r19c (`make check-scan-lane check-scan-top`) |
| isolation and power domains | every VDD_EQ net into VDD through a clamp | check-domains pass; check-upf pass | top_s1 and top_r19c |
| floorplan: utilization, channels, pin sides, macro orientation | as planned | pass | top_s1 (`make check-floorplan`) |
| top with the wider band over the lanes, on global routes | setup met after repair | +0.043 ns setup, -0.022 ns hold (estimates), 0 overflow | top_r19b, runs/top_route.rst |

Open items, in order of work:
- the top's setup at slow (-1.290 ns on top_r19c): u_ctrl_regs's read multiplexer is a priority chain over the four lanes (rtl/ctrl_regs.sv), which placement strings out beside the lanes, so that a lane's acknowledge runs to the next lane's stage and back; a balanced multiplexer of the same function, or a register at the lanes' bus outputs, would need an RTL change with this report as its reason. The output stage's registers stand in the full band north of the fence;
- electrical misses (18 pins) and 4 antenna nets on top_r19c: the ECO's repair estimates its changed nets from placement, and its new cells find few sites in the full bands; resized cells without a site go back to their old master;
- a second ECO on top_r19c did not run through: it stopped in legalization (DPL-0017, top_r19d; now handled) and then at check_placement on one always-on buffer in the VDD_EQ region (top_r19e, cause not traced). The port-buffer step has run inside a whole ECO only in its first form, and top_r19c's flow has not been run as a whole `make signoff` from a clean checkout;
- flat timing: hold -0.012 ns at slow and -0.061 ns at fast (-0.019 ns on a lane crossing) on top_r19c, which sign-off of the top alone reads as met;
- the top SRAMs' clock lead (R10) is not built at the top (0.023 / -0.080 ns at slow);
- the idle-power check does not run on a routed netlist (Verilator internal error);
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
`make signoff` rebuilds both levels to GDS and runs `signoff run` on each level and the checks above (scripts/signoff.sh); from a clean checkout at 5f517a8 it took 2 hours 50 minutes at four threads (runs lane_s1 and top_s1).
