// Latch-based clock gate for activity runs, since the kit's model does not simulate in Verilator.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
