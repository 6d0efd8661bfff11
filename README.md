# Accordion-CAL

Accordion-CAL is the background offset, gain and bandwidth-mismatch calibrator behind a 4-way time-interleaved 12-bit radar ADC, built in IHP SG13G2 at 140 MHz.
Four hardened lane partitions (cal_lane) correct offset and gain and find the chop alignment of each sub-ADC, and the top level (accordion_cal) runs a time-varying equalizer on a switched supply (VDD_EQ) across the interleaved stream.
The block takes and delivers four 12-bit samples per cycle (560 MS/s) with a fixed latency of 12 cycles, and holds ten SRAM macros.

![Placed top level, run top_l8h](doc/images/top_placed.png)

The design is **not signed off**. The lane is routed to GDS and its whole sign-off run fails on one SRAM pin's slew and on the missing record; the top is placed, 0.75 ns short of setup at the slow corner, and its clock tree, routing, GDS and sign-off are the next work. Every open item is listed below.

## Targets and results

Figures come from the runs named in the last column (runs/runs.csv, runs/*.rst, and `signoff run --only` at the commit given).
Sign-off as a whole has been run on the lane only (runs/lane_signoff.rst).

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 560 MS/s | 560.22 MS/s | bench `+test=workload`, `signoff run --only bench` at the last landing |
| latency, func and bypass | at most 12 cycles, equal | 12 and 12 | bench `+test=workload` (both modes), same run |
| lane setup at slow, placed, func | met (issue target: WNS no worse than -0.36 ns) | +0.713 ns, TNS 0 | lane_l8 (placement repair) |
| lane hold at slow, placed | met | +0.002 ns | lane_l8 |
| lane after routing, sign-off extraction | setup and hold met | setup +0.126 ns (slow), hold +0.007 ns (fast); overflow 0, router DRC 0, antenna 0, IR 0.047% | lane_r3, runs/lane_signoff.rst |
| lane whole sign-off | SIGNOFF PASS | **FAIL: electrical (one SRAM input slew, 0.616 against 0.595 ns), record open**; 28 checks pass, drc and lvs among them | lane_r4, runs/lane_signoff.rst, signoff/pending |
| top setup at slow, placed, func | met (placement target: WNS no worse than -0.36 ns) | **-0.754 ns, TNS -6.3 ns (missed)**; best so far -0.569 ns in the previous outline (top_l8e) | top_l8h (placement repair), runs/top_pipelined.rst |
| top hold at slow, placed | met | +0.058 ns (before the clock tree) | top_l8h |
| design utilization | 53% | 52.9% (lane 56.9%) | top_l8h, `make check-floorplan` |
| outline | W = 2H | core 2789.76 x 1394.82 um | top_l8h |
| lane size nearest 16,000 cells | LAGS 8 to 24 | 16,192 cells at LAGS = 8 | first synthesis, doc/plan.rst (Sizing) |
| coverage, lines and branches | 90% | passed at both levels | `signoff run --only coverage` |
| mutants, all and control | 85% of 30, 70% of 20 | top 26/30 (control bar passed); lane 26/30, 17/20 | `signoff run --only mutants` at a87ed73 (top), `make ci` in a fresh clone at cc27777 (lane) |
| four-state reset and power cycle | no unknown output; match within 2,000 cycles | pass, pass | `make check-reset-x check-powercycle-x` |
| early sign-off, both levels | PARTIAL, nothing failed | PARTIAL, nothing failed | `make early` at 618f61f |
| scan shift through every chain | every chain whole | lane: 4 chains pass; top: chains 16 to 20 pass on top_l8g (105, 571, 571, 1138, 1139 flops) | `make check-scan-lane check-scan-top`, runs/scan_shift.rst |
| isolation and power domains | every VDD_EQ net into VDD through a clamp | **fail on top_l8h**: 139 of 140 clamps fed straight from their VDD_EQ driver, one repair buffer (u_eq_clamp/wire7789) between; 1,412 repair buffers not yet connected to a supply before the final step | `make check-domains`, runs/domain_check.rst |
| top setup with OCV after routing, hold, IR drop (1.1% top), idle power (15%), DRC, LVS | as the specification | not run | the top's clock tree, routing and GDS are not built yet |

Open items, in order of work: top placed timing on the output path and the estimator's copy of the correction, which leave the region across the VDD band (runs/top_pipelined.rst); the lane's SRAM input slew and its record (signoff/pending); the top's clock tree against the routed lane views, routing, GDS and whole sign-off; the SRAM clock lead, which the lane's tree does not build (ring +0.012 ns, table -0.048 ns at slow, runs/lane_route.rst) while the specification plans one; rerunning the scan and domain checks on the new databases; flat timing, IR maps of both rails from the north taps, idle power and the antenna-domain check on routed databases; RTL freeze.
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
| scripts/ | the project's own checks (floorplan, four-state simulations) and report helpers |
| design.json, designs/ | design descriptions of the top and of the lane for the sign-off tool |

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
CI installs pytest and NumPy from PyPI.

## Test command

```
make ci
```

It runs the model self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-state reset and power-cycle simulations, the lane flow through global placement, `signoff run --early` on both levels and the floorplan check with its negative case, and ends with a line `ci: N passed, N failed`.
Other targets: `make synth-lane place-lane cts-lane route-lane final-lane views-lane abstract-lane synth-top place-top`, `make model` (vectors), `make convergence`, `make early`, `make check-floorplan`, `make check-scan-lane check-scan-top check-domains` (the project's own scan and power-domain checks, outside CI).
