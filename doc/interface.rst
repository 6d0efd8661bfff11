Accordion-CAL interface
=======================

Accordion-CAL sits between the four sub-ADC retimers of the interleaved converter and the decimator.
It has two clocks, a register port, a scan port and no other control pins.
Everything a user sees is listed here: ports, the register port handshake, the register map, the table access rules and the outcome wherever two requests meet on one resource.
The arithmetic behind the corrected samples is in the specification (doc/plan.rst).

Top-level ports (accordion_cal)
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk_adc
     - in
     - 1
     -
     - south
     - converter clock, 140 MHz (7.14 ns)
   * - rst_adc_n
     - in
     - 1
     - async
     - south
     - clk_adc domain reset, active low
   * - adc_sample
     - in
     - 48
     - clk_adc
     - south
     - sub-ADC k sample in bits [12k+11:12k], two's complement
   * - adc_sign
     - in
     - 4
     - clk_adc
     - south
     - chop sign returned by the analog side of sub-ADC k, 1 means -1
   * - chop_sign
     - out
     - 4
     - clk_adc
     - south
     - chop sign to the chopper of sub-ADC k, 1 means -1
   * - dec_data
     - out
     - 64
     - clk_adc
     - north
     - corrected sample of phase k in bits [16k+15:16k], two's complement, 1/16 LSB of the raw sample
   * - dec_valid
     - out
     - 1
     - clk_adc
     - north
     - dec_data holds four new corrected samples
   * - clk_cfg
     - in
     - 1
     -
     - west
     - register port clock, 50 MHz, asynchronous to clk_adc
   * - rst_cfg_n
     - in
     - 1
     - async
     - west
     - clk_cfg domain reset, active low
   * - cfg_req
     - in
     - 1
     - clk_cfg
     - west
     - transfer request
   * - cfg_write
     - in
     - 1
     - clk_cfg
     - west
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 32
     - clk_cfg
     - west
     - register word address
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - west
     - write data
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - west
     - transfer done, high for one clk_cfg cycle
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - west
     - read data, valid while cfg_ack is high
   * - scan_en
     - in
     - 1
     - static
     - east
     - scan shift enable
   * - scan_mode
     - in
     - 1
     - static
     - east
     - test mode: clock gates open, reset synchronizers bypassed, isolation and equalizer reset held inactive
   * - scan_in
     - in
     - 21
     - clk_adc, clk_cfg
     - east
     - chain inputs: [4k+3:4k] lane k, [16] clk_cfg, [18:17] clk_adc on VDD, [20:19] clk_adc on VDD_EQ
   * - scan_out
     - out
     - 21
     - clk_adc, clk_cfg
     - east
     - chain outputs, numbered as scan_in

All functional inputs are sampled on the rising edge of their clock and all outputs change after it.
Outside scan test, scan_en and scan_mode are tied low.

Lane partition ports (cal_lane)
-------------------------------

The top drives every lane input from a register and takes every lane output into a register, with the exception of the adc_ inputs, which come from the south pins through buffers only. The four cal_busy outputs meet in one register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_adc
     - in
     - 1
     - lane clock
   * - rst_adc_n
     - in
     - 1
     - synchronized clk_adc reset from the top, timed as a synchronous input
   * - adc_sample
     - in
     - 12
     - raw sample
   * - adc_sign
     - in
     - 1
     - returned chop sign
   * - ctl_frame
     - in
     - 1
     - the sample captured at the same edge is valid
   * - ctl_load
     - in
     - 1
     - one-cycle pulse in cycle G + 1 of a frame start at grid edge G: take ctl_profile; a new entry holds in the working values from the seventh cycle after the pulse
   * - ctl_profile
     - in
     - 6
     - table entry of the frame, {chirp profile[3:0], receiver gain step[1:0]}
   * - bus_req
     - in
     - 1
     - internal bus request, held until bus_ack
   * - bus_write
     - in
     - 1
     - 1 for a write
   * - bus_addr
     - in
     - 9
     - lane register or table word
   * - bus_wdata
     - in
     - 32
     - write data
   * - bus_ack
     - out
     - 1
     - access done, high for one cycle; after a commit to the active entry the working values hold the committed value from the second cycle after bus_ack
   * - bus_rdata
     - out
     - 32
     - read data, valid with bus_ack and held until the lane's next access starts (the top selects it in the cycle after bus_ack)
   * - bus_sweep_done
     - out
     - 1
     - the table holds its defaults and may be used
   * - cal_power
     - out
     - 48
     - window power of the corrected output, valid with cal_power_valid
   * - cal_power_valid
     - out
     - 1
     - one-cycle pulse after each fresh window
   * - cal_busy
     - out
     - 1
     - the update of a fresh window is pending, from cycle E + 1 to its write-back in cycle E + 32; the top ends no frame while it is high
   * - cal_ref
     - in
     - 48
     - lane 0 window power (gain reference)
   * - cal_ref_valid
     - in
     - 1
     - cal_ref belongs to the active profile; tied low on lane 0
   * - out_data
     - out
     - 16
     - corrected sample
   * - out_valid
     - out
     - 1
     - out_data holds a new corrected sample
   * - scan_en, scan_mode
     - in
     - 1 each
     - as at the top
   * - scan_in, scan_out
     - in, out
     - 4 each
     - the lane's four chains

Register port
-------------

The initiator raises cfg_req with cfg_write, cfg_addr and cfg_wdata valid, and holds all four until it samples cfg_ack high.
cfg_ack is high for exactly one clk_cfg cycle, and cfg_rdata is valid in that cycle (zero after a write).
The initiator lowers cfg_req in the cycle after cfg_ack.
A cfg_req that is still high then starts the next transfer, so back-to-back transfers need no idle cycle at the pins.
Only one transfer is in flight at a time.

A transfer crosses into clk_adc with a four-phase handshake whose address and data are held stable while the request is up, and whose read data are held from the acknowledge on, through a reset of either side.
A write to a top register takes effect in clk_adc 4 to 12 clk_adc cycles after the cfg_req edge that started it, a write to a lane register or the coefficient table within 13, and a write to a lane table within 17, which covers the reload of the working values by a commit to the active entry. cfg_ack follows within 12 clk_cfg cycles when no table access has to wait.
Unmapped addresses read as zero, ignore writes and are acknowledged as usual.
Register bits outside the listed fields read as zero.

Register map
------------

Addresses are word addresses.
Bits [31:12] must be zero, bits [11:9] select the target and bits [8:0] the word within it.

.. list-table::
   :header-rows: 1

   * - address
     - target
   * - 0x000 to 0x1FF
     - top registers
   * - 0x200 + 0x200 * k
     - lane k registers (k = 0 to 3), table words at offset 0x100
   * - 0xA00 to 0xA7F
     - equalizer coefficient table words
   * - 0xC00 to 0xFFF and bits [31:12] not zero
     - unmapped

Words inside a target that no table below lists, such as 0x007 to 0x1FF, lane offsets 0x00A to 0x0FF and 0x180 to 0x1FF, and 0xA80 to 0xBFF, read as zero and ignore writes, like unmapped addresses.

Top registers
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x0ACC_0100
     - design identifier
   * - 0x001
     - CTRL
     - RW
     - 0
     - [0] frame_en, [1] eq_on, [2] chop_en
   * - 0x002
     - PROFILE
     - RW
     - 0
     - [5:0] table entry for the next frame
   * - 0x003
     - FRAME_LEN
     - RW
     - 0
     - [23:0] samples per frame, 0 for a frame that runs until frame_en is cleared
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] sweep_done, [1] frame_active (a frame is running, draining or writing back a window's update), [3:2] eq_state (0 off, 1 hold, 2 open, 3 run), [4] eq_selected, [13:8] active entry
   * - 0x005
     - EQ_CONFIG
     - RW
     - 0x0000_0018
     - [3:0] eq_shift, [4] eq_adapt
   * - 0x006
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frames started since reset, wrapping

Lane registers (offset from the lane base)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - LANE_CONFIG
     - RW
     - 0x0000_7088
     - [3:0] offset_shift k (values above 12 act as 12), [7:4] gain_shift, [10:8] lag_base, [12] offset_en, [13] gain_en, [14] lag_en
   * - 0x001
     - LAG_MARGIN
     - RW
     - 0x0010_0000
     - [23:0] margin M of the lag search
   * - 0x002
     - LANE_STATUS
     - RO
     - 0
     - [4:0] working lag, [8] window_full, [31:16] fresh windows since the last window restart, wrapping
   * - 0x003
     - WORK_OFFSET
     - RO
     - 0
     - [23:0] working offset
   * - 0x004
     - WORK_GAIN
     - RO
     - 0x4000
     - [15:0] working gain
   * - 0x005
     - PEAK_LAG
     - RO
     - 0
     - [4:0] lag of the largest correlation in the last fresh window
   * - 0x006
     - PEAK_MAG
     - RO
     - 0
     - [25:0] largest correlation magnitude in the last fresh window
   * - 0x007
     - PEAK_NEXT
     - RO
     - 0
     - [25:0] second largest correlation magnitude in the last fresh window
   * - 0x008
     - WIN_POWER_LO
     - RO
     - 0
     - [31:0] window power of the last fresh window
   * - 0x009
     - WIN_POWER_HI
     - RO
     - 0
     - [15:0] window power bits [47:32]
   * - 0x100 to 0x17F
     - TABLE
     - RW
     - swept
     - entry = offset bits [6:1], bit [0] selects the low or high word

Table words
^^^^^^^^^^^

Each of the five tables (four lane tables and the coefficient table) holds 64 entries of 64 bits.
The entry index is {chirp profile[3:0], receiver gain step[1:0]}.

.. list-table::
   :header-rows: 1

   * - table
     - bits
     - field
     - default
   * - lane
     - [23:0]
     - offset, signed, 12 fractional bits (LSB of the raw sample)
     - 0
   * - lane
     - [39:24]
     - gain, unsigned, 14 fractional bits
     - 0x4000
   * - lane
     - [44:40]
     - lag in clk_adc cycles
     - 0
   * - lane
     - [63:45]
     - reserved, written as given, read back
     - 0
   * - coefficient
     - [16p+15:16p]
     - coefficient of phase p, signed, 15 fractional bits
     - 0

Table words are 32 bits wide at the port, so each table has a 32-bit staging register and a 64-bit read snapshot:

- A write of a low word (offset bit 0 clear) only loads the staging register.
- A write of a high word commits {written high word, staging register} to the addressed entry as one 64-bit write.
- A read of a low word reads the whole addressed entry into the snapshot and returns its low half.
- A read of a high word returns the high half of the snapshot, whatever entry the last low read addressed.

The staging register and snapshot are not tied to an entry, so software writes low then high, and reads low then high, of the same entry.
Both reset to zero.
A commit to the active entry of a lane also reloads that lane's working offset, gain and lag from the committed value and restarts its window, which cancels any update still pending from the old window.
A commit to the active entry of the coefficient table reloads the equalizer's working coefficients and restarts its window when the equalizer is running.

Frames and the control grid
---------------------------

Control changes reach the datapath only on the control grid.
A free-running 8-bit counter starts at zero in the first cycle after the synchronized clk_adc reset is released and counts every clk_adc cycle.
A grid edge is each clk_adc edge after which the counter reads zero, every 256 cycles.

A frame is active from the grid edge that starts it until its last sample has left the pipeline, 12 cycles after that sample's capture edge, and until the updates and table write-backs of any fresh window that its samples closed are done, in the lanes and in the equalizer.
So a frame whose last sample is captured at edge n has ended at a grid edge from n + 12 on, once any such write-back is done.
CTRL and EQ_CONFIG are copied into the datapath at every grid edge, inside a frame too: frame_en and eq_on act at that edge, and chop_en from the first sample captured after it.
PROFILE and FRAME_LEN are copied only at a frame start, and FRAME_LEN counts from it.
At a grid edge with frame_en set, all five table sweeps done and no frame active, a frame starts:
PROFILE is latched as the active entry, ctl_load pulses to the lanes and the equalizer loads the entry, and the first sample of the frame is the one captured at the 16th clk_adc edge after the grid edge.
The frame takes FRAME_LEN consecutive samples, one per cycle and sub-ADC.
With FRAME_LEN zero it runs until a grid edge at which frame_en is found clear, and its last sample is the one captured at the 15th edge after that grid edge.
A frame with FRAME_LEN set also ends early at such a grid edge.
The next frame starts at the first grid edge that finds frame_en set and the previous frame ended.
The chop generators step once per valid sample, so chop_sign holds its last value between frames.

The eq_on bit is also taken at grid edges.
When it is found set with the equalizer off, the always-on sequencer holds the region in reset with clamps on for 16 cycles (hold), then opens the clamps with the reset still asserted for 4 cycles (open), then releases the reset (run).
The equalizer then loads the coefficients of the active entry and restarts its window.
The output switches to the equalized path 32 cycles after the grid edge.
When eq_on is found clear, the output switches to the bypass path in the next cycle, the clamps close one cycle later and the region reset is asserted one cycle after that.
STATUS.eq_state reads run until all three have happened, then off, and only then may the board switch VDD_EQ off.
The latency is the same on both paths, so dec_valid does not move when the path changes.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register access to a table while the datapath reads or writes it (frame-start load, window write-back, sweep)
     - the datapath goes first and the register access waits; both complete
   * - register access to a table during the sweep after reset
     - waits until the sweep is done, then completes against the defaults
   * - window write-back and register commit on the same entry
     - the entry and the working values both end equal to the committed value, whichever reaches the table first
   * - register read of low then high word while the datapath writes the entry between them
     - the two halves come from one snapshot and belong together
   * - register write of PROFILE or FRAME_LEN during a frame
     - takes effect at the next frame start, never inside a frame
   * - register write of CTRL or EQ_CONFIG during a frame
     - takes effect at the next grid edge, inside the frame too (chop_en from the first sample captured after that edge)
   * - lane register write (LANE_CONFIG, LAG_MARGIN) during a frame
     - takes effect immediately; a write within 32 cycles after the last sample of a fresh window may or may not count for that window's update, each field on its own (order free), so software changes these registers between frames
   * - cfg_req while clk_adc is in reset
     - not accepted: cfg_ack is withheld until the clk_adc reset has ended, then the transfer completes normally; the same holds for a request that is up when rst_adc_n falls but that the port has not yet passed to clk_adc, because it still waits for the previous transfer's handshake to go idle
   * - rst_cfg_n during a transfer
     - the transfer is abandoned and never acknowledged; the clk_adc side completes or drops it, so a cut write may or may not have happened, but never in part; no new request is accepted until both handshake signals are idle, and an initiator that keeps cfg_req high through the reset starts a new transfer with it once the reset has ended
   * - rst_adc_n during a transfer
     - the port keeps the request up and the clk_adc side carries the transfer out once its reset has ended, so cfg_ack comes once, with the whole word read; a transfer that the clk_adc side had already carried out before the reset is carried out again after it, unless the port had taken its acknowledge first (a read then returns the word read before the reset, and a write done twice is undone by the reset and the table sweep in between)
   * - frame_en cleared and set again between two grid edges
     - only the value at the grid edge counts

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain.
The internal clk_adc reset is released at the second clk_adc rising edge at which rst_adc_n is sampled high.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - rst_adc_n
     - 24 clk_adc cycles, with both clocks running
     - every clk_adc register, the lanes, the chop generators (to their seeds, chop_sign low), the frame and equalizer sequencers (equalizer off: bypassed, clamped, region in reset), the bridge's clk_adc side; afterwards all five tables are swept to their defaults in 64 cycles
   * - rst_cfg_n
     - 8 clk_cfg cycles, with both clocks running
     - the register port and the bridge's clk_cfg side
   * - both together
     - the longer of the two
     - everything above

The minimum lengths let each side see the other's handshake go idle through its synchronizer: 24 clk_adc cycles cover three clk_cfg cycles, and 8 clk_cfg cycles cover 22 clk_adc cycles.
The SRAM contents are not cleared by a reset, only overwritten by the sweep.
The reset state is the safe state for a dead VDD_EQ rail, so a clk_adc reset with the rail off never opens the clamps.
