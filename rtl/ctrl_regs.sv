// Top registers, control grid, frame and equalizer sequencers and the internal bus master.
module ctrl_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         host_req,
  input  logic         host_write,
  input  logic [31:0]  host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata,
  output logic [3:0]   lane_bus_req,
  output logic         table_bus_req,
  output logic         bus_write,
  output logic [8:0]   bus_addr,
  output logic [31:0]  bus_wdata,
  input  logic [3:0]   lane_bus_ack,
  input  logic [127:0] lane_bus_rdata,
  input  logic         table_bus_ack,
  input  logic [31:0]  table_bus_rdata,
  input  logic [3:0]   lane_sweep_done,
  input  logic         table_sweep_done,
  input  logic [3:0]   lane_busy,
  input  logic         table_busy,
  input  logic         eq_busy,
  input  logic         writeback_req,
  output logic         ctl_frame,
  output logic         ctl_load,
  output logic [5:0]   ctl_profile,
  output logic         entry_change,
  output logic         reference_clear,
  output logic         chop_en,
  output logic [3:0]   eq_shift,
  output logic         eq_adapt,
  output logic         eq_selected,
  output logic         eq_isolate,
  output logic         eq_rst_n,
  output logic         eq_load,
  output logic         eq_clock_en,
  output logic         pipe_clock_en,
  output logic         chop_clock_en,
  output logic         table_clock_en
);

  localparam logic [31:0] DESIGN_ID = 32'h0acc_0100;

  localparam logic [1:0] EQ_OFF = 2'd0;
  localparam logic [1:0] EQ_HOLD = 2'd1;
  localparam logic [1:0] EQ_OPEN = 2'd2;
  localparam logic [1:0] EQ_RUN = 2'd3;

  // REGISTERS
  logic        frame_en;
  logic        eq_on;
  logic        chop_on;
  logic [5:0]  profile;
  logic [23:0] frame_len;
  logic [3:0]  shift_reg;
  logic        adapt_reg;
  logic [15:0] frame_count;
  logic        frame_active;
  logic        frame_over;
  logic        sampling;
  logic [1:0]  eq_state;
  logic        sweep_all;

  // CONTROL GRID
  logic [7:0] grid_count;
  logic       grid_next;

  assign grid_next = (grid_count == 8'hff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_count <= '0;
    end else begin
      grid_count <= grid_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chop_en <= 1'b0;
      eq_shift <= 4'd8;
      eq_adapt <= 1'b1;
      sweep_all <= 1'b0;
    end else begin
      if (grid_next) begin
        chop_en <= chop_on;
        eq_shift <= shift_reg;
        eq_adapt <= adapt_reg;
      end
      sweep_all <= (&lane_sweep_done) & table_sweep_done;
    end
  end

  // FRAME SEQUENCER
  logic        frame_start;
  logic        frame_stop;
  logic        frame_next;
  logic [3:0]  lead_count;
  logic [23:0] samples_left;
  logic [23:0] samples_after;
  logic        unlimited;
  logic        started;
  logic        entry_new;

  assign reference_clear = started & entry_new;
  assign frame_start = grid_next & frame_en & sweep_all & frame_over;
  assign frame_stop = grid_next & ~frame_en & sampling;
  assign frame_next = sampling & (lead_count == 4'd0) & (unlimited | (samples_left != 24'd0));
  assign samples_after = samples_left - {23'd0, frame_next};

  // After a stop at grid edge G the last sample is captured at G + 15, which
  // leaves 14 more cycles of ctl_frame once the edge is past.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampling <= 1'b0;
      lead_count <= '0;
      samples_left <= '0;
      unlimited <= 1'b0;
      ctl_frame <= 1'b0;
      ctl_profile <= '0;
      started <= 1'b0;
      entry_new <= 1'b0;
      ctl_load <= 1'b0;
      entry_change <= 1'b0;
      frame_count <= '0;
    end else begin
      ctl_frame <= frame_next;
      started <= frame_start;
      ctl_load <= started;
      entry_change <= started & entry_new;
      if (frame_start) begin
        sampling <= 1'b1;
        lead_count <= 4'd14;
        samples_left <= frame_len;
        unlimited <= (frame_len == 24'd0);
        ctl_profile <= profile;
        entry_new <= (profile != ctl_profile);
        frame_count <= frame_count + 16'd1;
      end else begin
        sampling <= sampling & ((lead_count != 4'd0) | frame_next);
        if (lead_count != 4'd0) begin
          lead_count <= lead_count - 4'd1;
        end
        if (frame_stop) begin
          unlimited <= 1'b0;
          if (unlimited | (samples_after > 24'd14)) begin
            samples_left <= 24'd14;
          end else begin
            samples_left <= samples_after;
          end
        end else if (!unlimited) begin
          samples_left <= samples_after;
        end
      end
    end
  end

  // EQUALIZER POWER SEQUENCER
  logic       waking;
  logic       sleeping;
  logic [4:0] eq_timer;
  logic       isolate;
  logic       release_reset;
  logic       eq_load_next;

  assign eq_load_next = (started & entry_new) | (waking & (eq_timer == 5'd20));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_state <= EQ_OFF;
      waking <= 1'b0;
      sleeping <= 1'b0;
      eq_timer <= '0;
      isolate <= 1'b1;
      release_reset <= 1'b0;
      eq_selected <= 1'b0;
      eq_load <= 1'b0;
    end else begin
      eq_load <= eq_load_next;
      if (waking | sleeping) begin
        eq_timer <= eq_timer + 5'd1;
      end
      if (grid_next & eq_on & (eq_state == EQ_OFF) & ~sleeping) begin
        waking <= 1'b1;
        eq_timer <= '0;
      end
      if (grid_next & ~eq_on & (eq_state == EQ_RUN) & ~waking) begin
        sleeping <= 1'b1;
        eq_timer <= '0;
      end
      if (waking) begin
        case (eq_timer)
          5'd0: eq_state <= EQ_HOLD;
          5'd16: begin
            eq_state <= EQ_OPEN;
            isolate <= 1'b0;
          end
          5'd20: begin
            eq_state <= EQ_RUN;
            release_reset <= 1'b1;
          end
          5'd31: begin
            eq_selected <= 1'b1;
            waking <= 1'b0;
          end
          default: ;
        endcase
      end
      if (sleeping) begin
        case (eq_timer)
          5'd0: eq_selected <= 1'b0;
          5'd1: isolate <= 1'b1;
          5'd2: begin
            eq_state <= EQ_OFF;
            release_reset <= 1'b0;
            sleeping <= 1'b0;
          end
          default: ;
        endcase
      end
    end
  end

  // Scan shifting must never clamp or clear the region's chains.
  assign eq_isolate = isolate & ~scan_mode;
  assign eq_rst_n = release_reset | scan_mode;

  // HOST ACCESS
  localparam logic [1:0] HOST_IDLE = 2'd0;
  localparam logic [1:0] HOST_DECODE = 2'd1;
  localparam logic [1:0] HOST_BUS = 2'd2;
  localparam logic [1:0] HOST_ACK = 2'd3;

  logic [1:0]  host_state;
  logic        to_top;
  logic [3:0]  to_lane;
  logic        to_table;
  logic [31:0] top_rdata;
  logic        top_write;
  logic [3:0]  lane_bus_req_next;
  logic        table_bus_req_next;
  logic        bus_done;
  logic [31:0] bus_rdata_sel;

  always_comb begin
    case (bus_addr[2:0])
      3'd0: top_rdata = DESIGN_ID;
      3'd1: top_rdata = {29'd0, chop_on, eq_on, frame_en};
      3'd2: top_rdata = {26'd0, profile};
      3'd3: top_rdata = {8'd0, frame_len};
      3'd4: top_rdata = {18'd0, ctl_profile, 3'd0, eq_selected, eq_state, frame_active, sweep_all};
      3'd5: top_rdata = {27'd0, adapt_reg, shift_reg};
      3'd6: top_rdata = {16'd0, frame_count};
      default: top_rdata = '0;
    endcase
    if (bus_addr[8:3] != 6'd0) begin
      top_rdata = '0;
    end
  end

  // Each acknowledge is registered before it completes the access, and each lane's read word is
  // registered beside it, masked to zero outside its acknowledge. The lanes stand up to 2 mm apart and
  // drive bus_ack and bus_rdata straight from their own registers; a select after the acknowledge, as a
  // priority chain (run top_r19c) or by AND-OR with registered flags (run top_r20a), mixed the four
  // lanes' wires in one cone and did not fit one cycle. At most one request is up, so the words are
  // simply ORed, one cycle after the acknowledge.
  logic [3:0]   lane_done_q;
  logic [127:0] lane_word_q;
  logic         table_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done_q <= '0;
      lane_word_q <= '0;
      table_done_q <= 1'b0;
    end else begin
      lane_done_q <= lane_bus_req & lane_bus_ack;
      for (int k = 0; k < 4; k++) begin
        lane_word_q[32*k +: 32] <= {32{lane_bus_req[k] & lane_bus_ack[k]}} & lane_bus_rdata[32*k +: 32];
      end
      table_done_q <= table_bus_req & table_bus_ack;
    end
  end

  // The table holds bus_rdata until its next access, which cannot start before the request is lowered.
  always_comb begin
    bus_rdata_sel = {32{table_done_q}} & table_bus_rdata;
    for (int k = 0; k < 4; k++) begin
      bus_rdata_sel = bus_rdata_sel | lane_word_q[32*k +: 32];
    end
  end

  assign bus_done = (|lane_done_q) | table_done_q;
  assign top_write = (host_state == HOST_DECODE) & to_top & bus_write;
  assign lane_bus_req_next = (host_state == HOST_DECODE) ? to_lane : (lane_bus_req & ~lane_bus_ack);
  assign table_bus_req_next = (host_state == HOST_DECODE) ? to_table : (table_bus_req & ~table_bus_ack);

  // The offset, write flag and data are held on the bus registers from the decode on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      to_top <= 1'b0;
      to_lane <= '0;
      to_table <= 1'b0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
      lane_bus_req <= '0;
      table_bus_req <= 1'b0;
      host_ack <= 1'b0;
      host_rdata <= '0;
    end else begin
      lane_bus_req <= lane_bus_req_next;
      table_bus_req <= table_bus_req_next;
      host_ack <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (host_req) begin
            host_state <= HOST_DECODE;
            to_top <= (host_addr[31:9] == 23'd0);
            for (int k = 0; k < 4; k++) begin
              to_lane[k] <= (host_addr[31:12] == 20'd0) & (host_addr[11:9] == 3'(k + 1));
            end
            to_table <= (host_addr[31:12] == 20'd0) & (host_addr[11:9] == 3'd5) & (host_addr[8:7] == 2'd0);
            bus_write <= host_write;
            bus_addr <= host_addr[8:0];
            bus_wdata <= host_wdata;
          end
        end
        HOST_DECODE: begin
          if ((to_lane != 4'd0) | to_table) begin
            host_state <= HOST_BUS;
          end else begin
            host_state <= HOST_ACK;
            host_ack <= 1'b1;
            host_rdata <= (to_top & ~bus_write) ? top_rdata : 32'd0;
          end
        end
        HOST_BUS: begin
          if (bus_done) begin
            host_state <= HOST_ACK;
            host_ack <= 1'b1;
            host_rdata <= bus_write ? 32'd0 : bus_rdata_sel;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // TOP REGISTER WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_en <= 1'b0;
      eq_on <= 1'b0;
      chop_on <= 1'b0;
      profile <= '0;
      frame_len <= '0;
      shift_reg <= 4'd8;
      adapt_reg <= 1'b1;
    end else if (top_write) begin
      case (bus_addr)
        9'd1: begin
          frame_en <= bus_wdata[0];
          eq_on <= bus_wdata[1];
          chop_on <= bus_wdata[2];
        end
        9'd2: profile <= bus_wdata[5:0];
        9'd3: frame_len <= bus_wdata[23:0];
        9'd5: begin
          shift_reg <= bus_wdata[3:0];
          adapt_reg <= bus_wdata[4];
        end
        default: ;
      endcase
    end
  end

  // FRAME DRAIN
  // A frame stays active until its last sample has left the pipeline, 12 cycles
  // after its capture edge, and until the updates and write-backs of any fresh
  // window that its samples closed are done: the lanes' (cal_busy, E + 1 to the
  // write-back at E + 32) and the equalizer's (busy, from the window's last
  // sample in its estimator to the table's write-back). Both flags are
  // registered here, so they hold the frame one cycle past the write-back;
  // the equalizer's busy leaves its region from a register, one more. The
  // clock gates stay open 20 cycles past the drain for the estimator's block
  // end and lane 0's cal_power.
  logic [4:0] drain;
  logic       clock_hold;
  logic       update_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      update_pending <= 1'b0;
    end else begin
      if (sampling) begin
        drain <= 5'd31;
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
      end
      update_pending <= (|lane_busy) | eq_busy;
    end
  end

  assign frame_active = sampling | (drain > 5'd18) | update_pending;
  assign frame_over = ~sampling & (drain < 5'd21) & ~update_pending;
  assign clock_hold = sampling | (drain != 5'd0);

  // CLOCK GATE ENABLES
  // Each enable is registered, so a request must appear one cycle before the
  // gated logic first needs an edge. The gates are open during reset, so the
  // gated registers also see a reset that is already low when simulation starts.
  // The equalizer clock stops whenever its region is held in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_clock_en <= 1'b1;
      eq_clock_en <= 1'b1;
      chop_clock_en <= 1'b1;
      table_clock_en <= 1'b1;
    end else begin
      pipe_clock_en <= clock_hold | frame_start;
      eq_clock_en <= release_reset & (clock_hold | eq_busy | table_busy | table_bus_req);
      chop_clock_en <= frame_next;
      table_clock_en <= ~table_sweep_done | table_bus_req_next | table_bus_req | eq_load_next | eq_load
                        | table_busy | writeback_req;
    end
  end

endmodule
