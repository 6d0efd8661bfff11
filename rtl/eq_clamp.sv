// Isolation clamps on every net leaving the VDD_EQ region.
module eq_clamp (
  input  logic        pass,
  input  logic [63:0] equalized_in,
  input  logic        writeback_req_in,
  input  logic [63:0] coef_in,
  input  logic        busy_in,
  input  logic [1:0]  chain_in,
  output logic [63:0] equalized,
  output logic        writeback_req,
  output logic [63:0] coef,
  output logic        busy,
  output logic [1:0]  chain
);

  // Plain AND gates on VDD, so a dead rail reads as zero.
  assign equalized = equalized_in & {64{pass}};
  assign writeback_req = writeback_req_in & pass;
  assign coef = coef_in & {64{pass}};
  assign busy = busy_in & pass;
  assign chain = chain_in & {2{pass}};

endmodule
