Lane: SRAM clock lead and SRAM input slew
-----------------------------------------

The lane now builds the SRAM clock lead of the plan (section on the SRAMs and the macro clock lead)
and clears the slew at the table's data pins. Both runs below started from the repaired placement of
lane_r4 and went through the tree, routing and GDS on 4 threads, in a flow variant of their own.
Sign-off ran as a whole (``signoff run`` with ``-j 4``) on each result.

Clock lead
^^^^^^^^^^

Each register of the lane is on a port path, since scan_en reaches every flop, and sign-off holds
every such register within 0.5 ns of the mean clock arrival (0.295 ns in lane_r4). Delaying the
neighbours of an SRAM by 0.85 ns would break that bound, so the lead is built on the SRAM's side
instead. The SRAMs are not counted among the port registers.

The tree step balances each SRAM against its registers with a chain of delay buffers behind its clock
gate (nine sg13g2_buf_16 for the ring, six for the table), about 0.1 ns each. After the tree,
flow/cal_lane/clock_lead.tcl takes the buffers of each SRAM's own branch out one at a time, nearest
the SRAM first, until the lead reaches 0.85 ns on the late arrivals at slow. The first buffer behind
the gate and the last one at the SRAM stay. The table's gate (u_cg_bus) also had five delay buffers
ahead of it, which delayed the gate's registers and the SRAM alike. They are moved behind the gate,
onto the registers' branch, so the gate's registers keep their arrival and the table can lead. Timing
repair runs after this, so hold repair no longer sees the SRAM inputs.

::

    [INFO FLW-0911] u_accumulator/u_ring/u_macro: lead 0.015 ns before, 0.879 ns after, 9 branch buffers removed, 138 neighbouring registers
    [INFO FLW-0910] u_cg_bus/u_cell: 5 delay buffers moved behind the gate
    [INFO FLW-0911] u_table/u_sram/u_macro: lead -0.075 ns before, 0.912 ns after, 5 branch buffers removed, 173 neighbouring registers

Hold buffers at the tree step fell from 64 to 30, and the remaining ones sit on port inputs to the
input registers.

SRAM input slew
^^^^^^^^^^^^^^^

The table's data bus runs some 300 um along its pin edge. Sign-off extracted up to twice the
capacitance that the flow estimated on these nets (coupling between the parallel wires), and
repair_design holds a macro pin to its limit without the slew margin. In lane_r5 a buffer at each SRAM
input above 0.3 ns of estimated slew (25 pins) cleared A_DIN[46], but three other data pins driven by a
sg13g2_buf_2 over 325 um rose to 0.47 to 0.60 ns, and the lead took 0.85 ns from the port paths into
the table, where size-1 cells drove up to 195 fF::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_table/u_sram/u_macro/A_DIN[27] 0.5979 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table/_0678_/Y 306.1 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.15892 ns (at least 0), bus_wdata[15] to u_table/u_sram/u_macro/A_DIN[47]

    1   3.1811    0.0330    0.0044    5.1092 ^ bus_wdata[15] (in)
    6 194.6002    1.2265    0.9300    6.0391 ^ input444/X (sg13g2_buf_1)
    2 162.6804    1.0508    1.4616    7.5008 v u_table/_0698_/Y (sg13g2_inv_1)

lane_r6 adds two steps:

- At the tree step, after the lead, every combinational cell ahead of an SRAM input whose estimated
  output slew is above 0.4 ns takes its twin of four times the strength (twice where that is the
  largest), 102 cells (flow/cal_lane/sram_drivers.tcl).
- At global route, every SRAM input above 0.25 ns gets a buffer at the pin, in rounds until none is
  left, since the new buffers move other nets of the bus (41 and 2 pins). Repair then runs again with
  the pin buffers held. The worst SRAM input slew estimated there is 0.250 ns.

Abstract
^^^^^^^^

The routed abstract of lane_r5 was not identical to the frozen one: the router took the tie net of
the table's A_BIST_BM[60] along the 0.96 um strip between the core and the die's east edge
(x = 654.24 um), and the abstract's obstructions grew from x = 653.76 to 654.385 um. The top would
not see that wire. From lane_r6 on, obstructions on Metal1 to Metal5 close the strips east and west
of the core from global routing to the end of detailed routing (flow/cal_lane/pre_global_route.tcl,
flow/cal_lane/detail_route.tcl). They are removed before the database is written, because the
abstract writer counts every obstruction as occupied. No signal pin lies in either strip.

Results
^^^^^^^

Sign-off figures (slow for setup, fast for hold, func mode) and the lead from make clock-lane on the
flow's extraction of each final database:

.. list-table::
   :header-rows: 1

   * - figure
     - lane_r4
     - lane_r5
     - lane_r6
   * - verdict
     - FAIL (electrical)
     - FAIL (slack, electrical)
     - PASS
   * - setup slack
     - +0.123 ns
     - -0.159 ns
     - +0.425 ns
   * - hold slack
     - +0.006 ns
     - +0.012 ns
     - +0.007 ns
   * - worst SRAM input slew (limit 0.595 ns)
     - 0.616 ns
     - 0.598 ns
     - 0.261 ns
   * - ring lead, slow / fast
     - +0.012 / +0.011 ns (lane_r3)
     - 0.846 / 0.384 ns
     - 0.850 / 0.386 ns
   * - table lead, slow / fast
     - -0.048 ns at slow (lane_r3)
     - 0.881 / 0.404 ns
     - 0.880 / 0.402 ns
   * - hold buffers at the tree step
     - 64
     - 30
     - 30
   * - port skew, slow
     - 0.295 ns
     - 0.288 ns
     - 0.271 ns
   * - cell area, utilization
     - 272,234 um2, 63.4%
     - 270,792 um2, 63.1%
     - 271,534 um2, 63.3%
   * - abstract equal to the frozen one
     - yes
     - no (tie net east of the core)
     - yes

Slack at the SRAM pins of lane_r6, on sign-off's extraction (OpenSTA, one corner a session):

.. list-table::
   :header-rows: 1

   * - path
     - ring, slow
     - ring, fast
     - table, slow
     - table, fast
   * - input hold
     - +0.78 ns
     - +0.30 ns
     - +0.43 ns
     - +0.15 ns
   * - input setup
     - +4.17 ns
     - +5.71 ns
     - +0.45 ns (A_REN from bus_addr[0])
     - +2.54 ns
   * - read path setup (clock-to-output 5.2 ns at slow)
     - +1.24 ns
     - +4.90 ns
     - +1.33 ns
     - +4.94 ns

The shift mode passes as well (setup +13.28 ns, hold +0.007 ns). The worst hold of the lane is not at
an SRAM but on a scan path into the input register (u_input/sign_history[16], +0.007 ns at fast).

The whole sign-off of lane_r6 was run with ``--record``, which wrote runs/signoff.csv. Every check
passed except electrical and record, which failed only because their pending rows no longer covered
a failure. Both rows were then removed from signoff/pending, and a second whole run gave::

    SIGNOFF PASS cal_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Other changes
^^^^^^^^^^^^^

- The floorplan of the lane is no longer redone when a hook of the tree or routing steps changes.
  Those hooks are prerequisites of their own step in the Makefile, and the routed views' folder can
  be set from the command line (LANE_ROUTED_VIEWS).
- Views and clock reports run with a pinned thread count.

Not checked
^^^^^^^^^^^

- The lead is measured with the flow's own extraction (6_final.spef) in clock_report.tcl, and the
  SRAM pin slacks with sign-off's parasitics in a separate OpenSTA session. Sign-off itself does not
  report the lead.
- The top has not been timed against the new routed views (build/views/cal_lane_lb). Their clock arcs
  to the table's read data and from the bus ports change with the lead.
- The changed flow ran once from the lane_r4 placement. A run from synthesis was not made.
- config.mk gained two route hooks, which makes the Makefile redo the lane's floorplan on its next run
  of a lane target.
