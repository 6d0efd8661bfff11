// Shifts a pseudo-random pattern through one scan chain and compares what comes out.
`timescale 1ns/10ps
module chain_shift #(
  parameter int INDEX  = 0,
  parameter int LENGTH = 1,
  parameter int EXTRA  = 100,
  parameter bit INVERT = 1'b0
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done
);

  localparam int BITS = LENGTH + EXTRA;

  logic        pattern [BITS];
  logic [31:0] lfsr;
  int          edges = 0;
  int          compared = 0;
  int          mismatches = 0;
  int          first_bad = -1;

  // Each chain gets its own seed, so chains that were crossed do not agree by chance
  initial begin
    lfsr = 32'h1ace_0001 ^ (32'h9e37_79b9 * (INDEX + 1));
    for (int bit_index = 0; bit_index < BITS; bit_index++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern[bit_index] = lfsr[0];
    end
    scan_in = pattern[0];
    done = 1'b0;
  end

  always @(posedge clk) edges <= edges + 1;

  // After k rising edges, scan_out holds the bit shifted in k - LENGTH edges earlier
  always @(negedge clk) begin
    if (!done) begin
      if (edges >= LENGTH) begin
        compared++;
        if (scan_out !== (pattern[edges - LENGTH] ^ INVERT)) begin
          mismatches++;
          if (first_bad < 0) first_bad = edges - LENGTH;
        end
      end
      scan_in = edges < BITS ? pattern[edges] : 1'b0;
      if (edges == LENGTH + BITS - 1) begin
        $display("CHAIN %0d length %0d compared %0d mismatches %0d first_bad %0d", INDEX, LENGTH, compared,
                 mismatches, first_bad);
        done = 1'b1;
      end
    end
  end

endmodule
