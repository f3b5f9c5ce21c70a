// Read strobe alignment that reaches for an ECP5 DQS buffer.
module core_bad_library_cell (
    input  wire clk,
    input  wire dqs,
    output wire dqs_read
);
    DQSBUFM strobe (.DQSI(dqs), .SCLK(clk), .DQSR90(dqs_read));
endmodule
