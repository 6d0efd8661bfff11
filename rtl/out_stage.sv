// Equalized or bypass sample into the output register.
module out_stage (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst_n,
  input  logic [63:0] bypass_data,
  input  logic        bypass_valid,
  input  logic [63:0] equalized,
  input  logic        eq_selected,
  output logic [63:0] dec_data,
  output logic        dec_valid
);

  // OUTPUT REGISTER
  // data_clk has an edge only where clk has one with bypass_valid high (u_cg_out at the top), so
  // dec_data takes a new sample exactly with the valid and holds between samples.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_data <= '0;
    end else begin
      dec_data <= eq_selected ? equalized : bypass_data;
    end
  end

  // OUTPUT VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= bypass_valid;
    end
  end

endmodule
