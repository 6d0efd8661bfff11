Top: first global routes
------------------------

The top's route stage (make route-top) starts from the tree of run top_r1_cts (placement top_r1, RTL of
fab5cce). No global route of the top has finished yet, so the top has no routed database, GDS or
sign-off run. This note records what the attempts showed.

Layer adjustments never reached the router (run top_r1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first attempt used 0.65 on Metal2 and 0.5 on Metal3 and ran its extra congestion rounds without
converging. We lowered them to 0.4 and 0.3 in FASTROUTE_TCL, but the second attempt printed the same
resource table::

    Metal2     Vertical       274793         83637          69.56%

ORFS reads FASTROUTE_TCL at the floorplan and keeps the result in the database, so a route stage run
from an old placement never sees a change there. The route's own adjustments now stand in
flow/accordion_cal/pre_route.tcl (PRE_GLOBAL_ROUTE_TCL), and FASTROUTE_TCL keeps the values that the
placement was made with (routability-driven placement reads them). Changing it did change global
placement, and two placements then stopped in detailed placement beside the ring (runs top_r3 and
top_r4, DPL-0033).

Where the overflow stands (probe of run top_r5)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A global route of the same database with the route's adjustments, ten congestion rounds and
-allow_congestion (build/grt_probe2.tcl, not committed) ended with 9,359 congested edges::

    over a lane        7,637   (7,606 of them with capacity 0)
    south margin         778
    strip                666
    channels, margins    278

The lanes block Metal1 to Metal5, so every edge over a lane has no capacity. Only 255 nets cross the
lanes, but each does so over 150 to 200 edges, and 90% of those edges lie in the lanes' lowest 400 um.
They are nets of the chop generators, their scan chain and repair buffers, which global placement put
in the 19 um south margin under the lanes. That margin holds too few horizontal tracks for a chain
that runs under all four lanes, so the router spills the rest across the lanes.

Fixes in the flow
^^^^^^^^^^^^^^^^^

- The route's layer adjustments (0.4, 0.3, 0.15, 0.15) in pre_route.tcl.
- flow/accordion_cal/channel_cells.tcl moves every standard cell below the strip, except the diodes
  at the lanes' pins and the VDD_EQ group, onto the strip's first row before legalization. Hard or soft
  blockages could not do this, since global placement counts them against the VDD_EQ region's area
  wherever they stand (GPL-0301 at 116%). In run top_r5 it moved 429 cells from the channels and
  margins, and in run top_r6 675 cells once the south margin was included.
- The supply pins that pdngen puts on every strap are replaced by the planned taps (six VDD, four
  VDD_EQ, ten VSS) on the northmost TopMetal2 strap of each net (flow/accordion_cal/supply_taps.tcl).

Run top_r6 (route stage from top_r1_cts with all three fixes, 675 cells lifted) did not converge
either: it was stopped after 30 minutes in its fifth round of 30 extra congestion iterations. Its
overflow map was not written, so we do not know how much the lifting removed. The next step is a probe
like the one above on top_r6's pre-route state, to see whether the spill over the lanes is gone and
what remains. The detailed route, GDS and whole sign-off of the top are open.

Diodes under the lanes (probe of run top_r6)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The same probe on top_r6's pre-route state still left 9,337 congested edges, 7,335 of them over the
lanes, now from 351 nets. The nets that cross most are lane inputs from the strip, for example::

    net6294: lane_diode_u_lane1/2/3 at y = 18.9 um, u_lane1/2/3 cal_ref[16] (north pins), place6295 at y = 1047.1 um

flow/accordion_cal/lane_antennas.tcl tested whether a pin stands on the lane's north edge with a
tolerance of one database unit instead of one micron. Every north pin's diode therefore went two rows
below the lane, in the south margin (484 of the 804 diodes stood there, where only the lanes' south
inputs, about 13 a lane, need them), and each such net had to cross its lane. The test now allows one
micron. A probe with the fix was still running at the end of this session, so whether the top now
routes is not known.
