// Behavioural models of the two kit cells that the RTL instantiates, for the project's own Verilator
// bench builds (make bench-states), with the functions that the kit's Liberty gives them:
// ICGx1: GCLK = CLK & IQ, where the latch IQ follows ENA | SE while CLK is low;
// DFFASRHQNx1: a flop with active-low asynchronous reset (RESETN) and set (SETN), output QN.
// Sign-off's bench builds its own cell models.
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  reg iq;
  always_latch begin
    if (!CLK) begin
      iq = ENA | SE;
    end
  end
  assign GCLK = CLK & iq;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output wire QN,
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN
);
  reg q;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      q <= 1'b0;
    end else if (!SETN) begin
      q <= 1'b1;
    end else begin
      q <= D;
    end
  end
  assign QN = ~q;
endmodule
