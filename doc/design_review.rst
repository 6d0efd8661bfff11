Design review
=============

The plan was reviewed twice before design work by reviewers who had only the requirements and the plan.
Each finding below was worked through a concrete case, and the plan was fixed before the RTL was written.
The last column names the test or run that covers the finding.
Runs of the top-level testbench are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The window subtracts the ring word of 256 blocks ago, which is power-up garbage (X in the SRAM model) for the first 256 blocks and stays in the window sums. The estimate ring repeats this after every VDD_EQ restore.
     - high
     - A fill counter restarts at reset, at the equalizer reset and at a profile change. The window sums clear with it, and the old word reads as zero until 256 blocks are written. No estimate is written before the window is full.
     - model invariant test (ring zero-fill); workload (first written estimates of both tables checked against the model); four-state reset and power-cycle simulations with X-filled SRAMs; gatesim from random starts
   * - R2
     - With the frame enable low after reset, the lane's only clock gate is closed, so the table sweep never runs and a register access to the lane is never acknowledged.
     - high
     - lane_regs and lane_table sit behind a second gate that opens for a bus request, a load or the sweep. A frame cannot start before all sweeps are done.
     - idle (reads and writes of every lane and table between frames, then a frame at the first grid edge allowed after reset)
   * - R3
     - After a profile switch the window still holds the old profile's blocks, so one block later the old profile's mean is written into the new profile's entry.
     - high
     - The window restarts at every frame start whose entry changes. A profile must be held for 16,384 samples before its entry is updated.
     - profiles (alternating profiles with dwells shorter and longer than a window, entries read back)
   * - R4
     - A single window mean carries the chopped signal's residue (9.2 LSB rms at full scale), which becomes white noise after dechop and caps the output near 42 dB SNR.
     - high
     - The stored offset moves toward each fresh window mean by 2^-k, 0.41 LSB rms at k = 8.
     - model convergence run (offset spread after 200 windows); workload (offset updates checked against the model)
   * - R5
     - Stepping every lane toward the mean of all four lets the common gain random-walk, and a per-block step on a moving sum limit-cycles.
     - high
     - Lane 0 keeps its gain, lanes 1 to 3 take one sign-sign step per fresh window toward lane 0's window power, and the equalizer coefficients step once per fresh window with their mean removed.
     - model convergence run (200 windows, common gain and coefficients bounded); workload (gain steps from a known mismatch)
   * - R6
     - With no DC ahead of the chopper the correlation peak falls on a random lag, and a wrong lag turns the output into noise.
     - high
     - A new lag is taken only when the peak beats every other lag by a programmable margin. The least DC that acquires the lag is stated (128 LSB at the default margin).
     - lag (zero DC keeps the stored lag, 200 LSB with a wrong start finds it); workload
   * - R7
     - Scan shift through the isolation enable and the equalizer reset flops clamps the region's chain outputs and resets its flops every other cycle, so those chains unload zeros.
     - high
     - scan_mode forces the isolation enable and the region reset inactive.
     - scan shift simulation through every chain, with a pattern that toggles both flops
   * - R8
     - 64 products of a sign and a 16-bit sample need 22 bits per phase, and four phases do not fit a 64-bit ring word.
     - high
     - The equalized sample is cut to its top 10 bits and limited to plus or minus 511, so a block sum fits 16 bits. The model does the same.
     - workload (ring-derived coefficient updates at full scale checked against the model)
   * - R9
     - The first floorplan put the lanes at 61% (69% after the tree) and the top strip at 33%.
     - medium
     - 53% is the figure over the whole core. Channels and margins take about 8%, so the lanes and the strip each start near 57%, sized from the first synthesis.
     - floorplan check in CI (design figure and each level's share)
   * - R10
     - SRAM input hold after the tree is 1.0 to 1.4 ns at the slow corner against 0.33 ns of launch clock-to-output, about 1,400 hold buffers, and a latency set on pins builds no skew.
     - medium
     - Each macro gets a built clock lead of about 0.85 ns at the slow corner by taking its clock earlier after the tree, checked at the fast corner. Built in the lane (run lane_r6: ring 0.850 and 0.386 ns, table 0.880 and 0.402 ns at slow and fast); built for the top's two SRAMs since commit 8d4c29a (make signoff's top, run top_s4: table 0.863 and 0.398 ns, ring 0.830 and 0.385 ns at slow and fast, make clock-top; before it, run top_s3: table -0.080 ns, ring -0.160 ns at slow).
     - skew script (macro lead) and hold slack at the macro pins at both corners, from the first routed run
   * - S1
     - If the sign history stops with the lane's clock gate between frames, it holds the last frame's signs while the chop pins hold one value, so the first samples of every later frame are dechopped with stale signs.
     - high
     - The input register and the sign history run on the ungated clock, so the history follows the returned sign through the gap.
     - bypass (several frames with gaps at lag 6 against a model whose analog side runs through the gaps)
   * - S2
     - An antenna diode cell placed in the VDD_EQ region on a lane output net has a diode to VDD_EQ, so with the rail off it pulls the net down and corrupts the bypass data.
     - high
     - No diode powered by VDD_EQ may sit on a net driven from VDD. Antenna repair in the region uses layer changes or diodes in VDD rows.
     - final-netlist check of diode cells against their rows' supply (not built yet: added with routing)
   * - S3
     - A clk_adc reset while VDD_EQ is off could open the clamps onto the dead region if ctrl_regs reset to equalizer on.
     - high
     - The reset state is off: bypassed, clamped and region in reset. After restore the sequencer holds the region in reset with clamps on, then opens the clamps, then releases the reset.
     - resets (STATUS.eq_state after a clk_adc reset with the equalizer on); powercycle; four-state power-cycle simulation
   * - S4
     - A reset of one clock domain leaves the other side of the register bridge holding a transfer, so an old acknowledge completes a new access or a write is repeated.
     - high
     - Each side sees the other's reset through a synchronized flag. A clk_cfg reset abandons the transfer and new requests wait until both handshake signals are idle. A clk_adc reset acknowledges the cut transfer with zero, and the sweep restores all state. Minimum reset lengths cover the synchronizers.
     - resets (each reset alone in every cycle of a transfer, and an access right after each reset)
   * - S5
     - A 64-bit table entry written as two 32-bit words can be overwritten between them by a window write-back, leaving a mix of software and calibration values.
     - medium
     - The low word is staged and the entry is committed whole with the high word. Reads take a 64-bit snapshot. A commit to the active entry reloads the working values and restarts the window.
     - regs (staging, snapshot, commit to the active entry during a frame)
