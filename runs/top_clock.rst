Top: clock tree and the first look at routing
-----------------------------------------------

The top's tree step (make cts-top) starts from the repaired placement and reads the routed lane's
views, whose arcs carry the lane's own clock tree (1.57 to 2.17 ns of insertion at slow). These runs
started from the placement of run top_l8h on 8 threads. Figures marked flow come from the tree step's
own log; the others are an OpenSTA session on the saved database at slow, func, with the lane's
corner-scaled parasitics and placement estimates (build/lead/sta_top.tcl, not committed).

Tree as built (run top_cts1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree builder makes one tree per clock net. It treats the four clock gates and the four lanes as the
sinks of clk_adc, and then delays the ungated registers by a chain of 25 buffers (about 2.5 ns) to meet
the lanes' insertion delay. The gated branches get no such delay, so the branches reach their registers
far apart::

    branch                   registers   mean arrival (ns)
    ungated (delay chain)          326   3.55
    u_cg_eq                       2277   2.78
    u_cg_table                     248   2.63
    u_cg_pipe                      504   2.38
    u_cg_chop                       64   2.30

The worst path ran from the ungated isolation register through the clamps into the output stage, which
is clocked 1.2 ns earlier. Repair after the tree then strung 40 rebuffer cells on it and stopped at
-2.46 ns (flow), with hold at -0.32 ns.

The lane pins themselves are not critical: every path into or out of a lane had more than 2.2 ns of
setup slack, and the worst hold miss at a lane pin was -0.39 ns (scan_in of lane 1), which hold repair
mends.

Fix: branch balance (run top_cts2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

flow/accordion_cal/clock_balance.tcl runs after the tree and before repair. It groups the clk_adc
registers by the clock gate above them, takes the latest gated branch as the target, removes delay
buffers from the ungated chain down to it and puts tree buffers (sg13g2_buf_16, as in the tree, so
that the balance holds at both corners) in front of each earlier gate. The constraints are then read
again, since the port budgets follow the mean arrival::

    [INFO FLW-0910] clock branch delayed            326 registers, mean arrival 4.224 ns
    [INFO FLW-0910] clock branch gate u_cg_chop/u_cell    64 registers, mean arrival 4.338 ns
    [INFO FLW-0910] clock branch gate u_cg_eq/u_cell  2277 registers, mean arrival 4.325 ns
    [INFO FLW-0910] clock branch gate u_cg_pipe/u_cell   504 registers, mean arrival 4.324 ns
    [INFO FLW-0910] clock branch gate u_cg_table/u_cell   248 registers, mean arrival 4.385 ns

.. list-table::
   :header-rows: 1

   * - run
     - branch spread (ns, flow)
     - setup WNS after repair (ns, flow)
     - hold WNS after repair (ns, flow)
   * - top_cts1
     - 1.25
     - -2.462
     - -0.322
   * - top_cts2
     - 0.16
     - -1.819
     - +0.051

The balance removed the skew, but not the miss. The remaining paths end at u_out_stage/dec_data and
start at the correction registers and the isolation register. Between the clamp and the output
register the output stage subtracts and saturates in some 30 levels of logic, which took 6.45 ns
already at placement (slack +0.13 ns there with ideal clocks), and its cells are spread along the north
rows over 500 um. The fix belongs to placement and to that stage's logic, not to the tree.

Coefficient table outside the core
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Global routing of run top_cts2 stopped at once::

    [WARNING GRT-0039] Found pin A_DIN[0] outside die area in instance u_eq_coef_table/u_sram/u_macro.
    [ERROR GRT-0028] Found 2 pins outside die area.

The floorplan put the table 40 um west of the region, which in the resized outline is 6.24 um west of
the core's edge and 6.24 um past the die. The placement stages never noticed. The table now stands flush
with the core's west edge, 24.5 um from the region. A first try, ten sites inside the core, left a strip
of rows with no strap (PDN-0179). The floorplan check now requires every macro inside the core, and
refuses a copy of the floorplan with the table 6 um outside it (make check-floorplan). On the old
placement it gives::

    MISS top: u_eq_coef_table/u_sram/u_macro inside the core

Not done here: no top database was routed in these runs, and the tree's slew and the clock lead of the
top's two SRAMs were not measured.
