// Ethernet CRC-32 over one byte, reflected, no final inversion.
module eth_crc32 (
    input  [31:0] crc,
    input  [7:0]  data,
    output [31:0] next
);

    function [31:0] step;
        input [31:0] value;
        input [7:0]  byte_in;
        integer i;
        begin
            step = value ^ {24'd0, byte_in};
            for (i = 0; i < 8; i = i + 1)
                step = step[0] ? ((step >> 1) ^ 32'hEDB8_8320) : (step >> 1);
        end
    endfunction

    assign next = step(crc, data);

endmodule
