// Behavioural ODDRX1F, IDDRX1F and DELAYG for simulation of the RGMII pins.
`timescale 1ns/1ps
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
    reg d0_q = 1'b0;
    reg d1_q = 1'b0;
    always @(posedge SCLK) begin
        d0_q <= D0;
        d1_q <= D1;
    end
    assign #0.5 Q = SCLK ? d0_q : d1_q;
endmodule

module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
    reg rise = 1'b0;
    reg fall = 1'b0;
    always @(posedge SCLK) rise <= D;
    always @(negedge SCLK) fall <= D;
    always @(posedge SCLK) begin
        Q0 <= rise;
        Q1 <= fall;
    end
endmodule

// Fixed input delay. The named modes are modelled as no delay, because the
// testbench puts no clock insertion delay on RXC either.
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (input A, output Z);
    assign Z = A;
endmodule
