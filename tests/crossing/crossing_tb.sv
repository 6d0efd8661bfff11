`timescale 1ns/1ps

// Register port crossing with a wire delay of its own on every crossing bit.
//
// cfg_port and cfg_bridge stand as in accordion_cal, behind the same reset
// synchronizers, with a host on the bridge's clk_adc side that answers after
// three cycles and returns READ_WORD for every read. The write, address, data
// and read-data bits reach the other side after 0.3 + 0.1 x bit ns (or
// 0.3 + 0.1 x (31 - bit) ns with +reversed), the write bit after 3.5 ns; every
// delay lies inside the SDC's 7.14 ns bound on these paths. The bridge's ready
// and acknowledge reach the port after 0.2 ns.
//
// Each trial first leaves other values in the crossing registers, then starts
// the transfer under test and asserts one reset a stepped time after an event
// of that transfer:
//   a) rst_cfg_n, then rst_adc_n, after the port raises cross_req, stepped
//      over the cycles up to the bridge's capture: the host sees the intended
//      access whole or not at all;
//   b) rst_adc_n after the bridge's acknowledge, stepped over the cycles up
//      to the port's capture: cfg_rdata is the word read, whole.
// With +stepped the bench runs only c), made for a netlist of the port in
// which every register takes its input through a delay of its own
// (scripts/crossing/check.sh):
//   c) rst_adc_n falls in steps of 10 ps across each of the first eight
//      clk_cfg edges of a read and of a write, from 0.5 ns before to 0.3 ns
//      after the edge at which the bridge's ready and acknowledge reach the
//      port.
// In every trial cfg_ack is high for one clk_cfg cycle at a time, at most once
// per transfer, and exactly once when only rst_adc_n was asserted; a transfer
// that meets rst_adc_n is carried out by the host once or twice (before and
// after the reset), whole each time, the last time after the reset unless the
// port took the acknowledge first, and a read returns READ_WORD.
module crossing_tb;

  localparam real ADC_PERIOD = 7.14;
  localparam real CFG_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam logic [31:0] READ_WORD = 32'hFFFF_FFFF;
  localparam logic [31:0] WRITE_ADDR = 32'h0000_0301;
  localparam logic [31:0] WRITE_DATA = 32'hFFFF_FFFF;
  localparam logic [31:0] READ_ADDR = 32'h0000_0123;

  logic clk_adc = 1'b0;
  logic clk_cfg = 1'b0;

  initial forever #(ADC_PERIOD / 2) clk_adc = ~clk_adc;

  initial begin
    #3.001;
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // RESETS
  logic rst_adc_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic adc_rst_n;
  logic cfg_rst_n;

  reset_sync u_rst_adc_sync (.clk(clk_adc), .rst_in_n(rst_adc_n), .scan_mode(1'b0), .rst_out_n(adc_rst_n));
  reset_sync u_rst_cfg_sync (.clk(clk_cfg), .rst_in_n(rst_cfg_n), .scan_mode(1'b0), .rst_out_n(cfg_rst_n));

  // PORT, WIRES AND BRIDGE
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [31:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        port_req, port_write, port_ack, port_ready;
  logic [31:0] port_addr, port_wdata, port_rdata;
  logic        bridge_req, bridge_write, bridge_ack, bridge_ready;
  logic [31:0] bridge_addr, bridge_wdata, bridge_rdata;

  cfg_port u_cfg_port (
    .clk        (clk_cfg),
    .rst_n      (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cross_req  (port_req),
    .cross_write(port_write),
    .cross_addr (port_addr),
    .cross_wdata(port_wdata),
    .cross_ack  (port_ack),
    .cross_rdata(port_rdata),
    .adc_ready  (port_ready)
  );

  real bit_delay [32];
  bit  reversed = 0;

  initial begin
    reversed = $test$plusargs("reversed");
    for (int i = 0; i < 32; i++) bit_delay[i] = 0.3 + 0.1 * (reversed ? 31 - i : i);
  end

  // Transport delays: every change of a bit arrives on its own wire delay.
  localparam real HANDSHAKE_DELAY = 0.2;
  always @(port_req) bridge_req <= #(HANDSHAKE_DELAY) port_req;
  always @(port_write) bridge_write <= #3.5 port_write;
  always @(bridge_ack) port_ack <= #(HANDSHAKE_DELAY) bridge_ack;
  always @(bridge_ready) port_ready <= #(HANDSHAKE_DELAY) bridge_ready;

  for (genvar i = 0; i < 32; i++) begin : g_wire
    always @(port_addr[i]) bridge_addr[i] <= #(bit_delay[i]) port_addr[i];
    always @(port_wdata[i]) bridge_wdata[i] <= #(bit_delay[i]) port_wdata[i];
    always @(bridge_rdata[i]) port_rdata[i] <= #(bit_delay[i]) bridge_rdata[i];
  end

  logic        host_req;
  logic        host_write;
  logic [31:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack = 1'b0;
  logic [31:0] host_rdata = '0;

  cfg_bridge u_cfg_bridge (
    .clk        (clk_adc),
    .rst_n      (adc_rst_n),
    .cross_req  (bridge_req),
    .cross_write(bridge_write),
    .cross_addr (bridge_addr),
    .cross_wdata(bridge_wdata),
    .cross_ack  (bridge_ack),
    .cross_rdata(bridge_rdata),
    .adc_ready  (bridge_ready),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata)
  );

  // CHECKS
  int failures = 0;

  task automatic error(input string message);
    failures++;
    if (failures <= 20 || $test$plusargs("all_errors")) $display("ERROR at %.3f ns: %s", $realtime, message);
  endtask

  // ACKNOWLEDGE
  // cfg_ack is sampled at each falling clk_cfg edge: it is never high in two
  // cycles in a row, and acks counts its cycles.
  int acks = 0;
  bit ack_before = 1'b0;

  always @(negedge clk_cfg) begin
    if (cfg_ack === 1'b1) begin
      acks++;
      if (ack_before) error("cfg_ack high for two clk_cfg cycles in a row");
    end else if (cfg_ack !== 1'b0) begin
      error($sformatf("cfg_ack is %b", cfg_ack));
    end
    ack_before = cfg_ack === 1'b1;
  end

  // HOST
  // Each access is logged in the cycle in which the bridge raises host_req, and
  // it must be the transfer that the initiator started, whole.
  bit          expect_write;
  logic [31:0] expect_addr;
  logic [31:0] expect_wdata;
  int          accesses = 0;
  int          count = 0;
  realtime     last_access = 0;
  realtime     adc_release = 0;

  always @(posedge clk_adc or negedge adc_rst_n)
    if (!adc_rst_n) begin
      host_ack <= 1'b0;
      count <= 0;
    end else begin
      host_ack <= 1'b0;
      if (host_req && !host_ack) begin
        if (count == 0) begin
          accesses++;
          last_access = $realtime;
          if ({host_write, host_addr, host_wdata} !== {expect_write, expect_addr, expect_write ? expect_wdata : host_wdata})
            error($sformatf("host access %s 0x%h data 0x%h, but the transfer was %s 0x%h data 0x%h",
                            host_write ? "write" : "read", host_addr, host_wdata,
                            expect_write ? "write" : "read", expect_addr, expect_wdata));
        end
        if (count == 2) begin
          host_ack <= 1'b1;
          host_rdata <= host_write ? 32'h0 : (host_addr == READ_ADDR ? READ_WORD : 32'h0);
          count <= 0;
        end else begin
          count <= count + 1;
        end
      end
    end

  // INITIATOR
  bit          acked;
  logic [31:0] rdata;

  // Called just after a clk_cfg edge; returns when cfg_ack is seen or when a
  // clk_cfg reset has cut the request.
  task automatic transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata);
    int waited = 0;
    #(DRIVE_DELAY);
    expect_write = write;
    expect_addr = addr;
    expect_wdata = wdata;
    acked = 0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    forever begin
      @(negedge clk_cfg);
      if (!rst_cfg_n) break;
      if (cfg_ack === 1'b1) begin
        acked = 1;
        rdata = cfg_rdata;
        break;
      end
      if (++waited > 200) begin
        error($sformatf("no cfg_ack within 200 clk_cfg cycles for the %s of 0x%h", write ? "write" : "read", addr));
        break;
      end
    end
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  task automatic pulse_reset(input bit adc);
    if (adc) begin
      rst_adc_n = 1'b0;
      #(24 * ADC_PERIOD);
      @(negedge clk_adc) rst_adc_n = 1'b1;
      adc_release = $realtime;
    end else begin
      rst_cfg_n = 1'b0;
      #(8 * CFG_PERIOD);
      @(negedge clk_cfg) rst_cfg_n = 1'b1;
    end
  endtask

  // Waits until the port takes requests again.
  task automatic settle();
    repeat (12) @(posedge clk_cfg);
  endtask

  // Leaves values in the crossing registers that differ from the transfer
  // under test in every bit: a read of 0x000 whose word is zero.
  task automatic prime();
    @(posedge clk_cfg);
    transfer(1'b0, 32'h0, 32'h0);
    if (!acked || rdata !== 32'h0) error($sformatf("priming read: acked %0d rdata 0x%h", acked, rdata));
    settle();
  endtask

  int trials = 0;

  // The outcome of one transfer that met a reset: adc says which reset, and
  // acks_before and accesses_before are the counts before the transfer began.
  task automatic judge(input bit adc, input bit write, input int acks_before, input int accesses_before,
                       input string what);
    int transfer_acks;
    int transfer_accesses;
    transfer_acks = acks - acks_before;
    transfer_accesses = accesses - accesses_before;
    if (transfer_acks > 1) error($sformatf("%s: cfg_ack high %0d times for one transfer", what, transfer_acks));
    if (adc) begin
      if (transfer_acks == 0) error($sformatf("%s: the transfer was never acknowledged", what));
      if (transfer_accesses < 1 || transfer_accesses > 2)
        error($sformatf("%s: %0d host accesses for one transfer", what, transfer_accesses));
      else if (transfer_accesses == 2 && last_access < adc_release)
        error($sformatf("%s: the second host access came before the reset ended", what));
      if (acked && !write && rdata !== READ_WORD)
        error($sformatf("%s: cfg_rdata 0x%h, expected 0x%h", what, rdata, READ_WORD));
    end else begin
      if (transfer_accesses > 1) error($sformatf("%s: %0d host accesses for one transfer", what, transfer_accesses));
      if (acked && rdata !== 32'h0 && !(rdata === READ_WORD && !write))
        error($sformatf("%s: cfg_rdata 0x%h", what, rdata));
    end
  endtask

  // One trial: prime, start the transfer, and assert the reset delay ns after
  // its anchor: the port's cross_req rising (ANCHOR_REQUEST), the bridge's
  // acknowledge rising (ANCHOR_ACK) or the clk_cfg edge that starts the
  // transfer (ANCHOR_START); then judge the outcome.
  localparam int ANCHOR_REQUEST = 0;
  localparam int ANCHOR_ACK = 1;
  localparam int ANCHOR_START = 2;

  task automatic reset_trial(input int anchor, input bit adc, input real delay, input bit write, input string what);
    int accesses_before;
    int acks_before;
    prime();
    accesses_before = accesses;
    acks_before = acks;
    @(posedge clk_cfg);
    fork
      transfer(write, write ? WRITE_ADDR : READ_ADDR, write ? WRITE_DATA : 32'h0);
      begin
        if (anchor == ANCHOR_REQUEST) @(posedge port_req);
        else if (anchor == ANCHOR_ACK) @(posedge bridge_ack);
        #(delay);
        pulse_reset(adc);
      end
    join
    settle();
    trials++;
    judge(adc, write, acks_before, accesses_before, what);
  endtask

  // a) A reset after the port raises cross_req, stepped in 0.25 ns up to 40 ns.
  task automatic reset_after_request(input bit adc, input real delay, input bit write);
    reset_trial(ANCHOR_REQUEST, adc, delay, write, $sformatf("%s reset %.2f ns after cross_req", adc ? "clk_adc" : "clk_cfg", delay));
  endtask

  // b) rst_adc_n after the bridge's acknowledge rises, stepped in 0.25 ns up to
  //    70 ns, past the port's capture two or three clk_cfg edges later.
  task automatic reset_after_ack(input real delay);
    reset_trial(ANCHOR_ACK, 1'b1, delay, 1'b0, $sformatf("rst_adc_n %.2f ns after the acknowledge", delay));
  endtask

  // c) rst_adc_n falls so that the bridge's ready and acknowledge reach the
  //    port offset ns from the edge-th clk_cfg edge after the transfer starts.
  task automatic reset_across_edge(input int edge_index, input real offset, input bit write);
    reset_trial(ANCHOR_START, 1'b1, edge_index * CFG_PERIOD + offset - HANDSHAKE_DELAY, write,
                $sformatf("%s, rst_adc_n reaching the port %.2f ns from clk_cfg edge %0d", write ? "write" : "read",
                          offset, edge_index));
  endtask

  initial begin
    #0.5;
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg) rst_cfg_n = 1'b1;
    @(negedge clk_adc) rst_adc_n = 1'b1;
    settle();

    if ($test$plusargs("stepped")) begin
      for (int edge_index = 1; edge_index <= 8; edge_index++)
        for (int step = -50; step <= 30; step++)
          for (int write = 0; write <= 1; write++) reset_across_edge(edge_index, 0.01 * step, write);
    end else begin
      for (int step = 0; step <= 160; step++) reset_after_request(1'b0, 0.25 * step, 1'b1);
      for (int step = 0; step <= 160; step++) reset_after_request(1'b1, 0.25 * step, step % 2 == 1);
      for (int step = 0; step <= 280; step++) reset_after_ack(0.25 * step);
    end

    $display("crossing: %0d trials, %0d host accesses, wire delays %0s with the bit index", trials, accesses, reversed ? "falling" : "rising");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
