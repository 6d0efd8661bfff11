Lane: clock tree, routing and GDS
---------------------------------

The lane (LAGS = 8) now goes from its repaired placement through the clock tree, global and detailed
route, fill and GDS with the ORFS stages (make cts-lane, route-lane, final-lane), on 8 threads.
This note covers the runs that decided the route, and runs/lane_signoff.rst the sign-off of the result.

Congestion of the trial route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The trial global route (run lane_l8_trial_route) stopped with 129 overflow.
Every one of the 73 congestion entries of its report lies over an SRAM, 70 of them in the north-east
corner over the table (x 583 to 654 um, y 943 to 1013 um), for example::

    violation type: Horizontal congestion
        srcs: net:scan_in[2] net:scan_mode net:cal_power[7] ... (30 nets)
        comment: capacity:25 usage:30 overflow:5
        bbox = (583.2000, 1000.8000) - (590.4000, 1013.0400) on Layer -
    violation type: Horizontal congestion
        srcs: net:bus_wdata[24]
        comment: capacity:0 usage:1 overflow:1
        bbox = (626.4000, 993.6000) - (633.6000, 1000.8000) on Layer -

We read the congestion map layer by layer (the GUI's routing heat map, dumped offscreen from a global
route of the trial database).
It shows the cause:

- 54 of the 210 north signal pins stand over the table, and 4 over the ring. The SRAMs reached to
  1.76 um below the top row, so these pins had only the 5.5 um strip above the macro to leave by.
- The macro's obstructions cover Metal1 to Metal4 over its whole area, so the map reads 100% on Metal2
  and Metal4 there and no net can turn north or south over it.
- Metal5 over the table reads 80 to 112%. Its supply pins, turned to run east to west, meet each
  TopMetal1 strap in a via stack (via4_5 and via5_6, 2.2 x 2.8 um) every 11.24 um, which takes much of
  the layer. This is also why Metal5 carried 0.5% of the demand over the whole lane.

The overflow was therefore local and structural, and no layer adjustment could cure it.

Fix
^^^

- The floorplan stops each SRAM six rows (22.68 um) short of the north edge and puts a placement
  blockage over the gap, which leaves the pins over the macros a channel west on Metal3 and Metal5.
  The lane outline, the pins and the macros' orientation and edges are unchanged.
- The global route reserves 40% of Metal2, 30% of Metal3 and 15% of Metal4 and Metal5
  (flow/cal_lane/fastroute.tcl). We compared settings on the same clock tree database, with global
  route alone:

.. list-table::
   :header-rows: 1

   * - adjustment (Metal2, Metal3, Metal4, Metal5)
     - overflow
     - Metal2 usage
     - Metal5 usage
     - wire length (um)
   * - 0.05 each (the kit's)
     - 0
     - 55.4%
     - 0.3%
     - 1,292,630
   * - 0.4, 0.3, 0.15, 0.15
     - 0
     - 60.5%
     - 7.1%
     - 1,365,220
   * - 0.65, 0.5, 0.15, 0.15
     - 2
     - 68.8%
     - 26.7%
     - 1,529,042

The middle row was taken, since it keeps Metal2 off its limit for pin access at a wire length 6% above
the kit's setting.

Pins, scan ports and the pin freeze
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first routed run (lane_r1) showed two more faults that the layout inherits from placement:

- The I/O placer put the pins somewhere else once the cells moved (210 of 225 signal pins differed from
  the abstract the top is placed with). The flow now places every signal pin at that abstract's
  position (flow/cal_lane/pin_positions.tcl, written by flow/cal_lane/pin_positions.py from
  build/views/cal_lane/cal_lane.lef, make pin-positions-lane). The routed abstract has the same size
  and the same 227 pins, each with the same layer and rectangle.
- The scan ports had no buffer, and scan_en drove its 1,659 SCE pins directly (45.7 ns of slew at
  sign-off), because both modes hold it by case analysis and repair passes constant nets by. The
  stitch step now buffers each scan port at its pin, and the tree step lifts the case analysis while
  repair_design builds the enable tree (292 buffers).

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow
     - detailed route violations
     - antenna violations
     - wire length (um)
   * - lane_l8_trial_route
     - SRAMs against the north edge
     - 129 (Metal4 76, Metal3 29, Metal5 18, Metal2 6)
     - not run
     - not run
     - 1,310,184 (global)
   * - lane_r1
     - pin channel, layer adjustments
     - 0
     - 0
     - 0 (212 diodes)
     - 1,071,965
   * - lane_r2
     - pins frozen, scan port buffers and enable tree
     - 0
     - 0
     - 0 (199 diodes at global route)
     - 1,104,194

Detailed route of lane_r2 took 11 minutes and reached no violations in each of its four antenna
rounds. Fill uses sg13g2_fill_1 to sg13g2_fill_8 only (25,470 cells in lane_r1), with no decap cells.
The figures of the last run and its sign-off are in runs/lane_signoff.rst.

The picture doc/images/lane_routed.png is written by scripts/layout_picture.tcl from the 6_final.odb of
lane_r3 and halved in size with ImageMagick (convert -resize 50% -colors 128).

Not checked here: the stricter antenna deck of the kit on the top's GDS (the lane's inputs have no
diodes of their own, and the abstract carries no antenna values), and density fill, which sign-off
does not judge.
