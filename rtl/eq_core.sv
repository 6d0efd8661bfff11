// Time-varying equalizer with its sign-correlation estimator and coefficient update.
module eq_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] lane_data,
  input  logic        lane_valid,
  input  logic [63:0] bypass_ahead,
  input  logic [3:0]  eq_shift,
  input  logic        eq_adapt,
  input  logic        entry_change,
  input  logic        load,
  input  logic [63:0] load_coef,
  input  logic        writeback_ack,
  output logic [63:0] equalized,
  output logic        writeback_req,
  output logic [63:0] coef,
  output logic        busy,
  output logic [1:0]  scan_out
);

  // LOOKAHEAD
  // Both registers load every cycle, so across a frame edge they carry what the
  // capture register at the lane outputs holds. A load also drops the sample that
  // sits in the capture register in the cycle after it, so the window restarts
  // with the same capture edge as without that register.
  logic [63:0] ahead;
  logic [31:0] behind;
  logic        valid_ahead;
  logic        load_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
      behind <= '0;
      valid_ahead <= 1'b0;
      load_late <= 1'b0;
    end else begin
      ahead <= lane_data;
      behind <= ahead[63:32];
      valid_ahead <= lane_valid & ~load & ~load_late;
      load_late <= load;
    end
  end

  // DIFFERENTIATOR
  logic signed [15:0] stream [8];
  logic signed [20:0] slope [4];
  logic signed [20:0] slope_q [4];
  logic               valid_slope;

  always_comb begin
    stream[0] = $signed(behind[15:0]);
    stream[1] = $signed(behind[31:16]);
    for (int p = 0; p < 4; p++) begin
      stream[p+2] = $signed(ahead[16*p +: 16]);
    end
    stream[6] = $signed(lane_data[15:0]);
    stream[7] = $signed(lane_data[31:16]);
    for (int p = 0; p < 4; p++) begin
      slope[p] = ((21'(stream[p+3]) - 21'(stream[p+1])) <<< 3) - (21'(stream[p+4]) - 21'(stream[p]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        slope_q[p] <= '0;
      end
      valid_slope <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        slope_q[p] <= slope[p];
      end
      valid_slope <= valid_ahead & ~load;
    end
  end

  // COEFFICIENT MULTIPLY
  // The 21-bit slope is cut into slices of 6, 5, 5 and 5 bits, so the first stage
  // holds only narrow products and the second adds them with the rounding constant.
  logic signed [22:0] product [4][4];
  logic [3:0]         sign_product;
  logic               valid_product;
  logic signed [18:0] difference_out [4];
  logic [3:0]         sign_correction;
  logic               valid_correction;
  logic [63:0]        coef_product;

  // The multipliers take a copy of the coefficients one cycle old, placed beside
  // them, so that coef_product in cycle n + 7 is coef in cycle n + 6.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_product <= '0;
    end else begin
      coef_product <= coef;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 4; j++) begin
          product[p][j] <= '0;
        end
      end
      sign_product <= '0;
      valid_product <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        product[p][0] <= $signed(coef_product[16*p +: 16]) * $signed({1'b0, slope_q[p][5:0]});
        product[p][1] <= $signed(coef_product[16*p +: 16]) * $signed({1'b0, slope_q[p][10:6]});
        product[p][2] <= $signed(coef_product[16*p +: 16]) * $signed({1'b0, slope_q[p][15:11]});
        product[p][3] <= $signed(coef_product[16*p +: 16]) * $signed(slope_q[p][20:16]);
        sign_product[p] <= slope_q[p][20];
      end
      valid_product <= valid_slope & ~load;
    end
  end

  // The four partial products are summed in pairs first, so that no cycle holds
  // more than one 37-bit carry.
  logic signed [26:0] pair_high [4];
  logic signed [28:0] pair_low [4];
  logic [3:0]         sign_pair;
  logic               valid_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        pair_high[p] <= '0;
        pair_low[p] <= '0;
      end
      sign_pair <= '0;
      valid_pair <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair_high[p] <= 27'((37'(product[p][3]) <<< 5) + 37'(product[p][2]));
        pair_low[p] <= 29'((37'(product[p][1]) <<< 6) + 37'(product[p][0]) + 37'sd262144);
      end
      sign_pair <= sign_product;
      valid_pair <= valid_product & ~load;
    end
  end

  // SUBTRACT AND SATURATE
  // The bypass sample is subtracted in the cycle that forms the correction, inside
  // the region, so that only the saturation and the clamp stand between this
  // register and the output register.
  logic signed [17:0] correction [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      correction[p] = 18'(((37'(pair_high[p]) <<< 11) + 37'(pair_low[p])) >>> 19);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        difference_out[p] <= '0;
      end
      sign_correction <= '0;
      valid_correction <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        difference_out[p] <= 19'($signed(bypass_ahead[16*p +: 16])) - 19'(correction[p]);
      end
      sign_correction <= sign_pair;
      valid_correction <= valid_pair & ~load;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (difference_out[p] > 19'sd32767) begin
        equalized[16*p +: 16] = 16'h7fff;
      end else if (difference_out[p] < -19'sd32768) begin
        equalized[16*p +: 16] = 16'h8000;
      end else begin
        equalized[16*p +: 16] = difference_out[p][15:0];
      end
    end
  end

  // ESTIMATOR SAMPLE
  // The estimator reads the difference two cycles later, as the update timing
  // expects, from copies of its own that keep it off the output path.
  logic signed [18:0] difference_estimate [4];
  logic [3:0]         sign_estimate;
  logic               valid_estimate;
  logic signed [18:0] difference_q [4];
  logic [3:0]         sign_difference;
  logic               valid_difference;
  logic signed [9:0]  level [4];
  logic signed [9:0]  level_q [4];
  logic [3:0]         sign_level;
  logic               valid_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        difference_estimate[p] <= '0;
      end
      sign_estimate <= '0;
      valid_estimate <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        difference_estimate[p] <= difference_out[p];
      end
      sign_estimate <= sign_correction;
      valid_estimate <= valid_correction & ~load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        difference_q[p] <= '0;
      end
      sign_difference <= '0;
      valid_difference <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        difference_q[p] <= difference_estimate[p];
      end
      sign_difference <= sign_estimate;
      valid_difference <= valid_estimate & ~load;
    end
  end

  // Clamping the unsaturated difference after the shift gives the same level as
  // saturating to 16 bits first.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic signed [12:0] coarse;
      coarse = 13'(difference_q[p] >>> 6);
      if (coarse > 13'sd511) begin
        level[p] = 10'sd511;
      end else if (coarse < -13'sd511) begin
        level[p] = -10'sd511;
      end else begin
        level[p] = coarse[9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        level_q[p] <= '0;
      end
      sign_level <= '0;
      valid_level <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        level_q[p] <= level[p];
      end
      sign_level <= sign_difference;
      valid_level <= valid_difference & ~load;
    end
  end

  // BLOCK SUMS
  logic [5:0]        block_count;
  logic signed [15:0] block_sum [4];
  logic signed [15:0] block_next [4];
  logic [63:0]       block_word;
  logic              block_end;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      block_next[p] = block_sum[p] + (sign_level[p] ? -16'(level_q[p]) : 16'(level_q[p]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      for (int p = 0; p < 4; p++) begin
        block_sum[p] <= '0;
      end
      block_word <= '0;
      block_end <= 1'b0;
    end else if (load) begin
      block_count <= '0;
      for (int p = 0; p < 4; p++) begin
        block_sum[p] <= '0;
      end
      block_end <= 1'b0;
    end else begin
      block_end <= 1'b0;
      if (valid_level) begin
        block_count <= block_count + 6'd1;
        if (block_count == 6'd63) begin
          for (int p = 0; p < 4; p++) begin
            block_word[16*p +: 16] <= block_next[p];
            block_sum[p] <= '0;
          end
          block_end <= 1'b1;
        end else begin
          for (int p = 0; p < 4; p++) begin
            block_sum[p] <= block_next[p];
          end
        end
      end
    end
  end

  // ESTIMATE RING
  // The ring is written at each block end and the old word of the next block is
  // read in the cycle after, so the port never sees two requests at once. The
  // change against the old word is split into two 8-bit halves over the two
  // cycles after the block end, and the window steps in the cycle after that.
  logic [7:0]  block_number;
  logic        filled;
  logic        ring_enable;
  logic        ring_write;
  logic [63:0] ring_rdata;
  logic [63:0] old_word;
  logic        change_pending;
  logic        window_step;
  logic        window_fresh;
  logic [8:0]  change_low [4];
  logic signed [7:0] change_new [4];
  logic signed [7:0] change_old [4];
  logic signed [16:0] change [4];

  assign ring_enable = block_end | change_pending;
  assign ring_write = block_end;

  sram_256x64 u_ring (
    .clk   (clk),
    .enable(ring_enable),
    .write (ring_write),
    .addr  (block_number),
    .wdata (block_word),
    .rdata (ring_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_word <= '0;
    end else begin
      old_word <= ring_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_number <= '0;
      filled <= 1'b0;
      change_pending <= 1'b0;
      window_step <= 1'b0;
      window_fresh <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        change_low[p] <= '0;
        change_new[p] <= '0;
        change_old[p] <= '0;
        change[p] <= '0;
      end
    end else if (load) begin
      block_number <= '0;
      filled <= 1'b0;
      change_pending <= 1'b0;
      window_step <= 1'b0;
      window_fresh <= 1'b0;
    end else begin
      change_pending <= block_end;
      window_step <= change_pending;
      if (block_end) begin
        block_number <= block_number + 8'd1;
        if (block_number == 8'd255) begin
          filled <= 1'b1;
        end
        window_fresh <= (block_number == 8'd255);
        for (int p = 0; p < 4; p++) begin
          change_low[p] <= {1'b0, block_word[16*p +: 8]} - (filled ? {1'b0, old_word[16*p +: 8]} : 9'd0);
          change_new[p] <= block_word[16*p+8 +: 8];
          change_old[p] <= filled ? old_word[16*p+8 +: 8] : 8'd0;
        end
      end
      if (change_pending) begin
        for (int p = 0; p < 4; p++) begin
          change[p] <= {9'(10'(change_new[p]) - 10'(change_old[p]) - 10'(change_low[p][8])), change_low[p][7:0]};
        end
      end
    end
  end

  // WINDOW SUMS
  logic signed [23:0] window_sum [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        window_sum[p] <= '0;
      end
    end else if (load) begin
      for (int p = 0; p < 4; p++) begin
        window_sum[p] <= '0;
      end
    end else if (window_step) begin
      for (int p = 0; p < 4; p++) begin
        window_sum[p] <= window_sum[p] + 24'(change[p]);
      end
    end
  end

  // COEFFICIENT STEP
  // The deviations settle a few cycles after each block and stay until the next,
  // so the step is pipelined freely ahead of the update at E + 32.
  logic signed [25:0] window_total;
  logic signed [24:0] deviation [4];
  logic signed [26:0] shifted [3];
  logic signed [27:0] shifted_pair;
  logic signed [26:0] shifted_last;
  logic signed [26:0] step [4];
  logic [3:0]         step_shift;
  logic [4:0]         update_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_total <= '0;
      for (int p = 0; p < 4; p++) begin
        deviation[p] <= '0;
        step[p] <= '0;
      end
      for (int p = 0; p < 3; p++) begin
        shifted[p] <= '0;
      end
      shifted_pair <= '0;
      shifted_last <= '0;
    end else begin
      window_total <= 26'(window_sum[0]) + 26'(window_sum[1]) + 26'(window_sum[2]) + 26'(window_sum[3]);
      for (int p = 0; p < 4; p++) begin
        deviation[p] <= 25'(window_sum[p]) - 25'(window_total >>> 2);
      end
      for (int p = 0; p < 3; p++) begin
        shifted[p] <= 27'(deviation[p] >>> step_shift);
      end
      shifted_pair <= 28'(shifted[0]) + 28'(shifted[1]);
      shifted_last <= shifted[2];

      // Phase 3 takes minus the sum of the other steps, so the coefficient mean
      // cannot drift from the rounding of the shifts.
      for (int p = 0; p < 3; p++) begin
        step[p] <= shifted[p];
      end
      step[3] <= 27'(-(shifted_pair + 28'(shifted_last)));
    end
  end

  // New coefficients hold from E + 32, with E + 17 the cycle after the last window
  // step. A profile change in cycle G + 1 drops a step that would land at or after
  // the new entry's load at G + 8. The window restarts with that load.
  logic update_now;

  assign update_now = (update_timer == 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_timer <= '0;
    end else if (load | (entry_change & (update_timer > 5'd6))) begin
      update_timer <= '0;
    end else if (window_step & window_fresh) begin
      update_timer <= 5'd15;
    end else if (update_timer != 5'd0) begin
      update_timer <= update_timer - 5'd1;
    end
  end

  // The step uses EQ_CONFIG as it was at the capture edge E of the window's last
  // sample, which is sixteen cycles before the timer starts.
  logic [4:0] config_delay [16];
  logic       step_adapt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        config_delay[i] <= 5'h18;
      end
      step_shift <= 4'd8;
      step_adapt <= 1'b1;
    end else begin
      config_delay[0] <= {eq_adapt, eq_shift};
      for (int i = 1; i < 16; i++) begin
        config_delay[i] <= config_delay[i-1];
      end
      if (window_step & window_fresh) begin
        step_shift <= config_delay[15][3:0];
        step_adapt <= config_delay[15][4];
      end
    end
  end

  // WORKING COEFFICIENTS
  // The sum takes two registers as 14-bit halves, and its saturation a third,
  // ahead of the update. All are ready at update_now because a load clears the
  // timer, so neither coef nor step moved in the three cycles before.
  logic [14:0]        sum_low [4];
  logic signed [1:0]  coef_top [4];
  logic signed [12:0] step_top [4];
  logic signed [27:0] coef_sum [4];
  logic [63:0]        coef_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        sum_low[p] <= '0;
        coef_top[p] <= '0;
        step_top[p] <= '0;
        coef_sum[p] <= '0;
      end
      coef_next <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        sum_low[p] <= {1'b0, coef[16*p +: 14]} + {1'b0, step[p][13:0]};
        coef_top[p] <= coef[16*p+14 +: 2];
        step_top[p] <= step[p][26:14];
        coef_sum[p] <= {14'(14'(coef_top[p]) + 14'(step_top[p]) + 14'(sum_low[p][14])), sum_low[p][13:0]};
        if (coef_sum[p] > 28'sd32767) begin
          coef_next[16*p +: 16] <= 16'h7fff;
        end else if (coef_sum[p] < -28'sd32768) begin
          coef_next[16*p +: 16] <= 16'h8000;
        end else begin
          coef_next[16*p +: 16] <= coef_sum[p][15:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef <= '0;
      writeback_req <= 1'b0;
    end else if (load) begin
      coef <= load_coef;
      writeback_req <= 1'b0;
    end else if (update_now & step_adapt) begin
      coef <= coef_next;
      writeback_req <= 1'b1;
    end else if (writeback_ack) begin
      writeback_req <= 1'b0;
    end
  end

  // BUSY
  // From the cycle after the one in which the last sample of a fresh window is
  // on lane_valid, through its block end, ring read and window step, the update
  // timer and the write-back, and one cycle past it, so that no frame ends
  // before the update is written back. In the last block of a window, the
  // samples on lane_valid and in the eight stages ahead of the block sum close
  // the window if they reach its 64th sample. busy is registered, so that it
  // leaves the region from a flop: the term rises only while samples are in
  // the pipeline, when the frame's drain holds both the frame and this clock.
  logic [3:0] in_flight;
  logic       window_closing;
  logic       busy_next;

  assign in_flight = 4'(lane_valid) + 4'(valid_ahead) + 4'(valid_slope) + 4'(valid_product) + 4'(valid_pair)
                   + 4'(valid_correction) + 4'(valid_estimate) + 4'(valid_difference) + 4'(valid_level);
  assign window_closing = ((block_number == 8'd255) & ((7'(block_count) + 7'(in_flight) >= 7'd64) | block_end))
                        | ((change_pending | window_step) & window_fresh);
  assign busy_next = window_closing | (update_timer != 5'd0) | writeback_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // SCAN
  // The region's two chains are stitched by the flow and leave through the clamps.
  assign scan_out = 2'b00;

endmodule
