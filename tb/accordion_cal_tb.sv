`timescale 1ns/1ps

module accordion_cal_tb;

  // CLOCKS

  localparam real CFG_PERIOD     = 20.0;
  localparam real CFG_FIRST_EDGE = 3.001;  // keeps clk_cfg edges off every clk_adc edge
  localparam real DRIVE_DELAY    = 1.0;    // inputs change this long after their clock edge

  real  adc_period = 7.14;
  logic clk_adc    = 1'b0;
  logic clk_cfg    = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", adc_period));
    forever #(adc_period / 2) clk_adc = ~clk_adc;
  end

  initial begin
    #(CFG_FIRST_EDGE) clk_cfg = 1'b1;
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  // DESIGN

  logic        rst_adc_n  = 1'b1;
  logic        rst_cfg_n  = 1'b1;
  logic [47:0] adc_sample = '0;
  logic [3:0]  adc_sign   = '0;
  wire  [3:0]  chop_sign;
  wire  [63:0] dec_data;
  wire         dec_valid;
  logic        cfg_req    = 1'b0;
  logic        cfg_write  = 1'b0;
  logic [31:0] cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [20:0] scan_in    = '0;
  wire  [20:0] scan_out;

  accordion_cal dut (.*);

  // REGISTER MAP

  localparam logic [31:0] ID          = 32'h000;
  localparam logic [31:0] CTRL        = 32'h001;
  localparam logic [31:0] PROFILE     = 32'h002;
  localparam logic [31:0] FRAME_LEN   = 32'h003;
  localparam logic [31:0] STATUS      = 32'h004;
  localparam logic [31:0] EQ_CONFIG   = 32'h005;
  localparam logic [31:0] FRAME_COUNT = 32'h006;

  localparam logic [31:0] ID_VALUE    = 32'h0ACC_0100;

  localparam int LANE_CONFIG = 0;
  localparam int LAG_MARGIN  = 1;
  localparam int LANE_STATUS = 2;
  localparam int LANE_REGS   = 10;
  localparam int COEF_TABLE  = 4;          // tables 0 to 3 are the lanes'

  localparam logic [31:0] LANE_RESET [LANE_REGS] = '{32'h0000_7088, 32'h0010_0000, 0, 0, 32'h4000, 0, 0, 0, 0, 0};
  localparam logic [31:0] LANE_CONFIG_BITS = 32'h0000_77FF;

  localparam logic [14:0] CHOP_SEED [4] = '{15'h1ACE, 15'h2B1D, 15'h4C3F, 15'h7E21};

  function automatic logic [31:0] lane_reg(int lane, int offset);
    return 32'h200 + 32'h200 * lane + offset;
  endfunction

  function automatic logic [31:0] table_word(int table_index, int entry, bit high);
    if (table_index == COEF_TABLE)
      return 32'hA00 + 2 * entry + high;
    return lane_reg(table_index, 32'h100 + 2 * entry + high);
  endfunction

  function automatic logic [63:0] table_default(int table_index);
    return table_index == COEF_TABLE ? 64'd0 : 64'h0000_0040_0000_0000;
  endfunction

  function automatic bit is_table(logic [31:0] addr);
    return (addr[31:12] == 0 && addr[11:9] inside {[1:4]} && addr[8:7] == 2'b10) || (addr >= 32'hA00 && addr <= 32'hA7F);
  endfunction

  // RUN STATE

  string test = "workload";
  bit    failed = 0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s: %s", test, reason);
    failed = 1;
    $finish;
  endtask

  // CYCLE COUNT
  // Cycle 0 follows edge R, the second clk_adc edge that samples rst_adc_n high.

  int  cycle = -1;
  int  edges_high = 0;
  int  edges_in_reset = 0;
  real adc_edge_at = 0.0;
  real adc_reset_at = 0.0;

  always @(negedge rst_adc_n) adc_reset_at = $realtime;

  real adc_release_at = 0.0;

  always @(posedge rst_adc_n) adc_release_at = $realtime;

  always @(posedge clk_adc or negedge rst_adc_n)
    if (!rst_adc_n) begin
      edges_high = 0;
      cycle = -1;
    end else begin
      adc_edge_at = $realtime;
      if (edges_high < 2) edges_high++;
      if (edges_high == 2) cycle++;
    end

  always @(posedge clk_adc) edges_in_reset = rst_adc_n ? 0 : edges_in_reset + 1;

  int adc_edges = 0;
  int watchdog_cycles = 400_000;

  always @(posedge clk_adc)
    if (++adc_edges > watchdog_cycles)
      fail($sformatf("watchdog: no verdict after %0d clk_adc cycles", watchdog_cycles));

  // REGISTER PORT INITIATOR

  typedef struct {
    bit          acked;
    bit          abandoned;
    real         raised_at;
    real         edge_at;                  // first clk_cfg edge that sampled the request
    int          edge_cycle;               // clk_adc cycle in which that edge fell
    real         ack_at;                   // clk_cfg edge that raised cfg_ack
    int          cycles;
    logic [31:0] rdata;
  } transfer_t;

  localparam int ACK_LIMIT = 400;          // clk_cfg cycles

  real cfg_edge_at = 0.0;
  bit  edge_pending = 0;
  real request_edge_at = 0.0;
  int  request_edge_cycle = 0;
  bit  abandon = 0;                        // the bench has reset its own side of the port
  bit  raised_in_adc_reset = 0;
  bit  port_ready = 0;

  logic [31:0] ctrl_shadow = '0;
  logic [31:0] frame_len_shadow = '0;

  always @(posedge clk_cfg) begin
    cfg_edge_at = $realtime;
    if (edge_pending && cfg_req) begin
      request_edge_at = $realtime;
      request_edge_cycle = cycle;
      edge_pending = 0;
    end
  end

  // Called just after a clk_cfg edge. Returns just after the edge at which the
  // initiator samples cfg_ack, with the request still driven, so the caller
  // either starts the next transfer at once or calls idle_port.
  task automatic transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata, output transfer_t result);
    int waited = 0;
    result = '{default: 0};
    #(DRIVE_DELAY);
    abandon = 0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = write ? wdata : '0;
    raised_in_adc_reset = !rst_adc_n;
    edge_pending = 1;
    result.raised_at = $realtime;

    forever begin
      @(negedge clk_cfg);
      if (abandon) begin
        result.abandoned = 1;
        edge_pending = 0;
        return;
      end
      if (cfg_ack === 1'b1) break;
      if (++waited > ACK_LIMIT)
        fail($sformatf("no cfg_ack within %0d clk_cfg cycles for the %s of 0x%0h", ACK_LIMIT, write ? "write" : "read", addr));
    end

    result.acked = 1;
    result.edge_at = request_edge_at;
    result.edge_cycle = request_edge_cycle;
    result.ack_at = cfg_edge_at;
    result.cycles = $rtoi((cfg_edge_at - request_edge_at) / CFG_PERIOD + 0.5);
    result.rdata = cfg_rdata;
    if (write && addr == CTRL) ctrl_shadow = wdata;
    if (write && addr == FRAME_LEN) frame_len_shadow = wdata;
    @(posedge clk_cfg);
  endtask

  task automatic idle_port();
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  task automatic write_reg(input logic [31:0] addr, input logic [31:0] data);
    transfer_t result;
    @(posedge clk_cfg);
    transfer(1'b1, addr, data, result);
    idle_port();
  endtask

  task automatic read_reg(input logic [31:0] addr, output logic [31:0] data);
    transfer_t result;
    @(posedge clk_cfg);
    transfer(1'b0, addr, '0, result);
    idle_port();
    data = result.rdata;
  endtask

  task automatic expect_reg(input logic [31:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read of 0x%0h in cycle %0d returned 0x%h, expected 0x%h (mask 0x%h)", what, addr, cycle, data, value, mask));
  endtask

  // REGISTER PORT PROTOCOL

  bit ack_before = 0;

  always @(negedge clk_cfg) begin
    if (port_ready && cfg_ack !== 1'b0) begin
      if (cfg_ack !== 1'b1) fail("cfg_ack is unknown");
      if (!rst_cfg_n) fail("cfg_ack high while rst_cfg_n is low");
      if (ack_before) fail("cfg_ack high for two clk_cfg cycles");
      if (!cfg_req) fail($sformatf("cfg_ack with no request up (last address 0x%0h)", cfg_addr));
      if (cfg_write && cfg_rdata !== 0) fail($sformatf("cfg_rdata 0x%h after a write of 0x%0h", cfg_rdata, cfg_addr));
      if (raised_in_adc_reset && !rst_adc_n) fail("a request raised during the clk_adc reset was acknowledged before the reset ended");
    end
    ack_before = cfg_ack === 1'b1 && rst_cfg_n;
  end

  // RESETS

  localparam int ADC  = 1;
  localparam int CFG  = 2;
  localparam int BOTH = 3;

  localparam int ADC_MIN_CYCLES = 24;
  localparam int CFG_MIN_CYCLES = 8;

  real reset_at = 0.0;

  // Asserts at once, releases each reset between edges of its own clock.
  // Resetting clk_cfg also resets the bench's initiator, which drops its request.
  task automatic pulse_reset(input int kind, input int adc_cycles, input int cfg_cycles);
    reset_at = $realtime;
    if (kind & CFG) begin
      rst_cfg_n = 1'b0;
      abandon = 1;
      cfg_req = 1'b0;
      cfg_write = 1'b0;
      cfg_addr = '0;
      cfg_wdata = '0;
    end
    if (kind & ADC) begin
      rst_adc_n = 1'b0;
      ctrl_shadow = 0;
      frame_len_shadow = 0;
    end
    fork
      if (kind & ADC) begin
        #(adc_cycles * adc_period);
        @(negedge clk_adc) rst_adc_n = 1'b1;
      end
      if (kind & CFG) begin
        #(cfg_cycles * CFG_PERIOD);
        @(negedge clk_cfg) rst_cfg_n = 1'b1;
      end
    join
  endtask

  // Forked branches wait inside these tasks rather than open with a delay. A
  // branch that opens with a delay stops Verilator 5.046 with an internal error
  // (V3Localize) when the power bench is built with tracing.
  task automatic reset_after(input real delay, input int kind, input int adc_cycles, input int cfg_cycles);
    #(delay);
    pulse_reset(kind, adc_cycles, cfg_cycles);
  endtask

  task automatic transfer_after(input real delay, input bit write, input logic [31:0] addr, input logic [31:0] wdata, output transfer_t result);
    #(delay);
    @(posedge clk_cfg);
    transfer(write, addr, wdata, result);
    idle_port();
  endtask

  // The resets fall just after time zero, so flops that start at one see an edge.
  task automatic start_reset();
    #0.5;
    rst_adc_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (32) @(posedge clk_adc);
    @(negedge clk_cfg) rst_cfg_n = 1'b1;
    @(negedge clk_adc) rst_adc_n = 1'b1;
    port_ready = 1;
  endtask

  // Outputs are cleared from the first clk_adc edge under reset on.
  always @(negedge clk_adc)
    if (!rst_adc_n && port_ready && edges_in_reset >= 1 && {chop_sign, dec_valid, dec_data} !== '0)
      fail($sformatf("outputs not cleared during the clk_adc reset: chop_sign %h dec_valid %b dec_data %h", chop_sign, dec_valid, dec_data));

  // FRAME TIMING
  // The first sample of a frame is captured at G + 16 for a grid edge G, so
  // the first dec_valid of a frame gives the latency without a model.

  int  latency = -1;
  int  latency_bypass = -1;
  int  latency_equalized = -1;
  int  frames = 0;
  int  last_first_valid = -1;
  int  run_length = 0;
  int  run_frame_len = 0;
  real run_start_at = 0.0;
  int  longest_run = 0;
  real longest_run_ns = 0.0;
  bit  chop_moved [64];
  logic [3:0]  chop_before = '0;
  logic [63:0] dec_before = '0;
  bit  valid_before = 0;
  bit  seen_valid = 0;

  task automatic frame_started(input int first_valid);
    int measured = (first_valid - 16) % 256 + 1;
    int first_sample = first_valid - measured + 1;
    frames++;
    last_first_valid = first_valid;
    if (first_valid < 256 + 17)
      fail($sformatf("dec_valid in cycle %0d, before the first grid edge that can start a frame has taken a sample", first_valid));
    if (!ctrl_shadow[0]) fail($sformatf("dec_valid rose in cycle %0d with frame_en clear", first_valid));
    if (latency < 0) begin
      for (int back = 1; back < 40 && first_valid - back >= 1; back++)
        if (first_valid - back < first_sample && chop_moved[(first_valid - back) % 64])
          fail($sformatf("chop_sign moved in cycle %0d, before the first sample of the frame (cycle %0d)", first_valid - back, first_sample));
      latency = measured;
    end else if (measured != latency)
      fail($sformatf("latency %0d in the frame whose first dec_valid is in cycle %0d, against %0d in the first frame", measured, first_valid, latency));
    if (ctrl_shadow[1]) latency_equalized = measured;
    else latency_bypass = measured;
    run_frame_len = frame_len_shadow[23:0];
  endtask

  // A frame ends after FRAME_LEN samples or with the sample captured at G + 15.
  task automatic frame_ended(input int last_valid, input int length);
    int last_sample = last_valid - latency + 1;
    if (length != run_frame_len && (last_sample - 15) % 256 != 0)
      fail($sformatf("frame with first dec_valid in cycle %0d gave %0d samples (FRAME_LEN %0d) and its last sample was captured at cycle %0d, off the grid",
                     last_valid - length + 1, length, run_frame_len, last_sample));
  endtask

  always @(negedge clk_adc or negedge rst_adc_n)
    if (!rst_adc_n) begin
      run_length = 0;
      valid_before = 0;
      seen_valid = 0;
      chop_moved = '{default: 0};
    end else if (cycle >= 0 && port_ready) begin
      if ($isunknown({chop_sign, dec_valid, dec_data}))
        fail($sformatf("unknown output in cycle %0d: chop_sign %h dec_valid %b dec_data %h", cycle, chop_sign, dec_valid, dec_data));

      if (cycle >= 1) begin
        chop_moved[cycle % 64] = chop_sign != chop_before;
        if (!dec_valid && dec_data != dec_before)
          fail($sformatf("dec_data changed in cycle %0d with dec_valid low (%h to %h)", cycle, dec_before, dec_data));
      end else if (chop_sign != 0)
        fail($sformatf("chop_sign %h in the first cycle after reset", chop_sign));
      if (!seen_valid && !dec_valid && dec_data != 0)
        fail($sformatf("dec_data %h in cycle %0d before any valid sample since reset", dec_data, cycle));

      if (dec_valid && !valid_before) begin
        frame_started(cycle);
        run_start_at = adc_edge_at;
      end
      if (!dec_valid && valid_before) begin
        frame_ended(cycle - 1, run_length);
        if (run_length > longest_run) begin
          longest_run = run_length;
          longest_run_ns = adc_edge_at - run_start_at;
        end
      end
      run_length = dec_valid ? run_length + 1 : 0;

      // Chop generators step only at the capture edge of a valid sample.
      if (latency >= 0 && cycle - latency + 1 >= 1 && chop_moved[(cycle - latency + 1) % 64] && !dec_valid)
        fail($sformatf("chop_sign moved in cycle %0d, but the sample captured at that edge is not valid", cycle - latency + 1));
      if (latency < 0 && cycle >= 41 && chop_moved[(cycle - 40) % 64])
        fail($sformatf("chop_sign moved in cycle %0d with no frame running", cycle - 40));

      seen_valid |= dec_valid;
      valid_before = dec_valid;
      chop_before = chop_sign;
      dec_before = dec_data;
    end

  // A frame still running at the end of the run counts up to the current cycle.
  task automatic close_open_run();
    if (valid_before && run_length > longest_run) begin
      longest_run = run_length;
      longest_run_ns = adc_edge_at + adc_period - run_start_at;
    end
  endtask

  // VECTOR REPLAY

  localparam int STIM_WORDS = 262144;
  localparam int REG_WORDS  = 8192;

  logic [127:0] stim [STIM_WORDS];
  logic [159:0] accesses [REG_WORDS];
  int stim_length = 0;
  int access_count = 0;

  task automatic load_vectors();
    string folder = {"tests/cases/", test};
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
    if (stim_length < 0) fail({folder, "/stim.hex has no end marker"});
    if (access_count < 0) fail({folder, "/regs.hex has no end marker"});
    watchdog_cycles = stim_length + 40_000;
  endtask

  task automatic replay_stim();
    logic [127:0] word;
    do @(negedge clk_adc); while (cycle != 0);
    for (int t = 0; t < stim_length; t++) begin
      word = stim[t];
      if (cycle != t) fail($sformatf("replay lost step at cycle %0d (vector %0d)", cycle, t));
      if (!word[58] && chop_sign !== word[55:52])
        fail($sformatf("cycle %0d: chop_sign expected %h got %h", t, word[55:52], chop_sign));
      if (!word[58] && dec_valid !== word[56])
        fail($sformatf("cycle %0d: dec_valid expected %b got %b", t, word[56], dec_valid));
      if (!word[57] && dec_data !== word[127:64])
        fail($sformatf("cycle %0d: dec_data expected %h got %h", t, word[127:64], dec_data));
      adc_sample = word[47:0];
      adc_sign = word[51:48];
      @(negedge clk_adc);
    end
    adc_sample = '0;
    adc_sign = '0;
  endtask

  task automatic replay_accesses();
    logic [159:0] word;
    transfer_t    result;
    bit           busy = 0;
    for (int i = 0; i < access_count; i++) begin
      word = accesses[i];
      if (!busy) @(posedge clk_cfg);
      while (cycle < int'(word[27:0])) begin
        if (busy) idle_port();
        busy = 0;
        @(posedge clk_cfg);
      end
      if (word[31:28] != 1 && word[31:28] != 2)
        fail($sformatf("access %0d has op %0d", i, word[31:28]));
      transfer(word[31:28] == 1, word[63:32], word[95:64], result);
      busy = 1;
      if (word[31:28] == 2 && (result.rdata & word[159:128]) !== (word[127:96] & word[159:128]))
        fail($sformatf("access %0d (cycle %0d), read of 0x%0h: expected 0x%h got 0x%h (mask 0x%h)",
                       i, word[27:0], word[63:32], word[127:96], result.rdata, word[159:128]));
      if (!is_table(word[63:32]) && result.cycles > 12)
        fail($sformatf("access %0d to 0x%0h took %0d clk_cfg cycles to cfg_ack, more than 12", i, word[63:32], result.cycles));
    end
    if (busy) idle_port();
  endtask

  task automatic run_vectors();
    load_vectors();
    fork
      replay_stim();
      replay_accesses();
    join
    if (test == "workload" && (latency_bypass < 0 || latency_equalized < 0))
      fail("the workload ran no bypass frame or no equalized frame");
    $display("%s: %0d cycles, %0d register accesses, %0d frames, latency %0d (bypass %0d, equalized %0d)",
             test, stim_length, access_count, frames, latency, latency_bypass, latency_equalized);
  endtask

  // RANDOM TRAFFIC

  bit random_inputs = 0;

  always @(negedge clk_adc)
    if (random_inputs) begin
      adc_sample = {$urandom, $urandom};
      adc_sign = 4'($urandom);
    end

  task automatic adc_cycles(input int count);
    repeat (count) @(posedge clk_adc);
  endtask

  // Grid-sampled writes start well clear of grid edges, so the edge that
  // takes them is known.
  task automatic wait_grid_window();
    @(posedge clk_cfg);
    while (cycle < 0 || cycle % 256 < 64 || cycle % 256 > 150) @(posedge clk_cfg);
  endtask

  // RESET RUN

  logic [31:0] lane_config [4];
  logic [31:0] lag_margin [4];
  logic [63:0] entry_value [5];
  int          scrambled_entry = 0;
  logic [31:0] profile_value = '0;
  logic [31:0] eq_config_value = '0;

  task automatic expect_table(input int table_index, input int entry, input logic [63:0] value, input string what);
    expect_reg(table_word(table_index, entry, 0), value[31:0], '1, {what, ", low word"});
    expect_reg(table_word(table_index, entry, 1), value[63:32], '1, {what, ", high word"});
  endtask

  // Random settings and table contents, then frames on random input.
  task automatic scramble();
    logic [63:0] value;
    scrambled_entry = $urandom_range(1, 63);
    for (int lane = 0; lane < 4; lane++) begin
      lane_config[lane] = $urandom & LANE_CONFIG_BITS;
      lag_margin[lane] = $urandom & 32'hFF_FFFF;
      write_reg(lane_reg(lane, LANE_CONFIG), lane_config[lane]);
      write_reg(lane_reg(lane, LAG_MARGIN), lag_margin[lane]);
    end
    for (int table_index = 0; table_index < 5; table_index++) begin
      value = {$urandom, $urandom};
      entry_value[table_index] = value;
      write_reg(table_word(table_index, scrambled_entry, 0), value[31:0]);
      write_reg(table_word(table_index, scrambled_entry, 1), value[63:32]);
    end
    profile_value = scrambled_entry;
    eq_config_value = $urandom & 32'h1F;
    wait_grid_window();
    write_reg(PROFILE, profile_value);
    write_reg(EQ_CONFIG, eq_config_value);
    write_reg(FRAME_LEN, $urandom_range(0, 1) ? 0 : $urandom_range(64, 900));
    wait_grid_window();
    write_reg(CTRL, 32'h1 | ($urandom & 32'h6));
    adc_cycles($urandom_range(300, 900));
  endtask

  task automatic expect_defaults(input string what);
    expect_reg(ID, ID_VALUE, '1, what);
    expect_reg(CTRL, 0, '1, what);
    expect_reg(PROFILE, 0, '1, what);
    expect_reg(FRAME_LEN, 0, '1, what);
    expect_reg(STATUS, 0, 32'hFFFF_FFFE, what);
    expect_reg(EQ_CONFIG, 32'h18, '1, what);
    expect_reg(FRAME_COUNT, 0, '1, what);
    for (int lane = 0; lane < 4; lane++)
      for (int offset = 0; offset < LANE_REGS; offset++)
        expect_reg(lane_reg(lane, offset), LANE_RESET[offset], '1, what);
    for (int table_index = 0; table_index < 5; table_index++) begin
      expect_table(table_index, 0, table_default(table_index), what);
      expect_table(table_index, scrambled_entry, table_default(table_index), what);
    end
    expect_reg(STATUS, 1, '1, {what, ", STATUS after the sweep"});
  endtask

  // A clk_cfg reset leaves every clk_adc register as it was.
  task automatic expect_retained(input string what);
    expect_reg(CTRL, ctrl_shadow, 32'h7, what);
    expect_reg(PROFILE, profile_value, 32'h3F, what);
    expect_reg(FRAME_LEN, frame_len_shadow, 32'hFF_FFFF, what);
    expect_reg(EQ_CONFIG, eq_config_value, 32'h1F, what);
    for (int lane = 0; lane < 4; lane++) begin
      expect_reg(lane_reg(lane, LANE_CONFIG), lane_config[lane], LANE_CONFIG_BITS, what);
      expect_reg(lane_reg(lane, LAG_MARGIN), lag_margin[lane], 32'hFF_FFFF, what);
    end
    for (int table_index = 0; table_index < 5; table_index++)
      expect_table(table_index, scrambled_entry, entry_value[table_index], what);
  endtask

  task automatic power_up_checks();
    string what = "after the first reset";
    expect_defaults(what);
    for (int entry = 0; entry < 64; entry++) begin
      expect_table(0, entry, table_default(0), what);
      expect_table(COEF_TABLE, entry, table_default(COEF_TABLE), what);
    end
    for (int table_index = 1; table_index < 4; table_index++)
      repeat (8) expect_table(table_index, $urandom_range(0, 63), table_default(table_index), what);
  endtask

  // Reset from a random state in the middle of frames, then an access in the
  // first clk_cfg cycle after the reset ends.
  task automatic reset_in_traffic(input int kind, input int adc_low, input int cfg_low, input string what);
    transfer_t result;
    scramble();
    // An even number of picoseconds after a falling clk_adc edge never meets an edge of either clock.
    @(negedge clk_adc);
    #(2 * $urandom_range(50, 1600) / 1000.0);
    pulse_reset(kind, adc_low, cfg_low);

    if (kind == CFG) begin
      transfer(1'b0, PROFILE, '0, result);
      idle_port();
      if (result.rdata[5:0] !== profile_value[5:0])
        fail($sformatf("%s: first read after the reset returned PROFILE 0x%h, expected 0x%h", what, result.rdata, profile_value));
      expect_retained(what);
    end else begin
      transfer(1'b0, table_word(1, scrambled_entry, 0), '0, result);
      idle_port();
      if (result.rdata !== 0)
        fail($sformatf("%s: first read after the reset returned 0x%h from the lane 1 table, expected the default", what, result.rdata));
      expect_defaults(what);
    end
  endtask

  // A request raised while the logic behind the port is in reset waits for it.
  task automatic request_in_reset(input int kind);
    transfer_t result;
    logic [31:0] value = $urandom_range(1, 63);
    if (kind == ADC) begin
      fork
        pulse_reset(ADC, 40, 0);
        begin
          transfer_after(4 * CFG_PERIOD, 1'b1, PROFILE, value, result);
          if (result.ack_at < reset_at + 40 * adc_period)
            fail("a write raised during the clk_adc reset was acknowledged before the reset ended");
        end
      join
      expect_reg(PROFILE, value, '1, "write raised during the clk_adc reset");

      write_reg(table_word(COEF_TABLE, 5, 0), $urandom | 1);
      write_reg(table_word(COEF_TABLE, 5, 1), $urandom | 1);
      write_reg(table_word(3, 9, 0), $urandom | 1);
      write_reg(table_word(3, 9, 1), $urandom | 1);
      pulse_reset(ADC, 30, 0);
      #(2 * CFG_PERIOD);
      @(posedge clk_cfg);
      transfer(1'b0, table_word(COEF_TABLE, 5, 0), '0, result);
      idle_port();
      if (result.rdata !== 0)
        fail($sformatf("read of coefficient entry 5 during the sweep returned 0x%h, expected the default", result.rdata));
      expect_table(COEF_TABLE, 5, table_default(COEF_TABLE), "table read during the sweep");
      expect_table(3, 9, table_default(3), "table read during the sweep");
    end else begin
      write_reg(PROFILE, value);
      fork
        pulse_reset(CFG, 0, 12);
        begin
          transfer_after(3 * CFG_PERIOD, 1'b0, PROFILE, '0, result);
          if (result.ack_at < reset_at + 12 * CFG_PERIOD)
            fail("a read raised during the clk_cfg reset was acknowledged before the reset ended");
          if (result.rdata !== value)
            fail($sformatf("read raised during the clk_cfg reset returned 0x%h, expected 0x%h", result.rdata, value));
        end
      join
    end
  endtask

  // A request that is up when rst_adc_n falls, or raised after it, and that the
  // port has not yet passed to clk_adc, is held and completed after the reset.
  // The reset falls from 39.5 ns before to 19 ns after the request rises, and the
  // port samples the request one clk_cfg period after it rises.
  task automatic request_at_adc_reset();
    transfer_t   result;
    logic [31:0] value;
    real         fall [12] = '{-39.5, -30.0, -20.5, -12.0, -7.0, -0.5, 0.5, 3.0, 8.0, 12.0, 16.0, 18.5};
    for (int trial = 0; trial < 12; trial++) begin
      value = 32'(trial + 17);
      @(posedge clk_cfg);
      fork
        reset_after(fall[trial] + 2 * CFG_PERIOD + DRIVE_DELAY, ADC, ADC_MIN_CYCLES, 0);
        begin
          @(posedge clk_cfg);
          @(posedge clk_cfg);
          transfer(trial % 2 == 0, trial % 2 == 0 ? PROFILE : ID, value, result);
          idle_port();
        end
      join
      if (result.ack_at < adc_release_at || adc_release_at < reset_at)
        fail($sformatf("request raised %.1f ns after rst_adc_n fell: cfg_ack at %.1f ns, before the reset ended at %.1f ns",
                       -fall[trial], result.ack_at, adc_release_at));
      if (trial % 2 == 0)
        expect_reg(PROFILE, value, '1, $sformatf("write raised %.1f ns after rst_adc_n fell", -fall[trial]));
      else if (result.rdata !== ID_VALUE)
        fail($sformatf("read of ID raised %.1f ns after rst_adc_n fell returned 0x%h", -fall[trial], result.rdata));
    end
  endtask

  // A clk_cfg reset cuts a table read that waits for the sweep, and the next
  // request reaches clk_adc before that read has ended. The port holds a new
  // request until the clk_adc side is out of reset, so the cut is stepped over
  // several clk_cfg cycles to land after the read has crossed.
  task automatic cut_waiting_access();
    transfer_t   result;
    logic [31:0] value;
    for (int delay = 3; delay <= 10; delay++) begin
      value = delay;
      pulse_reset(ADC, ADC_MIN_CYCLES, 0);
      @(posedge clk_cfg);
      fork
        begin
          transfer(1'b0, table_word(2, 7, 0), '0, result);
          idle_port();
        end
        reset_after(delay * CFG_PERIOD + DRIVE_DELAY + 0.001, CFG, 0, CFG_MIN_CYCLES);
      join
      if (!result.abandoned)
        fail($sformatf("a table read waiting for the sweep finished before a clk_cfg reset %0d cycles later", delay));
      if (delay % 2) begin
        transfer(1'b1, PROFILE, value, result);
        idle_port();
        expect_reg(PROFILE, value, '1, "write after a clk_cfg reset cut a waiting table read");
      end else begin
        transfer(1'b0, ID, '0, result);
        idle_port();
        if (result.rdata !== ID_VALUE)
          fail($sformatf("read of ID after a clk_cfg reset cut a waiting table read returned 0x%h", result.rdata));
      end
    end
  endtask

  // STEPPING A RESET THROUGH A TRANSFER
  // Step d asserts the reset d clk_adc cycles after the request rises. The
  // operations rotate over a register read, a lane register write, a lane
  // table read and a coefficient table commit.

  int steps_run = 0;
  int transfers_abandoned = 0;
  int reads_zeroed = 0;

  function automatic bit between(real at, real from, real to);
    return at > from && at < to;
  endfunction

  task automatic step_reset(input int kind, input int step);
    transfer_t   result;
    int          op = step % 4;
    int          lane = (step / 4) % 4;
    int          entry = $urandom_range(1, 63);
    logic [31:0] value = $urandom;
    logic [31:0] profile = $urandom_range(1, 63);
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [31:0] address;
    logic [31:0] normal;
    logic [31:0] data;
    bit          cut_early;
    bit          held;
    bit          result_before_reset;
    string       what = $sformatf("%s reset at step %0d", kind == ADC ? "clk_adc" : kind == CFG ? "clk_cfg" : "double", step);

    write_reg(PROFILE, profile);
    case (op)
      0: begin address = ID; normal = ID_VALUE; end
      1: begin
        address = lane_reg(lane, LAG_MARGIN);
        read_reg(address, old_value[31:0]);
        value[31:24] = 0;
        normal = 0;
      end
      2: begin
        address = table_word(lane, entry, 0);
        write_reg(address, value);
        write_reg(table_word(lane, entry, 1), ~value);
        old_value = {~value, value};
        normal = value;
      end
      default: begin
        address = table_word(COEF_TABLE, entry, 1);
        read_reg(table_word(COEF_TABLE, entry, 0), old_value[31:0]);
        read_reg(address, old_value[63:32]);
        write_reg(table_word(COEF_TABLE, entry, 0), ~value);
        normal = 0;
      end
    endcase

    // The extra picosecond keeps the reset off every clock edge.
    @(posedge clk_cfg);
    fork
      begin
        transfer(op % 2 == 1, address, value, result);
        idle_port();
      end
      reset_after(DRIVE_DELAY + step * adc_period + 0.001, kind, ADC_MIN_CYCLES, CFG_MIN_CYCLES);
    join

    // A request that is up when rst_adc_n falls is held and carried out after the
    // reset, and acknowledged once; only a transfer whose acknowledge the port had
    // already taken from clk_adc can be acknowledged before the reset has ended,
    // and the reset then clears what it wrote. A read returns the word read,
    // before the reset or, from a table, its default after the sweep.
    held = kind == ADC && result.acked && adc_release_at > reset_at && result.ack_at > adc_release_at;
    cut_early = kind == ADC && result.acked && !held && result.ack_at > reset_at
                && between(reset_at, result.edge_at, result.edge_at + 3 * adc_period);
    steps_run++;
    if (result.abandoned) transfers_abandoned++;
    if (result.acked && result.ack_at > reset_at && result.rdata === 0 && op % 2 == 0) reads_zeroed++;
    result_before_reset = result.acked && result.ack_at < reset_at;

    // Outcome of the transfer itself
    if (kind == ADC) begin
      if (!result.acked) fail({what, ": the transfer was never acknowledged"});
      if (op % 2 == 0) begin
        if (result.ack_at < reset_at && result.rdata !== normal)
          fail($sformatf("%s: read before the reset returned 0x%h, expected 0x%h", what, result.rdata, normal));
        if (result.ack_at > reset_at && result.rdata !== normal && !(held && op == 2 && result.rdata === table_default(lane)[31:0]))
          fail($sformatf("%s: read acknowledged after rst_adc_n fell returned 0x%h, expected 0x%h%s", what, result.rdata, normal,
                         held && op == 2 ? $sformatf(" or the default 0x%h", table_default(lane)[31:0]) : ""));
      end
      if (cut_early)
        fail($sformatf("%s: acknowledged at %.1f ns inside the reset, although the reset fell before clk_adc could act on the request",
                       what, result.ack_at));
    end else begin
      if (result.acked && result.ack_at > reset_at) fail({what, ": a transfer cut by rst_cfg_n was acknowledged"});
      if (result.acked && op % 2 == 0 && result.rdata !== normal)
        fail($sformatf("%s: read before the reset returned 0x%h, expected 0x%h", what, result.rdata, normal));
    end

    // First access after the reset, then the state left behind
    transfer(1'b0, PROFILE, '0, result);
    idle_port();
    if (result.rdata !== (kind == CFG ? profile : 0))
      fail($sformatf("%s: first read after the reset returned PROFILE 0x%h, expected 0x%h", what, result.rdata, kind == CFG ? profile : 0));

    case (op)
      1: begin
        read_reg(address, data);
        if (held && data !== value)
          fail($sformatf("%s: LAG_MARGIN of lane %0d reads 0x%h after a write of 0x%h held through the reset", what, lane, data, value));
        if (kind != CFG && !held && data !== LANE_RESET[LAG_MARGIN])
          fail($sformatf("%s: LAG_MARGIN of lane %0d reads 0x%h after a cut write of 0x%h", what, lane, data, value));
        if (kind == CFG && result_before_reset && data !== value)
          fail($sformatf("%s: LAG_MARGIN of lane %0d reads 0x%h after a completed write of 0x%h", what, lane, data, value));
        if (kind == CFG && data !== old_value[31:0] && data !== value)
          fail($sformatf("%s: LAG_MARGIN of lane %0d reads 0x%h, neither 0x%h nor the cut write 0x%h", what, lane, data, old_value[31:0], value));
      end
      2: expect_table(lane, entry, kind == CFG ? old_value : table_default(lane), what);
      3: begin
        read_reg(table_word(COEF_TABLE, entry, 0), new_value[31:0]);
        read_reg(table_word(COEF_TABLE, entry, 1), new_value[63:32]);
        if (kind == CFG && result_before_reset && new_value !== {value, ~value})
          fail($sformatf("%s: coefficient entry %0d reads 0x%h after a completed commit of 0x%h", what, entry, new_value, {value, ~value}));
        if (kind == CFG && new_value !== old_value && new_value !== {value, ~value})
          fail($sformatf("%s: coefficient entry %0d reads 0x%h, neither 0x%h nor the cut commit 0x%h", what, entry, new_value, old_value, {value, ~value}));
        if (held && new_value !== {value, 32'h0})
          fail($sformatf("%s: coefficient entry %0d reads 0x%h after a commit of 0x%h held through the reset, whose staged low word the reset cleared",
                         what, entry, new_value, value));
        if (kind != CFG && !held && new_value !== 0)
          fail($sformatf("%s: coefficient entry %0d reads 0x%h after a cut commit, expected the default", what, entry, new_value));
      end
      default: ;
    endcase
    if (kind != CFG) expect_reg(STATUS, 0, 32'hFFFF_FFFE, what);
  endtask

  task automatic step_through_transfer(input int kind);
    transfer_t result;
    int        steps;

    @(posedge clk_cfg);
    transfer(1'b0, table_word(2, 3, 0), '0, result);
    idle_port();
    steps = $rtoi((result.ack_at - result.raised_at) / adc_period) + 4 * $rtoi(CFG_PERIOD / adc_period + 1) + 2;
    for (int step = 0; step < steps; step++) step_reset(kind, step);
  endtask

  // A frame after reset starts from the chop seeds.
  // The frame's last sample is captured 7 cycles before the next grid edge and
  // is still in the pipeline there, so the next frame waits one more grid period.
  task automatic frame_after_reset();
    int          grid_edge;
    int          frames_before = frames;
    logic [14:0] state [4];
    write_reg(FRAME_LEN, 256 - 7 - 15);
    wait_grid_window();
    write_reg(CTRL, 32'h5);
    grid_edge = (cycle / 256 + 1) * 256;
    state = CHOP_SEED;
    do @(negedge clk_adc); while (cycle != grid_edge + 16);
    for (int sample = 0; sample < 100; sample++) begin
      for (int k = 0; k < 4; k++) begin
        if (chop_sign[k] !== state[k][14])
          fail($sformatf("chop_sign[%0d] in cycle %0d is %b, the generator from its seed gives %b", k, cycle, chop_sign[k], state[k][14]));
        state[k] = {state[k][13:0], state[k][14] ^ state[k][13]};
      end
      @(negedge clk_adc);
    end

    do @(negedge clk_adc); while (cycle != grid_edge + 512 + 40);
    if (frames != frames_before + 2 || last_first_valid != grid_edge + 512 + 15 + latency)
      fail($sformatf("a frame whose last sample came 7 cycles before grid edge %0d: %0d frames started, the last with its first dec_valid in cycle %0d (expected 2 frames and cycle %0d)",
                     grid_edge + 256, frames - frames_before, last_first_valid, grid_edge + 512 + 15 + latency));
    wait_grid_window();
    write_reg(CTRL, 32'h4);
    adc_cycles(256);
    expect_reg(FRAME_COUNT, 2, '1, "two frames after reset");
    expect_reg(STATUS, 1, '1, "after the frames");
  endtask

  task automatic run_resets();
    watchdog_cycles = 300_000;
    random_inputs = 1;
    power_up_checks();

    reset_in_traffic(ADC, 40, 0, "clk_adc reset in traffic");
    reset_in_traffic(CFG, 0, 12, "clk_cfg reset in traffic");
    reset_in_traffic(ADC, ADC_MIN_CYCLES, 0, "shortest clk_adc reset");
    reset_in_traffic(CFG, 0, CFG_MIN_CYCLES, "shortest clk_cfg reset");
    reset_in_traffic(BOTH, ADC_MIN_CYCLES, CFG_MIN_CYCLES, "shortest double reset");

    request_in_reset(ADC);
    request_at_adc_reset();
    request_in_reset(CFG);
    cut_waiting_access();

    step_through_transfer(ADC);
    step_through_transfer(CFG);
    step_through_transfer(BOTH);

    frame_after_reset();
    $display("resets: %0d clk_adc cycles, %0d frames, latency %0d, %0d reset steps, %0d transfers abandoned, %0d reads acknowledged after the reset fell returned zero",
             adc_edges, frames, latency, steps_run, transfers_abandoned, reads_zeroed);
  endtask

  // SHOT INPUTS
  // A pair of shots adds 2y to one correlator and nothing to the others: the
  // first sample y meets no returned sign within reach, the second, -y, meets a
  // single sign lag_base + j cycles before it. All other samples are zero.

  localparam int LANE_LAGS   = 8;         // cal_lane's LAGS
  localparam int SHOT_CYCLES = 32;
  localparam int SHOT_AT     = 16;         // sample position within a shot

  // Lanes 0 and 2 bring a later lag within 32 under a running peak with bit 5
  // set, lane 1 within 32 over one with bit 5 clear, and each gap sits at its
  // lane's margin or one above it, so an error of 32 in the compare or in the
  // gap changes a status word.
  localparam int SHOT_CORRELATION [4][LANE_LAGS] = '{
    '{   0,  96,   0,  40,   0, -96,    0,   0},
    '{  30,  64,   0,   0,  80,  50,    0,   0},
    '{   0,   0, 672, 600,   0,   0, -650,   0},
    '{-256,   0,   0, 300,   0,   0,    0, 100}
  };
  localparam int SHOT_BASE   [4] = '{0, 0, 0, 3};
  localparam int SHOT_MARGIN [4] = '{0, 16, 21, 43};

  bit shot_inputs = 0;
  int shot_start = 0;

  // Slot s of the run holds shot s % 2 of the pair for lag s / 2.
  function automatic logic [11:0] shot_sample(int lane, int offset);
    int half;
    if (offset < 0 || offset >= 2 * LANE_LAGS * SHOT_CYCLES || offset % SHOT_CYCLES != SHOT_AT) return '0;
    half = SHOT_CORRELATION[lane][offset / (2 * SHOT_CYCLES)] / 2;
    return 12'((offset / SHOT_CYCLES) % 2 == 1 ? -half : half);
  endfunction

  function automatic logic shot_sign(int lane, int offset);
    int lag = offset / (2 * SHOT_CYCLES);
    if (offset < 0 || lag >= LANE_LAGS) return 1'b0;
    return (offset / SHOT_CYCLES) % 2 == 1 && offset % SHOT_CYCLES == SHOT_AT - SHOT_BASE[lane] - lag;
  endfunction

  // j* is the lowest lag of the largest magnitude, Q the largest magnitude at any other lag.
  task automatic shot_peak(input int lane, output int peak_lag, output int peak, output int runner_up);
    int magnitude [LANE_LAGS];
    for (int j = 0; j < LANE_LAGS; j++)
      magnitude[j] = SHOT_CORRELATION[lane][j] < 0 ? -SHOT_CORRELATION[lane][j] : SHOT_CORRELATION[lane][j];

    peak_lag = 0;
    for (int j = 1; j < LANE_LAGS; j++)
      if (magnitude[j] > magnitude[peak_lag]) peak_lag = j;
    peak = magnitude[peak_lag];

    runner_up = 0;
    for (int j = 0; j < LANE_LAGS; j++)
      if (j != peak_lag && magnitude[j] > runner_up) runner_up = magnitude[j];
  endtask

  // ANALOG SIDE
  // Sub-ADC k chops its input with chop_sign from SIGN_DELAY + true_lag[k]
  // cycles back and returns the sign from SIGN_DELAY cycles back.

  localparam int SIGN_DELAY = 2;
  localparam int DC_LSB = 200;
  localparam int STEADY_LSB = 1500;

  int true_lag [4] = '{6, 1, 3, 0};

  bit         analog_inputs = 0;
  bit         silent_inputs = 0;
  bit         steady_inputs = 0;
  logic [3:0] chop_history [32];

  function automatic logic [3:0] chop_back(int cycles);
    return cycle >= cycles ? chop_history[(cycle - cycles) % 32] : 4'b0;
  endfunction

  always @(negedge clk_adc)
    if (analog_inputs && cycle >= 0) begin
      chop_history[cycle % 32] = chop_sign;
      for (int k = 0; k < 4; k++) begin
        int         value;
        logic [3:0] chop;
        value = silent_inputs ? 0 : $urandom_range(0, 3600) - 1800 + DC_LSB;
        chop = chop_back(SIGN_DELAY + true_lag[k]);
        if (chop[k]) value = -value;
        adc_sample[12 * k +: 12] = 12'(value);
      end
      adc_sign = chop_back(SIGN_DELAY);
      if (steady_inputs) begin
        adc_sample = {4{12'(STEADY_LSB)}};
        adc_sign = '0;
      end
      if (shot_inputs)
        for (int k = 0; k < 4; k++) begin
          adc_sample[12 * k +: 12] = shot_sample(k, cycle - shot_start);
          adc_sign[k] = shot_sign(k, cycle - shot_start);
        end
    end

  // WINDOW UPDATES
  // Frame A: lane 0 restarts its window early, so lanes 1 to 3 end a fresh
  // window with no valid gain reference, and eq_adapt is clear. Frame B: a new
  // entry and exactly one window of samples, so every update falls after the
  // frame's last sample.

  localparam logic [15:0] LOADED_GAIN [4] = '{16'h4100, 16'h3F00, 16'h4080, 16'h3F80};
  localparam logic [63:0] COEF_A = {16'h0600, 16'h0200, 16'hFD00, 16'h0400};
  localparam logic [63:0] COEF_B = {16'h0700, 16'h0100, 16'h0300, 16'hFB00};
  localparam int ENTRY_A = 5;
  localparam int ENTRY_B = 6;
  localparam int LOADED_LAG = 7;
  localparam int ENTRY_SNAP = 9;
  localparam int ENTRY_SHOTS = 12;
  localparam logic [63:0] SNAP_VALUE = 64'h0012_3456_0000_0000;
  localparam int WINDOW_TO_OUTPUT = 16384 + 32 + 11;   // restart edge to the first output with the new offset

  function automatic logic [63:0] lane_entry(int lane);
    return {19'd0, 5'(LOADED_LAG), LOADED_GAIN[lane], 24'd0};
  endfunction

  // The true lag correlates to 16384 * DC_LSB and every other lag to noise,
  // both within six standard deviations of the noise (NOISE_BOUND). The
  // runner-up is never zero, and a peak at lag 0 leaves every other lag after
  // it in the scan.
  localparam int NOISE_BOUND = 800_000;

  task automatic expect_peaks(input int lane, input string what);
    logic [31:0] peak;
    logic [31:0] runner_up;
    read_reg(lane_reg(lane, 6), peak);
    read_reg(lane_reg(lane, 7), runner_up);
    if (peak < 16384 * DC_LSB - NOISE_BOUND || peak > 16384 * DC_LSB + NOISE_BOUND || runner_up == 0 || runner_up >= NOISE_BOUND)
      fail($sformatf("%s: lane %0d PEAK_MAG %0d and PEAK_NEXT %0d, expected PEAK_MAG within %0d of %0d and PEAK_NEXT above zero and below it",
                     what, lane, peak, runner_up, NOISE_BOUND, 16384 * DC_LSB));
  endtask

  task automatic write_table(input int table_index, input int entry, input logic [63:0] value);
    write_reg(table_word(table_index, entry, 0), value[31:0]);
    write_reg(table_word(table_index, entry, 1), value[63:32]);
  endtask

  task automatic read_table(input int table_index, input int entry, output logic [63:0] value);
    read_reg(table_word(table_index, entry, 0), value[31:0]);
    read_reg(table_word(table_index, entry, 1), value[63:32]);
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) @(posedge clk_cfg);
  endtask

  // Sets frame_en early in a grid period, which leaves most of it for accesses
  // that must land before the frame starts.
  task automatic start_frame(output int grid_edge);
    wait_cycle((cycle / 256 + 1) * 256 + 64);
    write_reg(CTRL, 32'h7);
    grid_edge = (cycle / 256 + 1) * 256;
  endtask

  task automatic run_windows();
    int          grid_edge;
    logic [31:0] data;
    logic [63:0] entry;
    string       what;
    transfer_t   result;
    int          restart_delay;
    int          peak_lag;
    int          peak;
    int          runner_up;
    int          lag;

    logic [31:0] low;
    logic [31:0] high;

    watchdog_cycles = 120_000;
    analog_inputs = 1;
    for (int lane = 0; lane < 4; lane++) begin
      write_table(lane, ENTRY_A, lane_entry(lane));
      write_table(lane, ENTRY_B, lane_entry(lane));
    end
    write_table(COEF_TABLE, ENTRY_A, COEF_A);
    write_table(COEF_TABLE, ENTRY_B, COEF_B);
    write_table(0, ENTRY_SNAP, SNAP_VALUE);
    write_table(COEF_TABLE, ENTRY_SNAP, ~SNAP_VALUE);

    // Frame A
    wait_grid_window();
    write_reg(EQ_CONFIG, 32'h08);
    write_reg(PROFILE, ENTRY_A);
    start_frame(grid_edge);
    wait_cycle(grid_edge + 8000);
    write_table(0, ENTRY_A, lane_entry(0));
    wait_cycle(grid_edge + 16 + 16384 + 100);
    what = "first fresh window of lanes 1 to 3, lane 0 restarted";
    expect_reg(lane_reg(0, LANE_STATUS), 32'h0000_0000, 32'hFFFF_0000, {what, ", lane 0 window count"});
    expect_reg(lane_reg(0, 4), LOADED_GAIN[0], '1, {what, ", lane 0 gain"});
    for (int lane = 1; lane < 4; lane++) begin
      expect_reg(lane_reg(lane, LANE_STATUS), 32'h0001_0000 | true_lag[lane], 32'hFFFF_001F, {what, ", window count and lag found"});
      expect_reg(lane_reg(lane, 5), true_lag[lane], '1, {what, ", PEAK_LAG"});
      expect_peaks(lane, what);
      expect_reg(lane_reg(lane, 4), LOADED_GAIN[lane], '1, {what, ", gain stepped with no valid reference"});
    end
    read_table(COEF_TABLE, ENTRY_A, entry);
    if (entry !== COEF_A)
      fail($sformatf("coefficient entry %0d moved to 0x%h across a fresh window with eq_adapt clear", ENTRY_A, entry));

    // A steady sample and sign until just before lane 0's own window ends add
    // millions to every correlator, which the restart at frame B must clear.
    steady_inputs = 1;
    wait_cycle(grid_edge + 23000);
    wait_grid_window();
    write_reg(CTRL, 32'h6);
    wait_cycle((cycle / 256 + 1) * 256 + 20);
    steady_inputs = 0;
    true_lag = '{4, 5, 6, 7};

    // Frame B
    wait_grid_window();
    write_reg(EQ_CONFIG, 32'h18);
    write_reg(PROFILE, ENTRY_B);
    write_reg(FRAME_LEN, 16384);
    start_frame(grid_edge);

    // The frame-start loads read both tables between the low and high reads.
    read_reg(table_word(0, ENTRY_SNAP, 0), low);
    read_reg(table_word(COEF_TABLE, ENTRY_SNAP, 0), low);
    if (cycle >= grid_edge) fail("the low reads of the snapshot check ran past the grid edge");
    wait_cycle(grid_edge + 40);
    expect_reg(table_word(0, ENTRY_SNAP, 1), SNAP_VALUE[63:32], '1, "lane 0 high word read across a frame-start load");
    read_reg(table_word(0, ENTRY_SNAP, 0), low);
    expect_reg(table_word(COEF_TABLE, ENTRY_SNAP, 1), ~SNAP_VALUE[63:32], '1, "coefficient high word read after a lane read");

    // Clearing frame_en before the grid edge at G + 16384 ends the frame with
    // the same last sample, and no frame follows.
    wait_cycle(grid_edge + 16384 - 150);
    write_reg(CTRL, 32'h6);
    wait_cycle(grid_edge + 16 + 16384 + 200);
    what = "updates after the last sample of a one-window frame";
    expect_reg(STATUS, 32'h0000_0001, 32'h0000_0003, {what, ", frame ended"});
    expect_reg(lane_reg(0, 4), LOADED_GAIN[0], '1, {what, ", lane 0 gain"});
    for (int lane = 0; lane < 4; lane++) begin
      expect_reg(lane_reg(lane, LANE_STATUS), 32'h0001_0000 | true_lag[lane], 32'hFFFF_001F, {what, ", window count and lag"});
      expect_peaks(lane, what);
      read_reg(lane_reg(lane, 4), data);
      read_table(lane, ENTRY_B, entry);
      if (lane > 0 && data !== LOADED_GAIN[lane] + 16'h100 && data !== LOADED_GAIN[lane] - 16'h100)
        fail($sformatf("%s: lane %0d gain 0x%h, expected one step from 0x%h", what, lane, data, LOADED_GAIN[lane]));
      if (entry[39:24] !== data[15:0] || entry[44:40] !== true_lag[lane])
        fail($sformatf("%s: lane %0d entry %0d holds 0x%h, not the working gain 0x%h and lag %0d", what, lane, ENTRY_B, entry, data, true_lag[lane]));
    end
    read_table(COEF_TABLE, ENTRY_B, entry);
    if (entry === COEF_B)
      fail($sformatf("coefficient entry %0d was not updated after a fresh window that ended with the frame", ENTRY_B));
    $display("windows: coefficients 0x%h after the update", entry);

    // Frame C: one window of zero input on the same entry. Every correlation is
    // zero, so the tie goes to lag 0 and the lag stays.
    silent_inputs = 1;
    start_frame(grid_edge);
    wait_cycle(grid_edge + 16384 - 150);
    write_reg(CTRL, 32'h6);
    wait_cycle(grid_edge + 16 + 16384 + 200);
    what = "a window of zero input";
    for (int lane = 0; lane < 4; lane++) begin
      expect_reg(lane_reg(lane, LANE_STATUS), 32'h0002_0000 | true_lag[lane], 32'hFFFF_001F, {what, ", window count and lag"});
      expect_reg(lane_reg(lane, 5), 0, '1, {what, ", PEAK_LAG"});
      expect_reg(lane_reg(lane, 6), 0, '1, {what, ", PEAK_MAG"});
      expect_reg(lane_reg(lane, 7), 0, '1, {what, ", PEAK_NEXT"});
    end

    // Frame D: one window of a steady sample after a commit to lane 0's active
    // entry. With offset_shift 0 the update takes the whole window mean, so the
    // cycle in which the lane's output falls to zero dates the restart.
    silent_inputs = 0;
    steady_inputs = 1;
    write_reg(lane_reg(0, LANE_CONFIG), 32'h0000_1000);
    write_reg(FRAME_LEN, 0);
    wait_grid_window();
    write_reg(CTRL, 32'h0);
    wait_cycle((cycle / 256 + 1) * 256 + 64);
    write_reg(CTRL, 32'h1);
    grid_edge = (cycle / 256 + 1) * 256;
    wait_cycle(grid_edge + 64);
    write_reg(table_word(0, ENTRY_B, 0), 32'h0);
    @(posedge clk_cfg);
    transfer(1'b1, table_word(0, ENTRY_B, 1), 32'h40, result);
    idle_port();

    what = "steady input after a commit to the active entry";
    wait_cycle(result.edge_cycle + 40);
    @(negedge clk_adc);
    while (!(dec_valid && dec_data[15:0] == 0)) begin
      if (dec_valid && dec_data[15:0] != 16 * STEADY_LSB)
        fail($sformatf("%s: lane 0 output %0d in cycle %0d, expected %0d", what, $signed(dec_data[15:0]), cycle, 16 * STEADY_LSB));
      if (cycle > result.edge_cycle + 256 + WINDOW_TO_OUTPUT)
        fail($sformatf("%s: lane 0 output still %0d in cycle %0d, with no update in the 256 cycles after the window", what, $signed(dec_data[15:0]), cycle));
      @(negedge clk_adc);
    end
    restart_delay = cycle - WINDOW_TO_OUTPUT - result.edge_cycle;
    if (restart_delay < 4 || restart_delay > 12)
      fail($sformatf("%s: lane 0 output fell to zero in cycle %0d, so its window restarted %0d cycles after the request edge in cycle %0d",
                     what, cycle, restart_delay, result.edge_cycle));
    wait_grid_window();
    write_reg(CTRL, 32'h0);
    steady_inputs = 0;
    adc_cycles(300);
    $display("windows: the commit restarted lane 0's window %0d cycles after its request edge", restart_delay);

    // Frame E: one window of shots on a new entry, with only the lag search
    // enabled. The entry's lag stays unless the gap exceeds the lane's margin.
    for (int lane = 0; lane < 4; lane++) begin
      write_table(lane, ENTRY_SHOTS, lane_entry(lane));
      write_reg(lane_reg(lane, LANE_CONFIG), 32'h4000 | (SHOT_BASE[lane] << 8));
      write_reg(lane_reg(lane, LAG_MARGIN), SHOT_MARGIN[lane]);
    end
    wait_grid_window();
    write_reg(PROFILE, ENTRY_SHOTS);
    write_reg(FRAME_LEN, 16384);
    start_frame(grid_edge);
    shot_start = grid_edge + 1024;
    shot_inputs = 1;
    wait_cycle(grid_edge + 16384 - 150);
    write_reg(CTRL, 32'h6);
    wait_cycle(grid_edge + 16 + 16384 + 200);
    shot_inputs = 0;

    what = "a window of shots";
    for (int lane = 0; lane < 4; lane++) begin
      shot_peak(lane, peak_lag, peak, runner_up);
      lag = peak - runner_up > SHOT_MARGIN[lane] ? SHOT_BASE[lane] + peak_lag : LOADED_LAG;
      expect_reg(lane_reg(lane, 5), peak_lag, '1, {what, ", PEAK_LAG"});
      expect_reg(lane_reg(lane, 6), peak, '1, {what, ", PEAK_MAG"});
      expect_reg(lane_reg(lane, 7), runner_up, '1, {what, ", PEAK_NEXT"});
      expect_reg(lane_reg(lane, LANE_STATUS), 32'h0001_0000 | lag, 32'hFFFF_001F, {what, ", window count and lag"});
    end
    $display("windows: %0d clk_adc cycles, %0d frames", adc_edges, frames);
  endtask

  // FRAME END
  // A frame ends at a grid edge from n + 12 on, n the capture edge of its last
  // sample, once the updates and write-backs of a fresh window that it closed
  // are done. Frames start at grid edges (multiples of 256 in cycle), and a
  // frame's first dec_valid is in cycle G + 15 + latency.

  localparam logic [63:0] FRAME_END_ENTRY_A = 64'h0000_0040_0000_1000;
  localparam logic [63:0] FRAME_END_ENTRY_B = 64'h0000_0038_0002_2000;

  function automatic int last_frame_edge();
    return last_first_valid - 15 - latency;
  endfunction

  task automatic start_frames(input logic [31:0] ctrl, output int grid_edge);
    wait_cycle((cycle / 256 + 1) * 256 + 64);
    write_reg(CTRL, ctrl);
    grid_edge = (cycle / 256 + 1) * 256;
  endtask

  // Waits for the frame after the one that started at grid edge 'after' and
  // checks that it started at grid edge 'expected'.
  task automatic expect_next_frame(input int after, input int expected, input string what);
    int count = frames;
    while (frames == count && cycle < expected + 15 + latency + 256) @(negedge clk_adc);
    if (frames == count || last_frame_edge() != expected)
      fail($sformatf("%s: the frame after grid edge %0d started at grid edge %0d, expected %0d",
                     what, after, frames == count ? -1 : last_frame_edge(), expected));
  endtask

  // Two frames on ENTRY_A from a frame start that loads it, of first_len and
  // second_len samples, so that 16,384 of them close the entry's first window
  // (lanes and equalizer alike); with restart_lanes, commits in the first frame
  // restart the lanes' windows. PROFILE then changes to ENTRY_SNAP, and the
  // third frame must start third_after cycles after the second one: 512 when
  // it waits one more grid period for the write-back, 256 when no window
  // closed.
  task automatic window_at_frame_end(input logic [31:0] ctrl, input int first_len, input int second_len,
                                     input bit restart_lanes, input int third_after, input string what);
    int grid_edge;
    int second_edge;
    write_reg(PROFILE, ENTRY_A);
    write_reg(FRAME_LEN, first_len);
    start_frames(ctrl, grid_edge);
    wait_cycle(grid_edge + 1000);
    if (restart_lanes)
      for (int lane = 0; lane < 4; lane++) write_table(lane, ENTRY_A, FRAME_END_ENTRY_A);
    write_reg(FRAME_LEN, second_len);
    second_edge = grid_edge + 16384;
    wait_cycle(second_edge + 40);
    if (last_frame_edge() != second_edge)
      fail($sformatf("%s: the second frame started at grid edge %0d, expected %0d", what, last_frame_edge(), second_edge));
    write_reg(PROFILE, ENTRY_SNAP);
    expect_next_frame(second_edge, second_edge + third_after, what);
    wait_grid_window();
    write_reg(CTRL, 32'h0);
    adc_cycles(600);
  endtask

  task automatic run_frame_end();
    int          grid_edge;
    logic [63:0] entry;

    watchdog_cycles = 150_000;
    analog_inputs = 1;

    // The last sample of each 230-sample frame is captured at G + 245 and
    // leaves the pipeline at G + 257, after the next grid edge.
    wait_grid_window();
    write_reg(FRAME_LEN, 230);
    start_frames(32'h1, grid_edge);
    wait_cycle(grid_edge + 100);
    expect_next_frame(grid_edge, grid_edge + 512, "frames of 230 samples");
    wait_grid_window();
    write_reg(CTRL, 32'h0);
    adc_cycles(600);

    // Lanes: a new entry's first window closes with the last sample of the
    // second frame, 27 cycles before the next grid edge, and the third frame
    // changes the entry.
    for (int lane = 0; lane < 4; lane++) begin
      write_table(lane, ENTRY_A, FRAME_END_ENTRY_A);
      write_table(lane, ENTRY_SNAP, FRAME_END_ENTRY_B);
    end
    window_at_frame_end(32'h1, 16170, 214, 0, 512, "lane window closed 27 cycles before a grid edge");
    for (int lane = 0; lane < 4; lane++) begin
      read_table(lane, ENTRY_A, entry);
      if (entry === FRAME_END_ENTRY_A)
        fail($sformatf("lane window closed 27 cycles before a grid edge: lane %0d entry %0d still holds 0x%h after a fresh window", lane, ENTRY_A, entry));
    end

    // Equalizer: the entry's first window closes with the last sample of the
    // second frame, captured 12 cycles before the next grid edge, while that
    // sample is still in the estimator. Commits restart the lanes' windows in
    // the first frame, so theirs do not close there.
    write_reg(EQ_CONFIG, 32'h14);
    write_table(COEF_TABLE, ENTRY_A, COEF_A);
    wait_grid_window();
    write_reg(CTRL, 32'h2);
    adc_cycles(600);
    expect_reg(STATUS, 32'h0000_000C, 32'h0000_000C, "equalizer in run before the frames");
    window_at_frame_end(32'h3, 16155, 229, 1, 512, "equalizer window closed by the sample 12 cycles before a grid edge");
    read_table(COEF_TABLE, ENTRY_A, entry);
    if (entry === COEF_A)
      fail($sformatf("equalizer window closed by the sample 12 cycles before a grid edge: coefficient entry %0d still holds 0x%h after a fresh window with eq_adapt set", ENTRY_A, entry));
    $display("frame_end: coefficients 0x%h after the update", entry);

    // Lanes: two frames stop one sample short of a new entry's first window
    // (16,383 samples), so each lane's accumulator waits between the frames at
    // the last sample of the window's last block. No window has closed: no
    // update, no write-back, and the third frame starts at the next grid edge.
    for (int lane = 0; lane < 4; lane++)
      write_table(lane, ENTRY_A, FRAME_END_ENTRY_A);
    window_at_frame_end(32'h1, 16170, 213, 0, 256, "lane window one sample short at a frame end");
    for (int lane = 0; lane < 4; lane++) begin
      read_table(lane, ENTRY_A, entry);
      if (entry !== FRAME_END_ENTRY_A)
        fail($sformatf("lane window one sample short at a frame end: lane %0d entry %0d holds 0x%h, written back without a fresh window (0x%h written)",
                       lane, ENTRY_A, entry, FRAME_END_ENTRY_A));
    end
    $display("frame_end: %0d clk_adc cycles, %0d frames", adc_edges, frames);
  endtask

  // MAIN

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_reset();

    if (test == "resets") run_resets();
    else if (test == "windows") run_windows();
    else if (test == "frame_end") run_frame_end();
    else run_vectors();

    close_open_run();
    if (latency >= 0) $display("FIGURE latency_cycles %0d", latency);
    if (longest_run > 0) $display("FIGURE msps %.2f", 4.0 * longest_run / longest_run_ns * 1000.0);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
