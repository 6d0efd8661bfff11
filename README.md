# Accordion-CAL

Accordion-CAL is the background offset, gain and bandwidth-mismatch calibrator behind a 4-way time-interleaved 12-bit radar ADC, built in IHP SG13G2 at 140 MHz.
Four hardened lane partitions (cal_lane) correct offset and gain and find the chop alignment of each sub-ADC, and the top level (accordion_cal) runs a time-varying equalizer on a switched supply (VDD_EQ) across the interleaved stream.
The block takes and delivers four 12-bit samples per cycle (560 MS/s) with a fixed latency of 12 cycles, and holds ten SRAM macros.

![Routed top level, run top_s6: four lanes along the south edge, the VDD_EQ region with the estimate ring in the north strip, the coefficient table at its west, and the band of eight rows over the lanes](doc/images/top_routed.png)

The design is **not signed off**.
`make signoff` ran in one piece from a clean checkout of commit dcbe625 (runs lane_s5 and top_s6, 3 h 7 min at eight threads beside other runs); that database is the released one, and the flow files of this commit are those it ran with.
The lane passes its whole sign-off (SIGNOFF PASS), now with hold +0.062 ns at fast (its hold is repaired to 0.1 ns since dcbe625).
The top's whole sign-off passes 26 groups, clocks, electrical, DRC, LVS, structure, equivalence, gate simulation, crossings, IR and mutants among them.
It misses setup by 0.108 ns at slow on 11 endpoints (u_eq_core/difference_out[55] through the clamps to dec_data[18]; 0.097 ns on 8 endpoints inside u_eq_core in bypass) and has 17 antenna nets, most at the output register's pins in the band north of the VDD_EQ region between the two SRAMs, which is full; hold is met at every corner.
Of the project's own checks, check-domains fails on two repair buffers of the route that stand on VDD behind VDD_EQ nets, and flat timing fails (setup -0.100 ns, and hold -0.182 ns on a scan input inside u_eq_core that sign-off reads met).
Since top_s5_eco2 the output register has a clock gate of its own (u_cg_out), so its enable reaches one gate instead of 64 multiplexers (-0.326 ns there), the ECO buffers a driver that is over its load limit after routing (the load pin is gone), and the coefficient table's clock lead is back at 0.832 ns.
The RTL was changed three times after freeze, each time with a report as its reason (doc/plan.rst, RTL freeze and Gain reference): the bus master registers the lanes' read words (top_r19c), the gain reference is kept once per lane (top_s4), and the output register has a clock gate of its own instead of an enable (top_s5_eco2); four copies of the output select were tried after that and set aside (top_t2).
Every run is recorded in runs/ (runs/top_route.rst for the top's, runs/runs.csv for all), and every open item is listed below.

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, runs/*.rst).
lane_s5 and top_s6 are the lane's and the top's whole `signoff run` and the project's own checks inside `make signoff` from a clean checkout of dcbe625; lane_s5's figures equal lane_t1's.
runs/signoff.csv, which the record group compares with, is recorded from top_s6 and lane_s5.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 560 MS/s | 560.22 MS/s | top_s6 (bench) |
| latency, func and bypass | at most 12 cycles, equal | 12 and 12 | top_s6 (bench) |
| lane whole sign-off, func and shift, slow and fast | SIGNOFF PASS | **SIGNOFF PASS**; setup +0.516 ns (slow), hold +0.062 ns (fast); IR 0.041%; 21.42 mW; routing 0, DRC 0 | lane_s5 |
| lane SRAM clock lead | about 0.85 ns at slow | ring 0.852 / 0.386 ns, table 0.887 / 0.407 ns (slow / fast) | lane_s5, `make clock-lane` |
| top whole sign-off, func, bypass and shift, slow and fast | SIGNOFF PASS | **FAIL**: 26 groups pass; slack and antenna open, record failed against top_s5_eco2 and was recorded again | top_s6 |
| top setup, func and bypass | met | **-0.108 ns** at slow in func (11 endpoints, u_eq_core/difference_out[55] to u_out_stage/dec_data[18]), -0.097 ns in bypass (8 endpoints inside u_eq_core); +1.707 ns typical, +2.518 ns fast; shift +5.272 ns | top_s6 |
| top hold, every mode | met | **met**: +0.034 ns (slow), +0.053 ns (typical), +0.037 ns (fast) | top_s6 |
| top clock slew, port-register skew | 150 ps; 0.5 ns | 95 ps; clk_adc 0.355 ns | top_s6 |
| top electrical limits | no miss | pass (slew, load and fanout) | top_s6 |
| top antennas | no miss | **fail**: 17 nets (ratio up to 1877.9 against 200) | top_s6 |
| top structure, equivalence, gate simulation, crossings | pass | pass | top_s6 |
| top routing, DRC, LVS | 0, 0, pass | 0 violations, **DRC 0**, LVS pass | top_s6 |
| top static IR drop, fed at the north taps only | at most 1.1% | VDD 0.83%, VSS 0.49%, VDD_EQ 0.30% (`make ir-maps` pass) | top_s6 |
| top power, workload at typical | recorded | 144.3 mW (lanes 4 x 21.42 mW) | top_s6 |
| top SRAM clock lead (R10) | about 0.85 ns at slow | built, clock-top passes; table 0.832 / 0.391 ns, ring 0.842 / 0.394 ns (slow / fast) | top_s6, `make clock-top` |
| flat timing across the hierarchy | met | **fail**: setup -0.100 ns at slow (sign-off's path); crossings into and out of the lanes met (+0.102 / +0.036 ns); hold -0.182 ns (slow) and -0.114 ns (fast) on the scan input of u_eq_core/product[288]; no miss inside the lanes | top_s6, `make timing-flat` |
| design utilization, outline | 53%, W = 2H | 52.7%; core 2789.76 x 1394.82 um, die 2808.96 x 1409.94 um (die_area_um2 = 3,960,465) | top_r1 and top_s6, `make check-floorplan` |
| cells | lane nearest 16,000 | lane 16,075, top without lanes 25,850 (synthesis, with three gain reference sets and the output register's gate) | top_s6, lane_s5 (size) |
| coverage, lines and branches | 90% | top 99.3% / 97.9%, lane 99.5% / 97.5% | top_s6, lane_s5 |
| mutants, all and control | 85% of 30, 70% of 20 | top 86.7% / 80.0%, lane 86.7% / 85.0% | top_s6, lane_s5 |
| four-state reset and power cycle | no unknown output; match within 2,000 cycles | pass, pass | top_s6 (`make check-reset-x check-powercycle-x`) |
| idle standard-cell power | at most 15% of full load | 10.73% on the routed netlist | top_s6, `make idle-power` |
| scan shift through every chain | every chain whole | lane 4 chains, top 5 chains | lane_s5, top_s6 (`make check-scan-lane check-scan-top`) |
| isolation and power domains | every VDD_EQ net into VDD through a clamp | **fail**: check-domains, 2 loads (core_equalized[32] and [37] reach repair buffers u_eq_clamp/wire7941 and wire7946 on VDD ahead of their clamps); check-upf pass | top_s6 |
| floorplan: utilization, channels, pin sides, macro orientation | as planned | pass | top_s6 (`make check-floorplan`) |

Pending rows (signoff/pending, all citing top_s6): accordion_cal:slack, accordion_cal:antenna, timing-flat, check-domains.

Open items, in order of work:
- check-domains: repair before the ECO places buffers on VDD_EQ nets and names them under u_eq_clamp, and the stages before the ECO take cells under u_eq_clamp for clamp cells by name (flow/accordion_cal/domains.tcl), so two such buffers stayed on VDD south of the fence on top_s6. Placement and the tree should adopt by gate type as the route stage does;
- setup -0.108 ns at slow on the equalized output into dec_data and inside u_eq_core: the band north of the VDD_EQ region between the two SRAMs (x 780 to 1,440 um, 6 rows) is full, so the ECO keeps chained nets (eq_selected among them) and takes 28 of its buffers and diodes out again for want of a site. The result moves from run to run: make signoff's routes read -0.108 ns (top_s6) and -0.941 ns (top_t2, with select copies); the next step is to lay out the north supply taps again so that the ring can stand at the region's east edge (top_r22d stopped on FLW 933 there);
- 17 antenna nets, most at dec_data pins in the same band, whose diodes find no site;
- the ECO's own timing after routing reads high since 45e79a7: the load check extracts first, and after the second extraction in the session adjust_rc left the slow SPEF at nominal (top_t2: -0.615 ns against sign-off's -0.941 ns on the same database). Scaling through the SPEF's capacitance unit as sign-off does was tried on top_t2_eco2 and matched sign-off; it is not in this flow;
- the port registers' balance: the gate loop reuses its index as the buffer's number and inserts fewer buffers than it counts once the running number passes the count, and an early ungated port register has no remedy (top_t2: u_ctrl_regs/isolate 0.547 ns early); delaying it at its clock pin passed port skew on top_t2_eco2 but cost setup on isolate to dec_data (-0.982 ns);
- flat timing: hold -0.182 ns on a scan input inside u_eq_core that sign-off reads met at no less than +0.034 ns; the cause of the difference is not yet read;
- removing a tree buffer inside the route stage's incremental global route crashed the router (top_t1a), so late clock branches are only advanced in the ECO;
- the pa5 placement hooks (commit fab5cce), which failed detailed placement with the new RTL;
- the two chain walks of the port registers' balance (flow/accordion_cal/port_clock.tcl, advance_gate and advance_delayed) repeat each other and differ only in where they stop.

Mutant survivors: the SRAM read enable during writes, flops whose reset value equals their start, and the scan_mode term of the isolation enable, which no RTL simulation can see; the equalizer's busy term (eq_core, update_timer) and the lane's profile load (lane_input, ctl_load), whose port traces over the ten bench runs matched the unmutated design cycle for cycle in a comparison that is not kept in the repository; and the lane correlator's scan compare stuck at 1, which the sign-off command proved equivalent in one run and counted as a survivor when its proof ran out of time (top_s6, fn_top_r22c).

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
`make signoff` rebuilds both levels to GDS and runs `signoff run` on each level and the checks above (scripts/signoff.sh); from a clean checkout it took about two hours at eight threads (runs lane_s4 and top_s5), and 3 h 7 min beside other runs (lane_s5 and top_s6).
