// Self-test RAM and ROM of 512 words of 36 bits, each one block RAM in the 36-bit mode.
module host_test_mem #(
    parameter ROM_FILE = "rtl/host/test_rom.hex"
) (
    input             clk,
    input      [8:0]  addr,
    input             ram_we,
    input      [35:0] ram_wdata,
    input             ram_re,
    output reg [35:0] ram_rdata,
    input             rom_re,
    output reg [35:0] rom_rdata
);

    // RAM
    // A write and a read never share a cycle, so the read needs no bypass. Write and read stay in
    // separate blocks to give Yosys the one write port and one read port of the 36-bit mode.
    (* no_rw_check *)
    reg [35:0] ram [0:511];

    always @(posedge clk)
        if (ram_we)
            ram[addr] <= ram_wdata;

    always @(posedge clk)
        if (ram_re)
            ram_rdata <= ram[addr];

    // ROM
    // This ROM stays in the 36-bit mode on purpose, and scripts/check_ebr_modes.py allows it by
    // name. Its readings on a board show which INITVAL row each half of a word comes from.
    (* wide_ebr *)
    reg [35:0] rom [0:511];

    initial $readmemh(ROM_FILE, rom);

    always @(posedge clk)
        if (rom_re)
            rom_rdata <= rom[addr];

endmodule
