// Delay line that matches the equalizer latency on the bypass path.
module eq_bypass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] lane_data,
  input  logic        lane_valid,
  output logic [63:0] data,
  output logic [63:0] data_ahead,
  output logic        valid
);

  logic [63:0] stage [5];
  logic [4:0]  stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        stage[i] <= '0;
      end
      stage_valid <= '0;
    end else begin
      stage[0] <= lane_data;
      for (int i = 1; i < 5; i++) begin
        stage[i] <= stage[i-1];
      end
      stage_valid <= {stage_valid[3:0], lane_valid};
    end
  end

  assign data = stage[4];
  assign data_ahead = stage[3];
  assign valid = stage_valid[4];

endmodule
