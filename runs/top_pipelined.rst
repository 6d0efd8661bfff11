Top placement after the capture register and the equalizer pipelining
----------------------------------------------------------------------

The first top placement (run top_l8, runs/top_placed.rst) missed setup by 3.85 ns at the slow corner, with
TNS of -267 ns over some 270 endpoints, almost all inside u_eq_core. Synthesized alone, the same eq_core
had at least 1.3 ns of slack on every path (0.0 wire load), so the loss was placement: the region is a
strip of 1,933 x 287 um that global placement filled to 80%, and one 28-bit add of the coefficient sum had
its cells spread from x = 808 to 1,888 um.

We made these changes, each for a path named in the reports:

- a capture register for the lane outputs on VDD in the strip, which takes the cross-die wire off the
  differentiator (slope_q, -0.98 ns); the latency goes from 10 to 11 cycles (specification, Latency);
- a copy of the coefficients beside the multipliers (product, -2.26 ns), which keeps the coefficient
  timing of a sample at n + 6;
- the estimator's own copy of the sample and the correction (difference_q, -3.54 ns);
- the step, the coefficient sum and its saturation in more register stages (step -1.83 ns, coef_next
  -3.85 ns); the update timer starts later so the new coefficients still hold from E + 32;
- a VDD band of six rows in place of 45 um, which gives the region 43,000 um2;
- the synchronized resets on 8x buffers (recovery at the coefficient table, -0.63 ns);
- repair buffers between a VDD_EQ driver and its clamp join the region (found by make check-domains).

Runs
^^^^

.. list-table::
   :header-rows: 1

   * - run
     - result
     - func WNS (ns)
     - func TNS (ns)
     - hold (ns)
   * - top_l8b
     - detailed placement stopped (DPL-0033, six ring tie cells off their sites)
     -
     -
     -
   * - top_l8c
     - global placement stopped in the scan stitch (one tie cell per module, tried and dropped)
     -
     -
     -
   * - top_l8d
     - placement repair
     - -4.562
     - -28.7
     - +0.017
   * - top_l8e
     - placement repair
     - -0.569
     - -3.1
     - -0.018
   * - top_l8f
     - placement repair
     - -0.605
     - -6.9
     - +0.009
   * - top_l8g
     - placement repair
     - -0.789
     - -13.0
     - +0.049
   * - top_l8h
     - placement repair
     - -0.754
     - -6.3
     - +0.058

In top_l8b about 200 tie cells of the ring's BIST and mask pins crowded the row under the ring's
keep-out. Skipping the tie fanout repair (top_l8c) left one tie net for all of a module's constants,
which the scan stitch then handed to a chain's last flop, so it was dropped; the ring's tie cells are
now spread over eight rows under the keep-out before legalization.

top_l8d left 22 failing endpoints at the slow corner (make timing-top, func)::

    u_eq_core/change          12   -4.562
    u_eq_core/coef_sum         1   -0.290
    u_eq_core/product          4   -0.098
    u_eq_core/slope_q          1   -0.028
    u_out_stage/dec_data       4   -0.011

The worst is the 17-bit difference between a block sum and the ring's old word, whose ripple ran
through 25 cells in one cycle. It is now split into two 8-bit halves over the two cycles after the block
end, and the 28-bit coefficient sum into two 14-bit halves (run top_l8e).

top_l8e (commit a87ed73) leaves 23 failing endpoints, against some 270 in top_l8::

    u_eq_core/correction       3   -0.569
    u_eq_core/slope_q          4   -0.381
    u_eq_core/product          7   -0.173
    u_eq_core/window_sum       7   -0.118
    u_eq_core/change_new       1   -0.072
    u_eq_core/shifted          1   -0.030

The worst is now the four-operand 37-bit sum of the partial products (correction_q) and the
differentiator behind the capture register. Both are one cycle of the output path, so the next fix
adds the twelfth latency cycle (the last one the requirement allows) as a pair sum of the partial
products, with one more register on the bypass line. The placement hold miss (-0.018 ns) is left to
the repair after the clock tree. Only func was timed in these runs; bypass and shift were not.
Global placement inflated the region's cells by 28% for routability (GPL-1012) and gave a minimum
feasible density of 0.78 there, so the region stays the tightest part of the floorplan.

top_l8f and top_l8g
^^^^^^^^^^^^^^^^^^^

top_l8f took the twelfth latency cycle for pair sums of the partial products, with a fifth register on the
bypass line, and placed the 65 capture flops in the VDD rows under the region below their loads before
legalization. correction and slope_q then met, and the misses moved to the multipliers::

    u_eq_core/product         18   -0.605
    u_out_stage/dec_data       9   -0.080
    u_eq_core/shifted          4   -0.047
    u_eq_core/change           2   -0.033

CI's floorplan check then read 54.9% design utilization against the plan's 53% (tolerance 1.5 points),
since the new registers add some 700 scan flops. The core was sized again to 2789.76 x 1394.82 um
(52.9%), which also makes the strip 26 um taller. The first placement in that outline (top_l8g) came
out worse, on the output path and the estimator's copy::

    u_out_stage/dec_data      40   -0.789
    u_eq_core/difference_q     3   -0.638
    u_eq_core/product          2   -0.033

Both start at the correction registers in the region and end on VDD across the band, so the next step
is to place out_stage and the estimator's copies against the region's north edge, as the capture flops
are against its south edge. The placement target of -0.36 ns is missed by 0.43 ns in the landed outline.

top_l8h (commit feaa817) repeats top_l8g with the clamp gates kept out of the VDD_EQ group. In top_l8g
the new adoption rule for buffers before a clamp had also taken the clamps, whose enable comes from
another clamp cell, and make check-domains found all 140 clamp loads behind VDD_EQ drivers. In top_l8h
139 of 140 clamps take their VDD_EQ net straight from its driver. The check still fails on one repair
buffer named u_eq_clamp/wire7789 between u_eq_core/_18073_ and its clamp, and on 1,412 repair buffers
without a supply connection (25 on the isolation enable's tree), which the final supply step of the
flow connects; both must be read again on the routed database.
