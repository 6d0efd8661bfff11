// Equalized or bypass sample into the output register.
module out_stage (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        select_clk,
  input  logic        rst_n,
  input  logic [63:0] bypass_data,
  input  logic        bypass_valid,
  input  logic [63:0] equalized,
  input  logic        eq_selected_next,
  output logic [63:0] dec_data,
  output logic        dec_valid
);

  // SELECT COPIES
  // Each sixteen bits of the output register take their select from a copy of ctrl_regs's eq_selected
  // that stands beside them: the copies take the same next value on the same ungated clock and reset,
  // so each equals eq_selected in every cycle. Kept apart, so that synthesis does not merge them.
  logic [3:0] select_copy;

  for (genvar i = 0; i < 4; i++) begin : g_select
    logic copy;

    (* keep *)
    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= eq_selected_next;
      end
    end

    assign select_copy[i] = copy;
  end

  // OUTPUT REGISTER
  // data_clk has an edge only where clk has one with bypass_valid high (u_cg_out at the top), so
  // dec_data takes a new sample exactly with the valid and holds between samples.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_data <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        dec_data[16*i +: 16] <= select_copy[i] ? equalized[16*i +: 16] : bypass_data[16*i +: 16];
      end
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
