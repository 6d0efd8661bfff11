Power-domain check of the top
-----------------------------

The equalizer and its estimate ring run on VDD_EQ inside the region's fence, and every net that leaves
them must pass an AND clamp on VDD (u_eq_clamp), enabled from the always-on sequencer, with no VDD buffer
ahead of the clamp. Sign-off does not check domain crossings, so ``make check-domains`` reads the top's
database in OpenROAD and judges three rules:

- Isolation. Every signal net driven by a cell whose power pin is on VDD_EQ (the ring included) may reach
  cells off VDD_EQ only at clamp gates under u_eq_clamp on VDD. The other input of each gate is traced
  back through buffers and inverters to one source, which must be on VDD, and every cell on that path
  must be on VDD. A cell whose power pin is not connected counts as off VDD_EQ.
- Antenna domain (design review, row S2). Every antenna diode must be on the rail of its net's driver, so
  no VDD_EQ diode sits on a VDD-driven net and no VDD diode on a VDD_EQ-driven net. Fill and tap cells
  carry no signal net and are judged by the region rule.
- Region. Every cell inside the fence is on VDD_EQ, and every cell outside it is on VDD.

Results
^^^^^^^

We ran the check on a copy of the top's placed database (3_6_place_repair_timing.odb of 08:51). The
rebuild that was running at the time had not written a new one, and there is no 6_final.odb.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - signal nets driven from VDD_EQ
     - 20,815
   * - of them, nets that reach cells off VDD_EQ
     - 140 (72 correction, 64 coefficient, writeback_req, busy and two scan chains)
   * - clamp gates (sg13g2_nand2_1 with an inverter) fed straight from their VDD_EQ driver
     - 84 of 140
   * - loads off VDD_EQ that are no clamp gate
     - 92, on 70 nets, all placement buffers with unconnected power pins
   * - isolation enable
     - u_ctrl_regs/_1340_ (sg13g2_nor2_1) on VDD, from scan_mode and u_ctrl_regs/isolate
   * - cells on the enable's buffer tree with unconnected power pins
     - 25
   * - antenna diodes
     - none (not applicable before antenna repair)

.. list-table::
   :header-rows: 1

   * - supply
     - logic
     - buffers
     - flops
     - macros
     - all
   * - VDD
     - 3,783
     - 690
     - 1,117
     - 5
     - 5,595
   * - VDD_EQ
     - 14,782
     - 4,513
     - 1,456
     - 1
     - 20,752
   * - not connected
     - 0
     - 1,364
     - 0
     - 0
     - 1,364

The check fails with four misses::

    MISS every cell is supplied from VDD or VDD_EQ, 1364 buffer cells on unconnected
    MISS VDD_EQ nets leave the domain only at clamp gates on VDD, 92 loads are not:
         core_coef\[0\] reaches place7598 (sg13g2_buf_1 on unconnected)
    MISS the clamp enables pass only VDD cells, 25 are not:
    MISS cells inside the fence are on VDD_EQ and cells outside on VDD, 1364 are not:
         1364 cells outside the fence have no supply connection

Every VDD_EQ cell stands inside the fence and every cell inside it is on VDD_EQ. The 1,364 buffers that
placement and its repair added have no supply connection yet, since ORFS connects supplies again only in
its final report step. All of them stand outside the fence. Two findings follow:

- Repair put buffers outside the fence on 70 of the 140 crossing nets (mostly core_coef, which also
  feeds logic inside the region). They drive loads back inside the region, and on 56 nets they also sit
  between the VDD_EQ driver and its clamp gate. On VDD these buffers are what the plan forbids, since a
  dead VDD_EQ driver leaves their input floating. Buffers on these nets belong inside the region, on
  VDD_EQ, ahead of the clamp.
- 91 of the unconnected buffers carry a u_eq_core/ name (place and rebuffer cells) while standing outside
  the fence. The flow's global connection rule for u_eq_core/.* would put them on VDD_EQ in VDD rows. Cells
  adopted into the VDD_EQ group under other names would go to VDD by the same rules. The region rule
  should be rerun on 6_final.odb to see which way they go.

Faults
^^^^^^

The target first runs the check on three faulted copies made by tests/faults/power_domain.tcl and
requires each to fail with its own line.

.. list-table::
   :header-rows: 1

   * - fault
     - line required and found
   * - buffer: a sg13g2_buf_1 on VDD between u_eq_core/step[6] and its clamp gate u_eq_clamp/_158_
     - ``u_eq_core/step\[6\] reaches fault_isolation_buffer (sg13g2_buf_1 on VDD)``
   * - bypass: the clamped loads of u_eq_clamp/_158_ take the VDD_EQ net
     - ``u_eq_core/step\[6\] drives port scan_out[19]``
   * - diode: a VDD_EQ sg13g2_antennanp inside the fence on load_strobe, which VDD drives
     - ``MISS diode fault_antenna_diode on VDD_EQ sits on net load_strobe driven from VDD``

Not checked: the antenna rule on real diodes, because the placed database holds none, and the supplies
that the final step's global connection gives. Both need the check rerun on the routed 6_final.odb. The
target is not part of ``make ci``.
