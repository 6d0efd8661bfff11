Scan shift through every chain
------------------------------

The flow stitches mux-D chains by location (four per lane on the lane's own scan ports, five of the top's
own, by clock domain and rail), and sign-off does not trace them. ``make check-scan-lane`` and
``make check-scan-top`` trace each chain in the database from scan_in to scan_out over SCD and Q, through
buffers, inverters and clamp gates, and then shift every chain at once in Icarus on the netlist that
write_verilog gives from the same database, with the kit's cell and SRAM models. scan_mode and scan_en
are high and both resets are held inactive, since scan_mode bypasses the reset synchronizers. Each chain
takes a pseudo-random pattern 100 bits longer than itself, and every bit must come out of the matching
scan_out exactly one chain length of edges after it went in.

The trace also requires every scan flop to be on exactly one chain, each chain to have one clock root and
one supply, the VDD_EQ chains to leave through a clamp gate, and every synchronizer first stage to feed only
its own second stage. At the top the four lanes are hard macros, simulated as empty cells. The top's run
checks that scan_in[4k+b] reaches lane k's scan_in[b] and that its scan_out[b] reaches scan_out[4k+b], and
leaves the lanes' own chains to the lane's run.

Results
^^^^^^^

We ran both targets on copies of the placed databases (3_6_place_repair_timing.odb, the lane's of 06:04
and the top's of 08:51). Neither level had a 6_final.odb yet.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - flops
     - clock
     - supply
     - shift
   * - cal_lane
     - 0, 1, 2, 3
     - 414, 415, 415, 415
     - clk_adc
     - VDD
     - all bits out after exactly the chain length
   * - accordion_cal
     - 0 to 15
     - in the lanes
     - clk_adc
     - VDD
     - reach the lanes' ports and back, not simulated
   * - accordion_cal
     - 16
     - 105
     - clk_cfg
     - VDD
     - all bits out after exactly the chain length
   * - accordion_cal
     - 17, 18
     - 506, 506
     - clk_adc
     - VDD
     - all bits out after exactly the chain length
   * - accordion_cal
     - 19, 20
     - 728, 728
     - clk_adc
     - VDD_EQ
     - all bits out after exactly the chain length, through u_eq_clamp/_158_ and u_eq_clamp/_448_

All 1,659 scan flops of the lane and all 2,573 of the top are on a chain. The shift took 4 s for the lane
(17,439 instances) and 10 s for the top (27,711). The lane passes. The lane's 4_cts.odb, copied when it
appeared, passes as well, with the same lengths.

The top fails on one structural miss::

    MISS chain 16: synchronizer first stage u_rst_cfg_sync/u_sync/meta$_DFF_PN0_ feeds another flop
         u_cfg_port/cross_wdata\[16\]$_DFFE_PN0P_ on the chain

The snake reached the clk_cfg reset synchronizer's second stage before its first, so the stitch links q to
meta's SCD and meta's Q to the next flop in the snake. scan_keep_synchronizers (flow/lib/scan.tcl) pulls a
second stage forward only when it comes after its first stage in the snake. The first stage then has a
load besides its second stage, which the crossings check fails after layout. The other four synchronizers
are stitched correctly. The stitch is not changed in this record, and the check keeps the miss until it is.

Design review row R7 asks for a pattern that toggles the isolation and region reset flops. They are on
chain 17 (u_ctrl_regs/isolate at position 259, u_ctrl_regs/release_reset at 333), and each toggled 297
times during the shift while chains 19 and 20 came out whole.

Models
^^^^^^

The kit's flops drive Q with no delay. Behind the lane's clock tree (4_cts.odb) the unchanged models lost
about half the bits of every chain (258 of 514 wrong on chain 0), because a flop's new Q reached the next
flop's SCD before that flop's clock edge. The check compiles a copy of the cell models, made in its work
folder, with 0.1 ns on every flop and latch output. Every bit then came through.

Faults
^^^^^^

Each target first runs the check on faulted copies of its database and requires it to fail.

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - result
   * - check-scan-lane
     - chain 0, SCD of the flops at positions 101 and 201 swapped (tests/faults/scan_swap.tcl)
     - refused: chain 0 is 314 long and 1,559 of 1,659 flops are on a chain
   * - check-scan-top
     - chain 19, the same swap
     - refused: 2,473 of 2,573 flops on a chain
   * - check-scan-top
     - scan_mode input of the isolation enable gate u_ctrl_regs/_1340_ tied low (tests/faults/isolation_scan_term.tcl)
     - refused by the shift: 381 of 828 bits wrong on chain 19 and 369 on chain 20

Not checked: the lanes' chains through the top's netlist, the routed databases (not built yet), and
capture. The targets are not part of ``make ci``.
