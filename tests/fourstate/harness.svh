  // CLOCKS
  localparam real ADC_PERIOD     = 7.14;
  localparam real CFG_PERIOD     = 20.0;
  localparam real CFG_FIRST_EDGE = 3.001;  // keeps clk_cfg edges off every clk_adc edge
  localparam real DRIVE_DELAY    = 1.0;    // inputs change this long after their clock edge

  logic clk_adc = 1'b0;
  logic clk_cfg = 1'b0;

  always #(ADC_PERIOD / 2) clk_adc = ~clk_adc;

  initial begin
    #(CFG_FIRST_EDGE) clk_cfg = 1'b1;
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  // DESIGN
  // The resets start unknown like every flop and SRAM word. The other inputs are driven from
  // time zero.
  logic        rst_adc_n  = 1'bx;
  logic        rst_cfg_n  = 1'bx;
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

  localparam logic [31:0] FRAME_EN = 32'h1;
  localparam logic [31:0] EQ_ON    = 32'h2;
  localparam logic [31:0] CHOP_EN  = 32'h4;

  function automatic logic [31:0] lane_reg(input int lane, input int offset);
    lane_reg = 32'h200 + 32'h200 * lane + offset;
  endfunction

  function automatic logic [31:0] lane_word(input int lane, input int entry, input int high);
    lane_word = 32'h300 + 32'h200 * lane + 2 * entry + high;
  endfunction

  function automatic logic [31:0] coef_word(input int entry, input int high);
    coef_word = 32'hA00 + 2 * entry + high;
  endfunction

  // CYCLE COUNT
  // Cycle 0 follows the second clk_adc edge that samples rst_adc_n high, as in the vectors.
  int cycle = -1;
  int edges_high;

  always @(posedge clk_adc or negedge rst_adc_n) begin
    if (rst_adc_n !== 1'b1) begin
      edges_high = 0;
      cycle = -1;
    end else begin
      if (edges_high < 2) edges_high++;
      if (edges_high == 2) cycle++;
    end
  end

  // Icarus gives a wrong $isunknown for a concatenation, so a reduction stands in for it.
  function automatic bit unknown(input logic [255:0] value);
    unknown = (^value) === 1'bx;
  endfunction

  // VERDICT
  int errors;

  task automatic error(input string reason);
    if (errors < 12) $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, reason);
    errors++;
    if (errors == 40) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  // RESETS
  // Both resets fall together just after time zero. Each rises at the first falling edge of its
  // own clock once it has been low for the given number of that clock's periods.
  task automatic apply_resets(input int adc_cycles, input int cfg_cycles);
    #0.5;
    rst_adc_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      begin
        #(adc_cycles * ADC_PERIOD);
        @(negedge clk_adc) rst_adc_n = 1'b1;
      end
      begin
        #(cfg_cycles * CFG_PERIOD);
        @(negedge clk_cfg) rst_cfg_n = 1'b1;
      end
    join
  endtask

  // REGISTER PORT INITIATOR
  localparam int ACK_LIMIT = 400;          // clk_cfg cycles

  int transfers;

  // Called just after a clk_cfg edge. Returns just after the clk_cfg edge that follows cfg_ack,
  // with the request still driven, so the caller starts the next transfer at once or idles.
  task automatic transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    waited = 0;
    #(DRIVE_DELAY);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = write ? wdata : 32'd0;
    forever begin
      @(negedge clk_cfg);
      if (cfg_ack === 1'b1) break;
      if (cfg_ack !== 1'b0) error($sformatf("cfg_ack is %b during the transfer to 0x%0h", cfg_ack, addr));
      waited++;
      if (waited > ACK_LIMIT) begin
        error($sformatf("no cfg_ack within %0d clk_cfg cycles for 0x%0h", ACK_LIMIT, addr));
        $display("BENCH FAIL");
        $finish;
      end
    end
    rdata = cfg_rdata;
    if (unknown(cfg_rdata)) error($sformatf("cfg_rdata %h with cfg_ack for 0x%0h", cfg_rdata, addr));
    transfers++;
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
    logic [31:0] ignored;
    @(posedge clk_cfg);
    transfer(1'b1, addr, data, ignored);
    idle_port();
  endtask

  task automatic read_reg(input logic [31:0] addr, output logic [31:0] data);
    @(posedge clk_cfg);
    transfer(1'b0, addr, 32'd0, data);
    idle_port();
  endtask

  task automatic expect_reg(input logic [31:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask))
      error($sformatf("read of 0x%0h returned 0x%h, expected 0x%h (mask 0x%h)", addr, data, value, mask));
  endtask

  task automatic adc_cycles(input int count);
    repeat (count) @(posedge clk_adc);
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) @(posedge clk_cfg);
  endtask

  // Grid-sampled writes start well clear of the grid edges, so the edge that takes them is known.
  task automatic wait_grid_window();
    @(posedge clk_cfg);
    while (cycle < 0 || cycle % 256 < 64 || cycle % 256 > 150) @(posedge clk_cfg);
  endtask

  // KNOWN OUTPUTS
  // From the second edge of each clock under its reset on, every output of the block and every
  // net that leaves the clamps must be known at each falling edge of the clock.
  int adc_edges_reset;
  int cfg_edges_reset;

  always @(posedge clk_adc) if (rst_adc_n === 1'b0) adc_edges_reset++;
  always @(posedge clk_cfg) if (rst_cfg_n === 1'b0) cfg_edges_reset++;

  always @(negedge clk_adc) begin
    if (adc_edges_reset >= 2) begin
      if (unknown({chop_sign, dec_valid, dec_data}))
        error($sformatf("unknown output: chop_sign %b dec_valid %b dec_data %h", chop_sign, dec_valid, dec_data));
      if (unknown(scan_out))
        error($sformatf("unknown scan_out %b", scan_out));
      if (unknown({dut.eq_isolate, dut.eq_rst_n, dut.eq_selected}))
        error($sformatf("unknown sequencer output: isolate %b region reset %b selected %b",
                        dut.eq_isolate, dut.eq_rst_n, dut.eq_selected));
      if (unknown({dut.equalized, dut.writeback_req, dut.writeback_coef, dut.eq_busy}))
        error($sformatf("unknown clamp output: equalized %h writeback_req %b coef %h busy %b",
                        dut.equalized, dut.writeback_req, dut.writeback_coef, dut.eq_busy));
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_edges_reset >= 2 && unknown({cfg_ack, cfg_rdata}))
      error($sformatf("unknown register port output: cfg_ack %b cfg_rdata %h", cfg_ack, cfg_rdata));
  end

  // STATE WATCH
  // A register that takes an SRAM output every cycle holds the macro's unknown power-up
  // contents until the word is written and read back. The design allows for this, because an
  // unwritten ring word is replaced by zero and a table is used only after its sweep, so these
  // registers are left out and their readers are watched instead.
  `define SRAM_READ_REGISTERS dut.u_eq_coef_table.read_word, \
    dut.u_lane0.u_table.read_word, dut.u_lane1.u_table.read_word, \
    dut.u_lane2.u_table.read_word, dut.u_lane3.u_table.read_word, \
    dut.u_lane0.u_accumulator.old_word, dut.u_lane1.u_accumulator.old_word, \
    dut.u_lane2.u_accumulator.old_word, dut.u_lane3.u_accumulator.old_word

  // The registers that carry a transfer across the register port have no reset, so that a
  // reset on one side leaves them held for the other. They hold X until the first transfer
  // loads them and are read only with the synchronized request or acknowledge of a transfer
  // that loaded them, so they are left out and their readers are watched instead: the
  // bridge's host registers and cfg_rdata.
  `define HELD_CROSSING_REGISTERS dut.u_cfg_port.cross_write, dut.u_cfg_port.cross_addr, \
    dut.u_cfg_port.cross_wdata, dut.u_cfg_bridge.cross_rdata

  int watched;
  bit watching;
  bit unknown_listed;

  task automatic watch_state(input bit with_region);
    if (with_region)
      watched = $watch_known(dut, `SRAM_READ_REGISTERS, `HELD_CROSSING_REGISTERS, dut.u_eq_core.old_word);
    else
      watched = $watch_known(dut, dut.u_eq_core, `SRAM_READ_REGISTERS, `HELD_CROSSING_REGISTERS);
    watching = 1;
  endtask

  always @(negedge clk_adc) begin
    int count;
    if (watching) begin
      count = $unknown_count(unknown_listed ? 0 : 8);
      if (count != 0) begin
        unknown_listed = 1;
        error($sformatf("%0d watched variables hold X or Z bits", count));
      end
    end
  end
