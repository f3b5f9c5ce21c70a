// Self-test RAM and ROM alone, as RTL or with NETLIST as Yosys's mapped block RAM cells.
`timescale 1ns/1ps
module tb_test_mem;

`ifdef NETLIST
    localparam NAME = "tb_test_mem_gates";
`else
    localparam NAME = "tb_test_mem";
`endif

    reg clk = 1'b0;
    always #8.333 clk = ~clk;

    reg         ram_we = 1'b0;
    reg         ram_re = 1'b0;
    reg         rom_re = 1'b0;
    reg  [8:0]  addr = 9'd0;
    reg  [35:0] ram_wdata = 36'd0;
    wire [35:0] ram_rdata;
    wire [35:0] rom_rdata;

`ifdef NETLIST
    host_test_mem_gates dut (
`else
    host_test_mem dut (
`endif
        .clk(clk), .addr(addr), .ram_we(ram_we), .ram_wdata(ram_wdata), .ram_re(ram_re),
        .ram_rdata(ram_rdata), .rom_re(rom_re), .rom_rdata(rom_rdata));

    // EXPECTED WORDS
    reg [35:0] rom_words [0:511];

    initial $readmemh("rtl/host/test_rom.hex", rom_words);

    function [35:0] rom_word;
        input [8:0] address;
        rom_word = rom_words[address];
    endfunction

    function [35:0] ram_word;
        input [8:0] address;
        ram_word = {address[3:0], 32'h9E37_79B9 * address} ^ (address[0] ? 36'hFFFFC0000 : 36'h00003FFFF);
    endfunction

    integer errors = 0;
    integer n;

    initial begin
        repeat (4) @(posedge clk);

        // every ROM word
        for (n = 0; n < 512; n = n + 1) begin
            @(posedge clk);
            addr <= n; rom_re <= 1'b1;
            @(posedge clk);
            rom_re <= 1'b0;
            #1;
            if (rom_rdata !== rom_word(n)) begin
                $display("%t ERROR ROM word %0d %h, expected %h", $time, n, rom_rdata, rom_word(n));
                errors = errors + 1;
            end
        end

        // every RAM word written, then read
        for (n = 0; n < 512; n = n + 1) begin
            @(posedge clk);
            addr <= n; ram_we <= 1'b1; ram_wdata <= ram_word(n);
        end
        @(posedge clk);
        ram_we <= 1'b0;
        for (n = 0; n < 512; n = n + 1) begin
            @(posedge clk);
            addr <= n; ram_re <= 1'b1;
            @(posedge clk);
            ram_re <= 1'b0;
            #1;
            if (ram_rdata !== ram_word(n)) begin
                $display("%t ERROR RAM word %0d %h, expected %h", $time, n, ram_rdata, ram_word(n));
                errors = errors + 1;
            end
        end

        if (errors == 0)
            $display("%0s: PASS, 512 ROM and 512 RAM words", NAME);
        else
            $display("%0s: FAIL, %0d errors", NAME, errors);
        $finish;
    end

endmodule
