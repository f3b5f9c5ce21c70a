`timescale 1ns/1ps
module OFS1P3BX(input PD, input D, input SP, input SCLK, output reg Q);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD) if (PD) Q <= 1'b1; else if (SP) Q <= D;
endmodule
module IFS1P3BX(input PD, input D, input SP, input SCLK, output reg Q);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD) if (PD) Q <= 1'b1; else if (SP) Q <= D;
endmodule
module ODDRX1F(input SCLK, input RST, input D0, input D1, output Q);
  reg q0 = 0, q1 = 0;
  always @(posedge SCLK) begin q0 <= D0; q1 <= D1; end
  assign Q = SCLK ? q0 : q1;
endmodule
module BB(input I, input T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
module OFS1P3DX(input CD, input D, input SP, input SCLK, output reg Q);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD) if (CD) Q <= 1'b0; else if (SP) Q <= D;
endmodule
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (input A, output reg Z);
  initial Z = 1'b0;
  always @(A) Z <= #(DEL_VALUE * 0.025) A;
endmodule
module IDDRX1F(input D, input SCLK, input RST, output reg Q0, output reg Q1);
  reg rise = 0, fall = 0;
  initial begin Q0 = 0; Q1 = 0; end
  always @(negedge SCLK) fall <= D;
  always @(posedge SCLK) begin Q0 <= rise; Q1 <= fall; rise <= D; end
endmodule
module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0)
  (input A, input LOADN, input MOVE, input DIRECTION, output reg Z, output CFLAG);
  integer taps = DEL_VALUE;
  initial Z = 1'b0;
  always @(negedge LOADN) taps = DEL_VALUE;
  always @(posedge MOVE) if (LOADN) begin
    if (DIRECTION && taps > 0) taps = taps - 1;
    else if (!DIRECTION && taps < 127) taps = taps + 1;
  end
  assign CFLAG = (taps == 0) || (taps == 127);
  always @(A) Z <= #(taps * 0.025) A;
endmodule
