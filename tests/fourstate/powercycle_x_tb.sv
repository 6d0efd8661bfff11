`timescale 1ns/1ps

module powercycle_x_tb;

  `include "harness.svh"

  // VECTORS
  localparam int STIM_WORDS = 65536;
  localparam int REG_WORDS  = 2048;
  localparam int RESTORE_LIMIT = 2000;     // cycles from the restore to a matching output

  logic [127:0] stim [STIM_WORDS];
  logic [159:0] accesses [REG_WORDS];
  int stim_length;
  int access_count;

  task automatic load_vectors(input string folder);
    for (int t = 0; t < STIM_WORDS; t++) stim[t] = '0;
    for (int i = 0; i < REG_WORDS; i++) accesses[i] = '0;
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/regs.hex"}, accesses);
    stim_length = -1;
    for (int t = 0; t < STIM_WORDS && stim_length < 0; t++)
      if (&stim[t]) stim_length = t;
    access_count = -1;
    for (int i = 0; i < REG_WORDS && access_count < 0; i++)
      if (&accesses[i]) access_count = i;
    if (stim_length <= 0 || access_count <= 0) begin
      $display("BENCH FAIL: no vectors in %s", folder);
      $finish;
    end
  endtask

  // REGION OUTPUTS
  // Every output of u_eq_core reads unknown while the clamps are enabled, with VDD_EQ up or down.
  int isolated_cycles;

  always @(dut.eq_isolate) begin
    if (dut.eq_isolate !== 1'b0) begin
      force dut.core_equalized = 'x;
      force dut.core_writeback_req = 1'bx;
      force dut.core_coef = 'x;
      force dut.core_busy = 1'bx;
      force dut.core_scan = 'x;
    end else begin
      release dut.core_equalized;
      release dut.core_writeback_req;
      release dut.core_coef;
      release dut.core_busy;
      release dut.core_scan;
    end
  end

  always @(negedge clk_adc) begin
    if (cycle >= 0 && dut.eq_isolate === 1'b1) begin
      isolated_cycles++;
      if (!unknown(dut.u_eq_clamp.coef_in)) error("a region output is known while the clamps are enabled");
    end
  end

  // VDD_EQ SUPPLY
  // The rail goes down four cycles after the sequencer is back in off, and comes up again when
  // software sets eq_on. Off, every variable of the region and every word of its ring reads X.
  localparam logic [1:0] EQ_OFF = 2'd0;
  localparam logic [1:0] EQ_HOLD = 2'd1;
  localparam logic [1:0] EQ_RUN = 2'd3;

  bit powered = 1;
  bit ran;
  int off_cycles;
  int power_off_cycle = -1;
  int power_on_cycle = -1;
  int restore_edge = -1;
  int filled_off;
  int filled_on;

  task automatic expect_safe_state(input string when);
    if ({dut.u_ctrl_regs.eq_state, dut.eq_isolate, dut.eq_rst_n, dut.eq_selected} !== {EQ_OFF, 3'b100})
      error($sformatf("%s: eq_state %0d isolate %b region reset %b selected %b, expected off", when,
                      dut.u_ctrl_regs.eq_state, dut.eq_isolate, dut.eq_rst_n, dut.eq_selected));
  endtask

  always @(negedge clk_adc) begin
    if (dut.u_ctrl_regs.eq_state === EQ_RUN) ran = 1;
    if (powered && ran && dut.u_ctrl_regs.eq_state === EQ_OFF) begin
      off_cycles++;
      if (off_cycles == 4) begin
        expect_safe_state("VDD_EQ off");
        filled_off = $fill_unknown(dut.u_eq_core);
        powered = 0;
        ran = 0;
        off_cycles = 0;
        power_off_cycle = cycle;
      end
    end
  end

  // A flop whose asynchronous reset is low while its supply comes up starts in its reset state.
  // An RTL flop acts only on the edge of its reset, so the region's reset gets a fresh falling
  // edge here. Flops without a reset and the ring contents stay unknown.
  task automatic power_on();
    expect_safe_state("VDD_EQ on");
    filled_on = $fill_unknown(dut.u_eq_core);
    force dut.u_eq_core.rst_n = 1'b1;
    #0.001;
    release dut.u_eq_core.rst_n;
    if (!unknown(dut.u_eq_core.u_ring.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0]))
      error("the estimate ring is known after VDD_EQ came up");
    powered = 1;
    power_on_cycle = cycle;
    restore_edge = (cycle / 256 + 1) * 256;
  endtask

  always @(negedge clk_adc) begin
    if (restore_edge >= 0 && cycle == restore_edge + 1 && dut.u_ctrl_regs.eq_state !== EQ_HOLD)
      error($sformatf("the sequencer did not start its on sequence at grid edge %0d", restore_edge));
  end

  // The region is watched as well while its output is selected.
  int region_watched_cycles;
  int watched_outside;
  int watched_all;

  always @(dut.eq_selected) begin
    if (watching) begin
      watch_state(dut.eq_selected === 1'b1);
      if (dut.eq_selected === 1'b1) watched_all = watched;
      else watched_outside = watched;
    end
  end

  always @(negedge clk_adc) if (watching && dut.eq_selected === 1'b1) region_watched_cycles++;

  // VECTOR REPLAY
  int mismatches_after_restore;
  int last_mismatch = -1;

  task automatic replay_stim();
    logic [127:0] word;
    do @(negedge clk_adc); while (cycle != 0);
    for (int t = 0; t < stim_length; t++) begin
      word = stim[t];
      if (cycle != t) error($sformatf("replay lost step at vector %0d", t));
      if (chop_sign !== word[55:52])
        error($sformatf("chop_sign expected %h got %h", word[55:52], chop_sign));
      if (dec_valid !== word[56])
        error($sformatf("dec_valid expected %b got %b", word[56], dec_valid));
      if (dec_data !== word[127:64]) begin
        if (restore_edge >= 0 && t >= restore_edge) begin
          if (mismatches_after_restore < 4)
            $display("NOTE cycle %0d: dec_data %h, the model has %h", t, dec_data, word[127:64]);
          mismatches_after_restore++;
          last_mismatch = t;
        end else begin
          error($sformatf("dec_data expected %h got %h", word[127:64], dec_data));
        end
      end
      adc_sample = word[47:0];
      adc_sign = word[51:48];
      @(negedge clk_adc);
    end
  endtask

  task automatic replay_accesses();
    logic [159:0] word;
    logic [31:0]  rdata;
    bit           busy;
    busy = 0;
    for (int i = 0; i < access_count; i++) begin
      word = accesses[i];
      if (!busy) @(posedge clk_cfg);
      while (cycle < int'(word[27:0])) begin
        if (busy) idle_port();
        busy = 0;
        @(posedge clk_cfg);
      end
      if (!powered && word[31:28] == 1 && word[63:32] == CTRL && word[65]) power_on();
      transfer(word[31:28] == 1, word[63:32], word[95:64], rdata);
      busy = 1;
      if (word[31:28] == 2 && (rdata & word[159:128]) !== (word[127:96] & word[159:128]))
        error($sformatf("access %0d (cycle %0d), read of 0x%0h: expected 0x%h got 0x%h (mask 0x%h)",
                        i, word[27:0], word[63:32], word[127:96], rdata, word[159:128]));
    end
    if (busy) idle_port();
  endtask

  // MAIN
  initial begin
    string folder;
    folder = "tests/cases/powercycle";
    void'($value$plusargs("case=%s", folder));
    load_vectors(folder);

    fork
      apply_resets(32, 8);
      begin
        wait (adc_edges_reset >= 2);
        watch_state(1'b0);
        watched_outside = watched;
      end
      replay_stim();
      replay_accesses();
    join

    if (power_off_cycle < 0) error("VDD_EQ was never switched off");
    if (power_on_cycle < 0) error("VDD_EQ was never switched on again");
    if (last_mismatch >= restore_edge + RESTORE_LIMIT)
      error($sformatf("dec_data differs from the model in cycle %0d, %0d cycles after the restore at grid edge %0d",
                      last_mismatch, last_mismatch - restore_edge, restore_edge));
    $display("powercycle: %0d cycles, %0d transfers, clamps enabled in %0d cycles",
             stim_length, transfers, isolated_cycles);
    $display("powercycle: %0d variables watched outside the region, %0d with it in the %0d cycles its output was selected",
             watched_outside, watched_all, region_watched_cycles);
    $display("powercycle: VDD_EQ off from cycle %0d to %0d (%0d and %0d variables filled with X), restore at grid edge %0d",
             power_off_cycle, power_on_cycle, filled_off, filled_on, restore_edge);
    $display("powercycle: %0d cycles of dec_data differ from the model after the restore, the last %0d cycles after it",
             mismatches_after_restore, last_mismatch < 0 ? 0 : last_mismatch - restore_edge);
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
