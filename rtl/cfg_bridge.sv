// clk_adc side of the register port crossing.
module cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [31:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        adc_ready,
  output logic        host_req,
  output logic        host_write,
  output logic [31:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  logic req_sync;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cross_req),
    .q    (req_sync)
  );

  // READ DATA
  // The port takes cross_rdata with the synchronized acknowledge, which can
  // outlast a clk_adc reset, so it has no reset and changes only when an access
  // ends.
  always_ff @(posedge clk) begin
    if (host_req & host_ack) begin
      cross_rdata <= host_rdata;
    end
  end

  // TRANSFER
  // Address and data are held by the port while the request is up, so they are
  // taken without synchronizers once the request has been seen. A request that
  // drops before the access ends was cut by a clk_cfg reset and gets no ack.
  logic dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_ready <= 1'b0;
      host_req <= 1'b0;
      host_write <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
      dropped <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      adc_ready <= 1'b1;
      if (host_req) begin
        if (!req_sync) begin
          dropped <= 1'b1;
        end
        if (host_ack) begin
          host_req <= 1'b0;
          dropped <= 1'b0;
          cross_ack <= req_sync & ~dropped;
        end
      end else if (cross_ack) begin
        if (!req_sync) begin
          cross_ack <= 1'b0;
        end
      end else if (req_sync & adc_ready) begin
        host_req <= 1'b1;
        host_write <= cross_write;
        host_addr <= cross_addr;
        host_wdata <= cross_wdata;
      end
    end
  end

endmodule
