Accordion-CAL specification
===========================

Accordion-CAL corrects the output of a 4-way time-interleaved 12-bit radar ADC.
Each sub-ADC delivers one sample per clk_adc cycle at 140 MHz, so the block takes and delivers four samples per cycle (560 MS/s) without stalls.
Offset and gain are corrected in four identical lane partitions (cal_lane), and bandwidth mismatch is corrected by a time-varying equalizer at the top level (accordion_cal).
All calibration runs in the background on live data.
The block is built in IHP SG13G2 with ten SRAM macros and about 79,000 placed cells.

Ports, registers and access rules are in the interface document (doc/interface.rst).
This document fixes the arithmetic, the cycle timing, the sizes and the physical plan.
The bit-exact reference model (model/) implements exactly what is written here.

Data flow
---------

A pseudo-random chop sequence flips the sign of each sub-ADC's input.
Sub-ADC k returns its sample y on adc_sample and, some cycles out of step with it, the chop sign that was applied on adc_sign.
Lane k delays the sign by its lag L so that it lines up with the sample, subtracts the offset, removes the chop and multiplies by the gain.
The top treats the four corrected lane outputs as one stream in time order, runs it through the equalizer and drives dec_data.

Two estimates run behind the datapath in every lane:

- The window mean of the raw sample gives the offset, because the chopped input averages to zero while the sub-ADC offset does not.
- A bank of LAGS correlators accumulates the raw sample against the returned sign at lags base to base + LAGS - 1, and the peak gives the lag.

The window power of each lane's corrected output is compared with lane 0's to step the gain.
The equalizer's own estimator correlates the sign of the differentiator output with the equalized sample to step its coefficients.

Notation
^^^^^^^^

Cycle t is the clk_adc period that follows rising edge t.
A sample is named by its capture edge n, the edge at which the lane input register takes it.
A sample is valid when ctl_frame was high in the cycle before its capture edge.
``>>>`` is an arithmetic right shift (rounding toward minus infinity), sat_w() saturates to a signed w-bit range, and all other operations are exact integer arithmetic.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - note
   * - raw sample y
     - signed 12 bits
     - LSB of the sub-ADC
   * - chop sign c, returned sign s
     - 1 bit, 1 means -1
     -
   * - working offset O
     - signed 24 bits, 12 fractional
     - range plus or minus 2048 LSB
   * - working gain G
     - unsigned 16 bits, 14 fractional
     - 0x4000 is unity, range 0 to 3.9999
   * - working lag L
     - unsigned 5 bits
     - cycles
   * - lane output u
     - signed 16 bits
     - 1/16 LSB of the raw sample
   * - block offset sum
     - signed 24 bits
     - 64 raw samples need 18
   * - block power sum
     - unsigned 40 bits
     - 64 squares of u need 37
   * - window offset and power sums
     - 48 bits each
     - 256 blocks need 26 and 45
   * - correlator C_j
     - signed 26 bits
     - 16,384 samples of 12 bits
   * - differentiator output d
     - signed 21 bits
     -
   * - coefficient c_p
     - signed 16 bits, 15 fractional
     - one per phase p
   * - estimator block sum S_p
     - signed 16 bits
     - 64 x 511 = 32,704 fits
   * - estimator window sum V_p
     - signed 24 bits
     - 256 x 32,704 = 8,372,224 fits

Lane partition
--------------

The lane has five pipeline stages from its input register to its output register.

Input and sign history
^^^^^^^^^^^^^^^^^^^^^^

The input register takes adc_sample, adc_sign and ctl_frame at every edge, on the ungated clock.
A 32-bit sign history shifts in adc_sign at every edge, also on the ungated clock, so the history keeps tracking the returned sign between frames while the chop outputs hold.
For sample n, s[n - i] is the sign captured i edges before it, and the aligned chop sign is a[n] = s[n - L].

Correction
^^^^^^^^^^

Sample n uses O and L as they are in cycle n, and G as it is in cycle n + 1.

.. code-block:: text

   d = (y << 4) - (O >>> 8)            signed 17 bits, 4 fractional
   e = a[n] ? -d : d                   signed 18 bits
   p = e * G                           signed 34 bits, 18 fractional
   u = sat16((p + 8192) >>> 14)        lane output

The stages are: input register, offset subtraction and dechop, gain multiply (two stages), round and saturate into the lane output register.
The output register loads only valid samples and holds its value otherwise.
out_valid is high in exactly the cycles in which out_data holds a sample loaded at the edge before, so sample n is on out_data with out_valid in cycle n + 4.

Blocks and the window
^^^^^^^^^^^^^^^^^^^^^

Valid samples are counted in blocks of 64 from the last window restart.
For each block the lane forms the offset block sum (the sum of y) and the power block sum (the sum of u squared) of the same 64 samples, and stores them as one 64-bit ring word, power in bits [63:24] and offset in bits [23:0].
The ring is the 256x64 SRAM, addressed by the block number modulo 256.
It is read at the start of a block and written at its end, so its single port never sees two requests in one cycle.

Once per block the 48-bit window sums add the new block and subtract the ring word written 256 blocks earlier, in a two-stage pipeline.
The window therefore always holds the last 256 blocks.
Until 256 blocks have been written since the restart, the old word is replaced by zero, because the ring holds power-up contents or words from another profile.

The window restarts at reset, at a frame start whose entry differs from the active one, and at a register commit to the active entry.
A restart clears the block count, the window sums, the correlators and any pending update.

A fresh window is complete at every 256th block after a restart: the first after 16,384 valid samples, then every 16,384 more.
Only a fresh window produces an update, so successive updates never see the same block twice.
E denotes the capture edge of the last sample of a fresh window.

Correlators
^^^^^^^^^^^

Correlator j (0 to LAGS - 1) accumulates over the samples of each fresh window:

.. code-block:: text

   C_j += s[n - base - j] ? -y : y

where base is LANE_CONFIG.lag_base; sample n uses lag_base as it is in cycle n.
The correlators are cleared at each restart and after each fresh window.
The sample and the sign history are registered once more for each group of four correlators, so no net drives more than one group.

Update
^^^^^^

After each fresh window the lane computes new working values, which hold from cycle E + 32.
Lane 0 presents its window power on cal_power with cal_power_valid high in cycle E + 16.
PEAK_LAG, PEAK_MAG, PEAK_NEXT and the fresh-window count hold the window's results from cycle E + 32, WIN_POWER from cycle E + 16.

Offset (when offset_en is set), with k = min(offset_shift, 12):

.. code-block:: text

   m  = W_offset >>> 2                 window mean, 12 fractional bits
   O' = sat24(O + ((m - O) >>> k))

Gain (when gain_en is set and cal_ref_valid is high in cycle E + 24, never on lane 0), with the reference R = cal_ref in that cycle and P the lane's own window power:

.. code-block:: text

   P > R : G' = max(G - (1 << gain_shift), 0)
   P < R : G' = min(G + (1 << gain_shift), 0xFFFF)
   P = R : G' = G

Lag (when lag_en is set): let j* be the correlator with the largest |C_j| (the lowest j on a tie) and Q the largest |C_j| over the other lags.

.. code-block:: text

   |C_j*| - Q > LAG_MARGIN : L' = base + j*
   otherwise               : L' = L

PEAK_LAG, PEAK_MAG and PEAK_NEXT report j*, |C_j*| and Q, and WIN_POWER reports P.
The new entry {L', G', O'}, with the reserved bits zero, is written back to the active table entry between cycles E + 32 and E + 64.
A commit to the active entry restarts the window in cycle r, and the working values hold the committed value from cycle r + 2.
A restart in cycle r drops from the new window every sample captured at edge r or earlier, and cancels everything still pending from the old window: the update, the write-back, the status registers and lane 0's cal_power.

Table and loads
^^^^^^^^^^^^^^^

The 64x64 table holds offset, gain and lag for 16 chirp profiles at 4 receiver gain steps.
After reset a hardware sweep writes the defaults (offset 0, gain 0x4000, lag 0) to all 64 entries in 64 cycles, starting in the first cycle after the reset is released.
At a frame start whose entry differs from the active one, the lane reads the new entry, and the working values hold it from cycle G + 8, where G is the grid edge of the frame start.
A frame start with an unchanged entry changes nothing in the lane.
After reset the active entry is 0 and the working values are the defaults, so a first frame on entry 0 loads nothing.
Register accesses wait for the datapath, as the interface document states.

Gain reference
^^^^^^^^^^^^^^

gain_ref registers lane 0's cal_power when cal_power_valid is high and drives it as cal_ref to lanes 1 to 3 from the next cycle.
The top holds one gain_ref for each of lanes 1 to 3 (u_gain_ref1 to u_gain_ref3), all fed alike, so that each register set stands over its own lane's pins and the long wire from lane 0 lies ahead of the registers, where the path has a whole cycle; with a single set beside lane 0 the register-to-lane path crossed the die and missed setup at the slow corner.
Its valid flag is cleared at reset and at every frame start whose entry differs from the active one, and set by cal_power_valid.
Lane 0's cal_ref_valid is tied low, so lane 0 keeps its stored gain and sets the common gain.
All lanes restart their windows together at profile changes, so lanes 1 to 3 step against lane 0's window of the same samples.

Chop generators
---------------

Each generator k is a 15-bit Fibonacci LFSR with the next state {s[13:0], s[14] ^ s[13]}, reset to its seed.

.. list-table::
   :header-rows: 1

   * - generator
     - seed
   * - 0
     - 0x1ACE
   * - 1
     - 0x2B1D
   * - 2
     - 0x4C3F
   * - 3
     - 0x7E21

At every capture edge of a valid sample, chop_sign[k] takes chop_en ? s[14] : 0 and the LFSR steps.
Between frames both hold.

Equalizer
---------

The stream is z[4m + p] = lane p's output for the sample captured at edge m.
The differentiator is a fixed five-tap antisymmetric filter:

.. code-block:: text

   d[i] = 8 * (z[i+1] - z[i-1]) - (z[i+2] - z[i-2])

Phase 3 needs phases 0 and 1 of the next sample, so the lane outputs are held one cycle in a lookahead register.
Neighbours across a frame edge are the values that the lane output registers hold, which are the last valid samples.
Each phase's output is the sample minus its coefficient times the differentiator output:

.. code-block:: text

   r[i] = (c_p * d[i] + 2^18) >>> 19   correction
   x[i] = sat16(z[i] - r[i])           equalized sample, leaves the region through the clamps
   dec  = eq_selected ? x : z

Sample n uses the coefficients as they are in cycle n + 6 and eq_selected as it is in cycle n + 10.
The subtraction z[i] - r[i] is registered in the same cycle as the final sum of the correction, inside the region, and only the saturation, the clamps and the output select follow that register.
The clamps force x to zero while they are enabled, when eq_selected is always low. The bypass delay line carries z with the same number of registers as the equalizer, so both paths have the same latency.

Estimator
^^^^^^^^^

.. code-block:: text

   q     = max(-511, min(511, x >>> 6))   top 10 bits of the equalized sample
   prod  = d < 0 ? -q : q
   S_p  += prod                           over the 64 samples of a block
   V_p   = sum of S_p over the last 256 blocks

The estimate ring (256x64, in the VDD_EQ region) stores {S_3, S_2, S_1, S_0} per block, with the same fill rule as the lane ring.
After each fresh equalizer window, when eq_adapt is set, the coefficients step with the common part removed, because a common bandwidth is not a mismatch:

.. code-block:: text

   mean = (V_0 + V_1 + V_2 + V_3) >>> 2
   t_p  = (V_p - mean) >>> eq_shift      for p = 0, 1, 2
   t_3  = -(t_0 + t_1 + t_2)
   c_p' = sat16(c_p + t_p)

Phase 3 takes minus the sum of the other three steps, so the steps always sum to zero and the mean of the coefficients keeps its stored value.
With the same shifted step on all four phases, both shifts round down, the four steps sum to -2 on average and the mean drifts without bound.
Without eq_adapt a fresh equalizer window neither steps nor writes back.

The step uses EQ_CONFIG as copied in cycle E of its window.
The new coefficients hold from cycle E + 32 and are written through the clamps into the coefficient table entry of the active profile.
The equalizer's busy flag is high from the cycle in which the window's last sample is in the capture register at the lane outputs until that write-back is done.
The equalizer window restarts at its reset, at a frame start whose entry differs from the active one (the coefficients then hold the new entry from cycle G + 8), and at a register commit to the active coefficient entry.
After a load or commit whose coefficients hold from cycle r, the window starts with the first valid sample captured at or after edge r - 4.

Power-down and restore
^^^^^^^^^^^^^^^^^^^^^^

The always-on sequencer in ctrl_regs owns the isolation enable, the region reset and the output select, and all three come from registers on VDD.
Its reset state is off: output on the bypass, clamps enabled, region in reset.

.. list-table::
   :header-rows: 1

   * - step (eq_on found set at grid edge G)
     - cycles
     - clamps
     - region reset
   * - hold
     - G + 1 to G + 16
     - on
     - asserted
   * - open
     - G + 17 to G + 20
     - off
     - asserted
   * - run
     - from G + 21
     - off
     - released

In run the equalizer loads the active coefficient entry, which holds from cycle G + 28, and its window starts with the first valid sample captured at or after edge G + 24.
eq_selected rises in cycle G + 32, so samples captured from edge G + 22 on take the equalized path.
Samples G + 22 and G + 23 are equalized with the loaded coefficients but are not counted in the window.
When eq_on is found clear at grid edge G, eq_selected falls in cycle G + 1, the clamps close in cycle G + 2 and the region reset is asserted in cycle G + 3.
An update or write-back that is still pending when eq_on is found clear is dropped, and the entry keeps its stored coefficients.
The board may switch VDD_EQ off once STATUS.eq_state reads off.

For the first 16,384 samples after a restore the equalizer output depends only on the stored coefficients, which lets the output match the reference model within 2,000 cycles of the restore.

Frames, grid and idle
---------------------

Frames start and end on the 256-cycle control grid described in the interface document.
A frame cannot start before all five table sweeps have finished.
A frame ends only after the pipeline has drained and any table write-back is done: ctrl_regs holds the frame while any lane's cal_busy or the equalizer's busy flag is high (registered once), and the clock gates stay open for both.

Between frames the standard-cell power must stay within 15% of full load.
In each lane the datapath, correlators and accumulators sit behind a root clock gate that ctl_frame controls.
lane_regs and lane_table sit behind a second gate that opens for a pending bus request, a load or the sweep, so the bus always answers and the sweep runs between frames.
eq_core, eq_bypass with out_stage, and the chop generators have their own frame gates.
Each frame gate's enable is registered beside the gate on the ungated clock.
The 64 dec_data registers sit behind a gate of their own (u_cg_out) on clk_adc, whose enable is the pipeline gate's enable ANDed with the bypass valid, so they take a sample exactly at the pipeline's edges with a valid sample and hold between samples; dec_valid stays on the pipeline's clock.
Only the input registers, the sign history, the control grid counter, the sequencers and the register port stay clocked between frames.

Latency
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - lane input register
     - 1
   * - offset subtraction and dechop
     - 1
   * - gain multiply
     - 2
   * - round, saturate, lane output register
     - 1
   * - capture register in the strip
     - 1
   * - equalizer lookahead register
     - 1
   * - differentiator
     - 1
   * - coefficient multiply (partial products, pair sums, final sum with the subtraction)
     - 3
   * - saturate, clamp, mux into the output register
     - 1
   * - total
     - 12

A sample captured at edge n is on dec_data in cycle n + 11, and the decimator takes it at edge n + 12.
The latency is 12 cycles in both functional modes, the most that the requirement allows.
The capture register feeds both paths, and the bypass holds the same five registers after it as the equalizer path.
The multipliers read a copy of the coefficients one cycle old, so the coefficient timing of a sample is the same as without the capture register.
The estimator reads the difference z - r through two copy registers of its own, so it sees each difference two cycles after the output path does, and it forms each block's change against the ring in two 8-bit halves over two cycles.
The update timer therefore starts four cycles later than without these registers and the pair sums, and the new coefficients still hold from E + 32.

Calibration loops
-----------------

Offset filter
^^^^^^^^^^^^^

A window mean of the raw sample is the offset plus the mean of the chopped signal, whose rms is sigma_x / 128 over 16,384 samples.
At full scale (sigma_x = 1,182 LSB for a uniform input) that is 9.2 LSB, so a single window would cap the corrected output near 42 dB SNR.
The stored offset therefore moves toward each fresh window mean by 2^-k, which divides the residue's variance by about 2^(k+1).
At the default k = 8 the residue is 9.2 / sqrt(511), or 0.41 LSB rms, and settling takes about 256 windows (0.03 s).

Gain step
^^^^^^^^^

Lanes 1 to 3 take one sign-sign step of 2^gain_shift per fresh window toward lane 0's window power.
Lane 0 never steps, so the common gain cannot drift, and stepping once per fresh window avoids the limit cycle of a per-block step on a moving sum.
At the default gain_shift 8 one step is 1/64 of unity (0.13 dB), and the loop dithers by one step around the match.

Lag search
^^^^^^^^^^

The correlation at the true lag is N * dc, where dc is the DC ahead of the chopper and N = 16,384.
The other lags carry only noise, whose standard deviation is sqrt(N) * sigma_x, or about 151,000 at full scale.
A new lag is taken only when the peak beats every other lag by LAG_MARGIN (default 2^20, about 7 sigma).
With no DC a false move needs a 7-sigma excess over the second largest of LAGS noisy lags, so the stored lag stays.
The least DC that acquires the lag in one fresh window is 128 LSB at full-scale random input with the default margin (N * dc > 2^20 + 7 sigma).
The testbench uses 200 LSB for acquisition and 0 for the case that must not move.

Profile dwell
^^^^^^^^^^^^^

A window restart at every profile change means that no estimate is written before 16,384 valid samples (117 us) of one profile.
A profile held for less never updates its entry, and a profile held longer updates it once per 16,384 samples.

Sizing
------

LAGS sets the lane's size: planned 16, accepted 8 to 24.
Each lag costs one correlator (a 26-bit accumulator with its adder) and a share of the registered sample and sign copies, about 400 cells after mapping.
The first synthesis of the lane in the flow (hierarchical, mapped to the IHP cells, before scan) gave these counts:

.. list-table::
   :header-rows: 1

   * - LAGS
     - logic cells
     - all standard cells
     - standard-cell area (um2)
   * - 8
     - 15,396
     - 16,192
     - 214,945
   * - 12
     - 16,980
     - 17,861
     - 238,958
   * - 16
     - 18,387
     - 19,356
     - 256,289

LAGS = 8 brings the lane nearest 16,000 cells, so we set it there.
With lag_base from 0 to 7 the search still reaches lags 0 to 14.
The top without its lanes synthesized to 23,316 logic cells (24,688 in all), against the plan's 15,000, because the equalizer's four 16 x 21 multiplies, its estimator and the coefficient step take about 15,000 on their own.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - domain
   * - lane ring (x4)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - VDD
   * - lane table (x4)
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - VDD
   * - estimate ring
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - VDD_EQ
   * - coefficient table
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - VDD

Every macro sits behind a wrapper (sram_256x64, sram_64x64) that ties A_DLY to 1, holds the BIST port off and sets the bit mask to all ones.
At the slow corner the macro's clock-to-output is 5.2 ns, so its output goes straight into a register with no logic ahead of it.
Its input hold at the slow corner is 1.0 to 1.4 ns after the clock tree, against about 0.33 ns of clock-to-output from a launch flop.
Instead of about 1,400 hold buffers over ten macros, each macro gets a clock lead of about 0.85 ns at the slow corner.
The macro's clock is taken earlier rather than its neighbours' later, because scan_en reaches every flop, so every register is a port register and must stay within 0.5 ns of the mean clock arrival.
After the tree, the delay buffers that the tree builder put on a macro's own branch are removed until the lead reaches 0.85 ns at slow. Where the macro shares a clock gate with its registers, the delay ahead of the gate moves behind it onto the registers' branch.
The lead is checked at the fast corner, where hold still needs about 0.33 ns, and the skew script reports it (make clock-lane, make clock-top).
At the top the same method runs after the branch balance of the tree stage (flow/accordion_cal/clock_lead.tcl); there the table's gate carries most of its delay ahead of it, and five delay buffers move behind it on the tree of run top_r21d.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - domain
   * - clk_adc
     - 7.14 ns
     - 20 ns
     - lanes, datapath, equalizer, registers
   * - clk_cfg
     - 20 ns
     - 20 ns
     - register port and the bridge's port side

The top has three timing modes: func (equalizer on), bypass (equalizer off and isolated) and shift (scan shift, both rails up).
The lane has func and shift.
Each reset is synchronized once at the top with asynchronous assertion and synchronous release, and the lane's rst_adc_n is timed as a synchronous input.
The register port crosses into clk_adc through a four-phase handshake with held data. The bridge drops a transfer whose request falls before its access ends (a clk_cfg reset), and the port keeps its request up through a clk_adc reset, after which the bridge carries it out. The held registers (the port's write, address and data, the bridge's read data) have no reset, so a reset on one side never changes what the other side may still take. Each reset clears registers of its own domain only: the port learns of a clk_adc reset only through its synchronizers of the bridge's ready and acknowledge.
At the top, clk_adc's branches are balanced behind their clock gates after the tree is built, and again where the port registers are measured: each clock gate whose port registers arrive more than 0.125 ns before the mean of all clk_adc port registers gets tree buffers ahead of its clock pin, on the global routes and, with extracted parasitics, in the ECO stage. A clock buffer that drives more than eight loads gets a twin for half of them.

Scan uses mux-D flops and clock gates with a test enable.
Chains stay within one clock domain, the lanes' chains are stitched at lane level on their own scan ports, and chains from the VDD_EQ region leave it through a clamp.
scan_mode holds the clock gates open, bypasses the reset synchronizers and forces the isolation enable and the region reset inactive, so that shifting through their flops never clamps or clears a chain.

Floorplan
---------

The outline is a rectangle twice as wide as it is tall, sized so that standard cells of all levels (with scan, before the tree and repair) plus the ten SRAMs fill 53% of the core.
Channels and margins take about 8% of the core, so the lanes and the top strip each start near 57%.
The figures below are from the plan's estimate of 21 um2 per cell and are replaced by the first synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - SRAM area
     - 5 x 93,181 + 5 x 50,489 um2
     - 718,350 um2
   * - standard cells
     - 79,000 x 21 um2
     - 1,659,000 um2
   * - core
     - (1,659,000 + 718,350) / 0.53, W = 2H
     - 3.00 x 1.50 mm
   * - lane
     - 16,000 x 21 + 143,670 um2 at 57%
     - about 720 x 1,170 um
   * - top strip
     - 15,000 x 21 + 143,670 um2 at 57%
     - about 3,000 x 270 um

- The four lanes stand in a row along the south edge, lane 0 at the west. Channels between lanes and the margin to the core's south edge are at most 30 um.
- A 784 um macro does not fit across a 720 um lane, so the lane SRAMs are turned a quarter turn with their pin edge facing the lane's logic. The ring stands at the lane's west side and the table at its east side.
- In each lane the data flows north. Sample and sign pins are on the lane's south edge with the correlator bank behind them, and the output, bus, control and calibration pins are on its north edge.
- The top strip north of the lanes holds the register port and bridge at its west end and the VDD_EQ region with eq_core east of them; the estimate ring stands in the region's north-east, 29 um from its east edge. A VDD band between that region and the north edge holds the clamps, the bypass and out_stage, and the coefficient table stands beside the region on VDD.
- Top-level cells in the south margin hold the input buffers, the chop output buffers and the clk_adc root with the buffers at the lanes' clock and reset pins. Everything else, the chop generators and their registers included, stands in the strip: left in the margin and the channels, their clock and control nets had no way to the strip but across the lanes (flow/accordion_cal/channel_cells.tcl moves them after global placement and again before global routing).
- The stream's pins (dec_*) stand on the north edge between the coefficient table and the estimate ring, which reaches within 13 um of the core's north edge.

Lane port budgets
^^^^^^^^^^^^^^^^^

The lane is timed alone against budgets at its pins, counted from the mean clk_adc arrival at its registers, and the top times its own side of each path against the same reference.

.. list-table::
   :header-rows: 1

   * - lane ports
     - max (ns)
     - min (ns)
     - top's share
   * - adc_sample, adc_sign
     - 3.3
     - 0.0
     - the 2.9 ns pin budget, an input buffer and at most 30 um of wire
   * - rst_adc_n, ctl_*, bus_* inputs, cal_ref, cal_ref_valid, scan_* inputs
     - 3.0
     - 0.0
     - launching register and up to 2.5 mm of buffered wire
   * - out_*, bus_* outputs, cal_power, cal_power_valid, cal_busy, scan_out
     - 3.0
     - 0.0
     - up to 1.5 mm of buffered wire to the capturing register in the strip, and for cal_busy up to 2.5 mm to the one register in ctrl_regs that all four lanes share

Every minimum is 0.0 ns because the lane takes no credit for the top's launch delay in hold.

The top reads the routed lane through its abstract and one timing view per corner, each written in a session of its own (make views-lane), with the lane's clock tree in the arcs.
A view gives each input's setup and hold as a single value taken at one input slew, while the top drove most lane inputs at 0.5 to 2.1 ns (run top_s3), so each view takes its setup values from a model with every data input at the library's largest transition (2.5 ns) and its hold values from one with sharp inputs, which is the larger hold in each case.
With views written at sharp slews only, flat timing read setup 0.42 ns worse than the top's sign-off at u_lane2/bus_req; with the merged views the two agreed within 0.05 ns on run top_r21g.
The first placement of the top showed that the wires from the four lanes into the differentiator do not fit one cycle together with its adds, so one of the two spare latency cycles holds a capture register at the lane outputs, and the other the pair sums of the partial products (Latency).

Placed outline
^^^^^^^^^^^^^^

With LAGS = 8 the first core was 2736.96 x 1368.36 um (W = 2H) at 53.3% design utilization.
The capture register and the equalizer's pipeline stages raised that to 54.9%, so the core was sized again to 2789.76 x 1394.82 um (52.8%).
Each lane is 654.72 x 1013.04 um at 56.9%, 20 um apart and 18.9 um above the core's south edge.
The strip is about 362 um tall, and the VDD_EQ region covers its east 71% between a VDD band of eight rows over the lanes and one of six rows along the north edge.
The band over the lanes holds the lanes' bus and capture logic; with six rows it stood 85 to 100% full after the ECO (run top_r18h), so it has eight since run top_r19b.
The band along the north edge is kept out above both SRAMs, since cells there reach the logic below only across a macro: opened at the ends next to the output pins, global routing kept 302 and 416 overflowed edges over the ring and the table (runs top_t3 and top_t5).
Between the SRAMs it holds the output stage, the clamps' VDD side and the bypass's last stages, about 88% of its area after placement (run top_s6); the legalization after the tree then pushes some output-stage gates into the band over the lanes, where the worst setup paths turn back north to the output register.
Moving the bypass registers ahead of its last stage into the strip west of the region kept those gates in the band, but the whole route came out worse (run top_s8: -1.798 ns at slow after the ECO), so the placement is that of run top_s6.

RTL freeze
^^^^^^^^^^

The RTL is frozen from the commit that moved the output stage's subtraction into the equalizer (fab5cce).
At that RTL the top synthesizes to 25,839 standard cells without its lanes (3,444 flops), and standard cells of all levels with scan, before the tree and repair, plus the ten SRAMs fill 52.7% of the core (make check-floorplan on run top_r1).
The outline therefore stays at core 2789.76 x 1394.82 um, W = 2H, and the die is 2808.96 x 1409.94 um (die_area_um2 = 3,960,462).
Later RTL changes need a reason from a report, a review or a failing test.

The first change after freeze comes from the setup report of run top_r19c, whose worst path at slow (-1.290 ns) ran from u_lane1's bus_ack through u_ctrl_regs's read select into host_rdata.
The lanes drive bus_ack and bus_rdata straight from their own registers, up to 2 mm from the bus master, and the select was a priority chain that placement strung out past all four lanes.
A select by AND-OR with registered acknowledges still mixed the four lanes' wires in one cone and missed by 0.46 ns at global route (run top_r20a).
The bus master therefore registers each lane's read word in the acknowledge cycle, masked to zero outside it (128 flops), and ORs the four words with the table's in the next cycle, when the registered acknowledge completes the access.
The table holds bus_rdata until its next access, which cannot start before the request is lowered on the acknowledge itself, as before.
A register access to a lane or the table is therefore acknowledged one clk_adc cycle later, well inside the 12 clk_cfg cycles that the register port allows.

The second change comes from the setup report of make signoff's run top_s4, whose worst paths at slow (-0.581 ns, 17 endpoints) ran from the single gain reference register set beside lane 0 to the cal_ref pins of lanes 1 to 3, across the die on a size-1 register.
The top now holds one gain_ref for each of lanes 1 to 3, fed alike from lane 0, so that the long wire lies ahead of the registers (Gain reference). The lanes see the same values in the same cycles, and the top's bench and mutants are unchanged (86.7%).

The third change comes from the setup report of run top_s5_eco2, whose worst paths at slow (-0.326 ns, 14 endpoints) ran from the bypass valid (u_eq_bypass/stage_valid[4]) through the output register's enable to dec_data.
The enable fed a multiplexer ahead of each of the 64 registers along the north edge, and the band north of the VDD_EQ region had no site left for a buffer tree, so the ECO kept a chain of single-drive buffers.
The output register now has its own clock gate (Frames, grid and idle), so the enable reaches one gate, and the 64 hold multiplexers are gone from the band.
The samples on dec_data and dec_valid are the same in every cycle, and the top's bench passes unchanged (14 of 14, fn_top_cgout).

On the route with that gate (run top_t1a_eco) the select eq_selected, which feeds the same 64 multiplexers from the register port's end of the strip, became the worst path (-0.461 ns).
Four copies of the select beside the output register were tried (run top_t2) and set aside: make signoff's route with them read -0.941 ns at slow, where the same flow without them (run top_s6) read -0.108 ns.

The fourth change (f8db2f2) mends four defects that simulation found against the interface document: a frame start one cycle early, frame starts that cancelled a pending window update, requests passed into a clk_adc side in reset, and resets that cleared held crossing data.
It adds the lane port cal_busy, the equalizer's window-closing term of its busy flag and the frame hold on both (Frames, grid and idle), and takes the reset off the held crossing registers; the bench run frame_end and the crossing bench (tests/crossing) cover them.

The fifth change comes from a simulation of the port in which each register takes the port's copy of the bridge's ready through a delay of its own: the fourth change had that copy cleared by the rst_adc_n pin, so registers of clk_cfg took the pin's fall with no synchronizer, and a read cut near the port's capture returned part of its word or a write in flight was acknowledged twice.
The copy is now cleared by the clk_cfg reset alone, and the port keeps a request up through a clk_adc reset, so the bridge carries it out once that reset has ended (interface, Outcomes where requests meet).
The crossing bench's netlist run (scripts/crossing/check.sh) steps the fall of rst_adc_n in 10 ps across each clk_cfg edge of a transfer.

Power
-----

Two 1.2 V rails supply the block.
VDD is always on, and VDD_EQ feeds only the equalizer region and is switched off the board on long-range profiles, where bandwidth mismatch stays below the noise floor.
Both rails are at 1.2 V, so no level shifters are needed.
The coefficient table, the bypass path and the clamps stay on VDD, so the equalizer restarts from stored coefficients.
The clamps are plain AND gates placed on VDD, enabled from an always-on register, and the net from a VDD_EQ driver to its clamp gets no buffer on VDD.
The equalizer's clock tree below its always-on gate (u_cg_eq) stands in the fence on VDD_EQ, since every load of those buffers is an equalizer cell. Left on VDD, its 472 buffers filled a quarter of the two north stretches beside the ring's keep-out (run top_r20b).

Static drop is limited to 2% at 1.25 times peak power, which is 1.6% at the peak workload because static drop scales with current.
The lane gets 0.5% and the top 1.1%, since the drops of the two levels add.
The peak workload is a full-scale random input with all correlators running and the equalizer on.

- Lanes route signals on Metal1 to Metal5 and carry their grid on Metal5 (horizontal) and TopMetal1 (vertical), with pins on TopMetal1. The turned SRAMs' Metal4 supply pins then run east to west and are reached from TopMetal1 straps.
- The top routes signals on Metal1 to Metal5 and uses both TopMetals for power. TopMetal2 straps cross the lanes and join the lanes' TopMetal1 pins, and TopMetal1 trunks run north to south in the channels and margins.
- VDD enters at six taps and VDD_EQ at four, with ten VSS taps among them. The taps stand where no SRAM covers the strip, since the spines below them cannot cross an SRAM's supply vias: with the ring at the region's east end, all sixteen stand in one row between the region's west edge and the ring, 5.75 um apart, in two runs of eight, each VSS and VDD alternately from its west end with two VSS at its east end. Each VDD and VSS tap is a pad on the northmost TopMetal2 strap of its net (the lower edges of those straps: VSS at y = 1396.90 um, VDD at 1389.31 um, from the route stage's log of run top_t14a), 110 um wide for VDD and 40 um for VSS, reaching up and down from the strap as far as TopMetal2's spacing to the next strap allows. The VDD_EQ taps are 10 um pins on the region's northmost strap (1368.52 um), above the second, sixth, tenth and fourteenth pad. The grids themselves carry no pins, so the top's IR analysis is fed only at these taps.
- The rows of the strip are cut five sites short of the VDD_EQ region's west edge and end at its east edge, so that no row carries rails of both domains and the NWells of the two supplies stay 1.8 um apart. The coefficient table stands one row below the band, where a VDD and a VSS strap both cross its supply pins whole.
- The VDD_EQ region holds no VDD or VSS grid of the core, so the lanes' current has a path of its own to the taps. Each lane supply pin that reaches the lane's north edge is carried on TopMetal1 to its net's strap in the gap between the lanes and the region, on a bridge up to 4 um wider than the pin on each side as its neighbours allow, so that it meets the strap with several rows and columns of TopVia2 cuts, the region's VSS stripes are carried down to the gap's VSS strap, and TopMetal1 spines run under every pad from its net's gap strap to the pad, between the region's and the band's own stripes. Short core stripes in the gap and the band that stand in their way are removed, and each new stripe over those rows takes their via stack down to the rails.
- At the final stage every VDD and VSS TopMetal2 strap is widened to 6.4 um where its neighbours allow (TopMetal2 stays under its 70% density limit), keeping 5 um from lines it runs beside, and gets TopVia2 cuts wherever it crosses TopMetal1 of its net, the lanes' pins included.
- Every supply shape and via that the flow adds lies on the kit's 5 nm manufacturing grid, and a via or cut is left out where it would come closer than its layer's spacing to one already there.
- No antenna diode powered by VDD_EQ may sit on a net driven from VDD, because its diode to the dead rail would pull the net down with the rail off. Antenna repair in the region uses layer changes or diodes placed in VDD rows.
