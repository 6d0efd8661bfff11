// Register port on clk_cfg and the request side of the crossing into clk_adc.
module cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [31:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cross_req,
  output logic        cross_write,
  output logic [31:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        adc_ready
);

  // SYNCHRONIZERS
  // The clk_adc reset reaches clk_cfg only through these two synchronizers:
  // it clears the bridge's ready and acknowledge, and both are cleared here by
  // the clk_cfg reset alone.
  logic ack_sync;
  logic ready_sync;

  sync_2ff #(.WIDTH(1)) u_ready_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (adc_ready),
    .q    (ready_sync)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cross_ack),
    .q    (ack_sync)
  );

  // HANDSHAKE
  // A new request waits for both handshake signals to be low and for the
  // clk_adc side to read as out of reset. The cycle after cfg_ack is skipped
  // because the initiator still holds the old request in it. A request stays up
  // until its acknowledge: a clk_adc reset clears the bridge, which takes the
  // request again once its reset has ended, so a transfer that meets that reset
  // is acknowledged once, after the bridge has carried it out whole.
  logic take;

  assign take = ~cross_req & cfg_req & ~cfg_ack & ~ack_sync & ready_sync;

  // The bridge takes write, address and data while its synchronized request is
  // still up, which can outlast a clk_cfg reset, so these registers have no reset
  // and change only when a request is taken.
  always_ff @(posedge clk) begin
    if (take) begin
      cross_write <= cfg_write;
      cross_addr <= cfg_addr;
      cross_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      if (!cross_req) begin
        if (take) begin
          cross_req <= 1'b1;
        end
      end else if (ack_sync) begin
        cross_req <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_rdata <= cross_rdata;
      end
    end
  end

endmodule
