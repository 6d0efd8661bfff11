`timescale 1ns/1ps
// Register models for the port's netlist in scripts/crossing/check.sh: each register takes its input
// through a transport delay of its own (DELAY_PS), as the wires and gates ahead of it in a layout do, so
// that an input which changes near a clock edge reaches some registers before the edge and others after it.
module crossing_dff #(parameter int DELAY_PS = 0) (input C, input D, output reg Q);
  reg d_late;
  always @(D) d_late <= #(DELAY_PS / 1000.0) D;
  always @(posedge C) Q <= d_late;
endmodule

module crossing_dff_r #(parameter int DELAY_PS = 0) (input C, input D, input R, output reg Q);
  reg d_late;
  always @(D) d_late <= #(DELAY_PS / 1000.0) D;
  always @(posedge C or negedge R)
    if (!R) Q <= 1'b0;
    else Q <= d_late;
endmodule
