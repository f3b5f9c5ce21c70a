// Ethernet output testbench: grids in, frames out through the RGMII pins and back into the receiver.
`timescale 1ns/1ps
module tb_eth;

    // CLOCKS
    reg clk_core = 1'b0;
    reg clk_eth  = 1'b0;
    reg clk_eth90 = 1'b0;

    always #10.173 clk_core = ~clk_core;
    always #4 clk_eth = ~clk_eth;
    initial begin
        #2;
        forever #4 clk_eth90 = ~clk_eth90;
    end

    reg rst_core_n = 1'b0;
    reg rst_eth_n = 1'b0;
    reg rst_ethrx_n = 1'b0;

    // GRID SOURCE SIGNALS
    reg         grid_valid = 1'b0;
    wire        grid_ready;
    reg  [31:0] grid_data;
    reg         grid_first;
    reg         grid_last;
    reg  [31:0] grid_occasion;
    reg  [9:0]  grid_sfn;
    reg  [3:0]  grid_subframe;
    reg  [1:0]  grid_format;
    reg  [1:0]  grid_antenna;
    reg  [7:0]  grid_exponent;
    reg  [15:0] grid_flags;
    reg  [10:0] grid_band_start;
    reg  [15:0] grid_link_err;
    reg  [15:0] grid_drops;
    reg  [12:0] grid_freq;
    reg  [2:0]  grid_occ_index;
    reg  [1:0]  grid_occ_log2;

    // DEVICE UNDER TEST
    wire [7:0]  gmii_tx_d;
    wire        gmii_tx_en;
    wire        gmii_tx_er;
    wire [7:0]  gmii_rx_d;
    wire        gmii_rx_dv;
    wire        gmii_rx_er;
    wire        clk_eth_rx;
    reg         rb_req = 1'b0;
    reg         rb_we = 1'b0;
    reg  [13:0] rb_addr = 14'd0;
    reg  [31:0] rb_wdata = 32'd0;
    wire        rb_ack;
    wire [31:0] rb_rdata;
    wire        mdc;
    wire        mdio_o;
    wire        mdio_oe;
    wire        mdio_i;
    wire        rx_delay_loadn;
    wire        rx_delay_move;
    wire        rx_delay_direction;

    eth_top dut (
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .grid_valid(grid_valid), .grid_ready(grid_ready), .grid_data(grid_data),
        .grid_first(grid_first), .grid_last(grid_last), .grid_occasion(grid_occasion),
        .grid_sfn(grid_sfn), .grid_subframe(grid_subframe), .grid_format(grid_format),
        .grid_antenna(grid_antenna), .grid_exponent(grid_exponent), .grid_flags(grid_flags),
        .grid_band_start(grid_band_start), .grid_occ_index(grid_occ_index), .grid_occ_log2(grid_occ_log2),
        .grid_link_err(grid_link_err), .grid_drops(grid_drops),
        .grid_freq(grid_freq),
        .clk_eth(clk_eth), .rst_eth_n(rst_eth_n),
        .gmii_tx_d(gmii_tx_d), .gmii_tx_en(gmii_tx_en), .gmii_tx_er(gmii_tx_er),
        .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i),
        .clk_eth_rx(clk_eth_rx), .rst_ethrx_n(rst_ethrx_n),
        .gmii_rx_d(gmii_rx_d), .gmii_rx_dv(gmii_rx_dv), .gmii_rx_er(gmii_rx_er),
        .rx_delay_loadn(rx_delay_loadn), .rx_delay_move(rx_delay_move),
        .rx_delay_direction(rx_delay_direction));

    // RGMII PINS, LOOPED BACK
    // A bit of the loop can be flipped to hand the receiver a bad frame.
    wire       eth_txc;
    wire       eth_tx_ctl;
    wire [3:0] eth_txd;
    reg        corrupt = 1'b0;

    rgmii_io u_pins (
        .clk_eth_tx(clk_eth), .clk_eth_tx90(clk_eth90),
        .tx_d(gmii_tx_d), .tx_en(gmii_tx_en), .tx_er(gmii_tx_er),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_rxc(eth_txc), .eth_rx_ctl(eth_tx_ctl), .eth_rxd(eth_txd ^ {3'd0, corrupt}),
        .clk_eth_rx(clk_eth_rx), .rx_d(gmii_rx_d), .rx_dv(gmii_rx_dv), .rx_er(gmii_rx_er),
        .rx_delay_loadn(rx_delay_loadn), .rx_delay_move(rx_delay_move),
        .rx_delay_direction(rx_delay_direction));

    // MDIO PHY MODEL
    // Bits are taken on MDC rising, and read data is driven 10 ns after it.
    reg [15:0] phy_regs [0:31];
    reg        phy_drive = 1'b0;
    reg        phy_out = 1'b1;
    wire       mdio_line = mdio_oe ? mdio_o : (phy_drive ? phy_out : 1'b1);
    integer    phy_state = 0;
    integer    phy_ones = 0;
    integer    phy_count = 0;
    reg [11:0] phy_head;
    reg [17:0] phy_write;
    reg [15:0] phy_word;
    integer    k;

    assign mdio_i = mdio_line;

    initial
        for (k = 0; k < 32; k = k + 1)
            phy_regs[k] = 16'h1000 + k;

    always @(posedge mdc) begin
        case (phy_state)
            0: if (mdio_line) phy_ones = phy_ones + 1;
               else begin
                   phy_state = (phy_ones >= 32) ? 1 : 0;
                   phy_ones = 0;
               end
            1: begin
                   phy_state = mdio_line ? 2 : 0;
                   phy_count = 0;
               end
            2: begin
                   phy_head  = {phy_head[10:0], mdio_line};
                   phy_count = phy_count + 1;
                   if (phy_count == 12) begin
                       phy_state = (phy_head[11:10] == 2'b10) ? 4 : 3;
                       phy_count = 0;
                   end
               end
            3: begin
                   phy_write = {phy_write[16:0], mdio_line};
                   phy_count = phy_count + 1;
                   if (phy_count == 18) begin
                       if (phy_head[9:5] == 5'd1)
                           phy_regs[phy_head[4:0]] = phy_write[15:0];
                       phy_state = 0;
                   end
               end
            4: begin
                   #10;
                   phy_word  = phy_regs[phy_head[4:0]];
                   phy_drive = 1'b1;
                   phy_out   = 1'b0;
                   phy_count = 0;
                   phy_state = 5;
               end
            default: begin
                   #10;
                   if (phy_count == 16) begin
                       phy_drive = 1'b0;
                       phy_state = 0;
                   end else
                       phy_out = phy_word[15 - phy_count];
                   phy_count = phy_count + 1;
               end
        endcase
    end

    // FRAME CAPTURE
    integer frames_file;
    integer grids_file;
    integer bytes_in_frame = 0;
    integer idle = 100;
    integer min_gap = 1000;
    integer frames_seen = 0;
    integer errors = 0;
    reg     in_frame = 1'b0;

    always @(posedge clk_eth) begin
        if (gmii_tx_en) begin
            if (!in_frame) begin
                if (frames_seen > 0 && idle < min_gap)
                    min_gap = idle;
                in_frame = 1'b1;
                bytes_in_frame = 0;
            end
            if (bytes_in_frame < 7 && gmii_tx_d !== 8'h55) begin
                $display("%t ERROR preamble byte %h", $time, gmii_tx_d);
                errors = errors + 1;
            end
            if (bytes_in_frame == 7 && gmii_tx_d !== 8'hD5) begin
                $display("%t ERROR SFD %h", $time, gmii_tx_d);
                errors = errors + 1;
            end
            if (bytes_in_frame == 8)
                $fwrite(frames_file, "F ");
            if (bytes_in_frame >= 8)
                $fwrite(frames_file, "%02x", gmii_tx_d);
            bytes_in_frame = bytes_in_frame + 1;
        end else begin
            if (in_frame) begin
                $fwrite(frames_file, "\n");
                frames_seen = frames_seen + 1;
                in_frame = 1'b0;
                idle = 0;
            end
            idle = idle + 1;
        end
    end

    // REGISTER TASKS
    reg [31:0] value;

    task access;
        input         we;
        input  [13:0] addr;
        input  [31:0] data;
        begin
            @(posedge clk_eth);
            rb_req <= 1'b1; rb_we <= we; rb_addr <= addr; rb_wdata <= data;
            @(posedge clk_eth);
            rb_req <= 1'b0;
            while (!rb_ack)
                @(posedge clk_eth);
            value = rb_rdata;
        end
    endtask

    task expect_reg;
        input [13:0] addr;
        input [31:0] data;
        begin
            access(1'b0, addr, 32'd0);
            if (value !== data) begin
                $display("%t ERROR register %h = %h, expected %h", $time, addr, value, data);
                errors = errors + 1;
            end
        end
    endtask

    // RECEIVE DELAY CELLS
    // Every data and control cell must sit at the tap that ETH_RX_DELAY reports.
    task expect_taps;
        input integer taps;
        begin
            if (u_pins.g_rxd[0].u_delay.taps != taps || u_pins.g_rxd[1].u_delay.taps != taps ||
                u_pins.g_rxd[2].u_delay.taps != taps || u_pins.g_rxd[3].u_delay.taps != taps ||
                u_pins.u_ctl_delay.taps != taps) begin
                $display("%t ERROR receive delay cells at %0d %0d %0d %0d %0d taps, expected %0d", $time,
                         u_pins.g_rxd[0].u_delay.taps, u_pins.g_rxd[1].u_delay.taps,
                         u_pins.g_rxd[2].u_delay.taps, u_pins.g_rxd[3].u_delay.taps,
                         u_pins.u_ctl_delay.taps, taps);
                errors = errors + 1;
            end
        end
    endtask

    // GRID SOURCE
    // Each grid is written to the grid file with whether it must arrive whole.
    integer grid_index = 0;
    integer t;
    integer seed = 7;
    integer cut_at = -1;            // tone at which the core reset is asserted
    reg     expect_whole;

    // occasion n and log2 M of each grid, repeating every eight grids
    reg [4:0] occasion_of [0:7];
    initial begin
        occasion_of[0] = {3'd0, 2'd0}; occasion_of[1] = {3'd5, 2'd2};
        occasion_of[2] = {3'd7, 2'd3}; occasion_of[3] = {3'd0, 2'd0};
        occasion_of[4] = {3'd1, 2'd1}; occasion_of[5] = {3'd3, 2'd2};
        occasion_of[6] = {3'd6, 2'd3}; occasion_of[7] = {3'd2, 2'd2};
    end

    task send_grid;
        input whole;
        reg [31:0] tone;
        begin
            grid_occasion   = $random(seed);
            grid_sfn        = $random(seed);
            grid_subframe   = $random(seed) % 10;
            grid_format     = $random(seed) & 1;
            grid_antenna    = grid_index & 3;
            grid_exponent   = ($random(seed) % 24) + 4;
            grid_flags      = $random(seed) & 16'h001F;
            grid_band_start = $random(seed);
            grid_link_err   = $random(seed);
            grid_drops      = grid_index;
            grid_freq       = $random(seed);
            {grid_occ_index, grid_occ_log2} = occasion_of[grid_index % 8];
            $fwrite(grids_file, "G %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", whole,
                    grid_occasion, grid_sfn, grid_subframe, grid_format, grid_antenna,
                    $signed(grid_exponent), grid_flags, $signed(grid_band_start), grid_drops,
                    grid_link_err, $signed(grid_freq), grid_occ_index, grid_occ_log2);
            $fwrite(grids_file, "T");
            t = 0;
            while (t < 839) begin
                @(posedge clk_core);
                if (grid_valid && grid_ready)
                    t = t + 1;
                if (t == cut_at) begin
                    rst_core_n <= 1'b0;
                    grid_valid <= 1'b0;
                    t = 839;
                end else if (t < 839) begin
                    if (!grid_valid || grid_ready) begin
                        tone       = $random(seed);
                        grid_data  <= tone;
                        grid_first <= (t == 0);
                        grid_last  <= (t == 838);
                        grid_valid <= ($random(seed) & 7) != 0;
                    end
                end else
                    grid_valid <= 1'b0;
            end
            #1;
            $fwrite(grids_file, "\n");
            grid_index = grid_index + 1;
        end
    endtask

    // The tone file is written from the accepted transfers, so stalls do not matter.
    always @(posedge clk_core)
        if (grid_valid && grid_ready)
            $fwrite(grids_file, " %08x", grid_data);

    // SEQUENCE
    integer sent_before;
    reg [31:0] good_before;
    reg [31:0] bad_before;

    reg [8*256-1:0] out_dir;

    initial begin
        if (!$value$plusargs("out=%s", out_dir))
            out_dir = "build/eth/eth";
        frames_file = $fopen({out_dir, "/frames.txt"}, "w");
        grids_file  = $fopen({out_dir, "/grids.txt"}, "w");
        if (frames_file == 0 || grids_file == 0) begin
            $display("tb_eth: FAIL, cannot write to %0s", out_dir);
            $finish;
        end
        $fwrite(frames_file, "N 0a1b2c3d4e5f 020000000001 c0a8020a c0a80201 4000 4001\n");
        #100;
        rst_core_n = 1'b1; rst_eth_n = 1'b1; rst_ethrx_n = 1'b1;
        repeat (20) @(posedge clk_eth);

        // registers and defaults
        $display("registers");
        expect_reg(14'h000, 32'd0);
        expect_reg(14'h003, 32'h0000_0002);
        expect_reg(14'h006, 32'hC0A8_010A);
        expect_reg(14'h008, 32'hC350_C350);
        expect_reg(14'h001, 32'h0000_0006);
        expect_reg(14'h00F, 32'd0);
        expect_reg(14'h012, 32'h0000_2727);
        expect_taps(39);

        // disabled output drops the grid
        $display("disabled output");
        send_grid(0);
        repeat (2000) @(posedge clk_eth);
        expect_reg(14'h00B, 32'd1);
        expect_reg(14'h009, 32'd0);

        // addresses, then enable
        access(1'b1, 14'h002, 32'h0000_0A1B);
        access(1'b1, 14'h003, 32'h2C3D_4E5F);
        access(1'b1, 14'h006, 32'hC0A8_020A);
        access(1'b1, 14'h007, 32'hC0A8_0201);
        access(1'b1, 14'h008, 32'h4000_4001);
        access(1'b1, 14'h000, 32'h1);

        $display("grids back to back");
        send_grid(1);
        send_grid(1);
        send_grid(1);
        repeat (30000) @(posedge clk_eth);
        expect_reg(14'h00A, 32'd3);
        expect_reg(14'h009, 32'd9);
        expect_reg(14'h00D, 32'd9);
        expect_reg(14'h00E, 32'd0);

        // a bad FCS on the loop
        $display("receive counters");
        fork
            send_grid(1);
            begin
                @(posedge gmii_tx_en);
                repeat (300) @(posedge clk_eth);
                corrupt = 1'b1;
                @(posedge clk_eth);
                corrupt = 1'b0;
            end
        join
        repeat (30000) @(posedge clk_eth);
        expect_reg(14'h00D, 32'd11);
        expect_reg(14'h00E, 32'd1);

        // Ethernet reset during the second frame of a grid
        $display("Ethernet reset in mid-frame");
        sent_before = frames_seen;
        fork
            send_grid(0);
            begin
                wait (frames_seen == sent_before + 1);
                @(posedge gmii_tx_en);
                repeat (200) @(posedge clk_eth);
                rst_eth_n = 1'b0;
                repeat (3) @(posedge clk_eth);
                rst_eth_n = 1'b1;
            end
        join
        access(1'b1, 14'h000, 32'h1);
        access(1'b1, 14'h002, 32'h0000_0A1B);
        access(1'b1, 14'h003, 32'h2C3D_4E5F);
        access(1'b1, 14'h006, 32'hC0A8_020A);
        access(1'b1, 14'h007, 32'hC0A8_0201);
        access(1'b1, 14'h008, 32'h4000_4001);
        send_grid(1);
        repeat (30000) @(posedge clk_eth);
        expect_reg(14'h00A, 32'd1);

        // core reset in mid-grid, then a grid in the first cycles after release
        $display("core reset in mid-grid");
        cut_at = 500;
        send_grid(0);
        cut_at = -1;
        repeat (3) @(posedge clk_core);
        rst_core_n = 1'b1;
        send_grid(1);
        repeat (30000) @(posedge clk_eth);
        expect_reg(14'h00A, 32'd2);

        // receive side reset alone, the transmit side carries on
        $display("receive reset alone");
        fork
            send_grid(1);
            begin
                @(posedge gmii_tx_en);
                repeat (100) @(posedge clk_eth);
                rst_ethrx_n = 1'b0;
                repeat (5) @(posedge clk_eth);
                rst_ethrx_n = 1'b1;
            end
        join
        repeat (30000) @(posedge clk_eth);
        expect_reg(14'h00A, 32'd3);
        // The tail of the frame under the reset has no preamble and counts as bad.
        expect_reg(14'h00D, 32'd2);
        expect_reg(14'h00E, 32'd1);

        // MDIO write then read back
        $display("MDIO");
        access(1'b1, 14'h010, {2'b00, 2'b01, 2'b00, 5'd1, 5'd4, 16'hBEEF});
        value = 32'h8000_0000;
        while (value[31])
            access(1'b0, 14'h011, 0);
        if (phy_regs[4] !== 16'hBEEF) begin
            $display("%t ERROR MDIO write gave %h", $time, phy_regs[4]);
            errors = errors + 1;
        end
        access(1'b1, 14'h010, {2'b00, 2'b10, 2'b00, 5'd1, 5'd2, 16'h0});
        value = 32'h8000_0000;
        while (value[31])
            access(1'b0, 14'h011, 0);
        if (value[15:0] !== 16'h1002) begin
            $display("%t ERROR MDIO read %h", $time, value[15:0]);
            errors = errors + 1;
        end

        // The loop puts each data change 0 ns after its clk_eth edge and samples 2 ns later, so
        // taps above 80 (2 ns) take the nibble before.
        $display("receive delay");
        access(1'b1, 14'h012, 32'd100);
        repeat (4 * 61 + 10) @(posedge clk_eth);
        expect_reg(14'h012, 32'h0000_6464);
        expect_taps(100);
        access(1'b0, 14'h00D, 0);
        good_before = value;
        access(1'b0, 14'h00E, 0);
        bad_before = value;
        send_grid(1);
        repeat (30000) @(posedge clk_eth);
        expect_reg(14'h00D, good_before);
        access(1'b0, 14'h00E, 0);
        if (value == bad_before) begin
            $display("%t ERROR no bad frame counted at 100 taps", $time);
            errors = errors + 1;
        end
        bad_before = value;
        access(1'b1, 14'h012, 32'd70);
        repeat (20) @(posedge clk_eth);
        access(1'b1, 14'h012, 32'd39);
        repeat (4 * 61 + 10) @(posedge clk_eth);
        expect_reg(14'h012, 32'h0000_2727);
        expect_taps(39);
        send_grid(1);
        repeat (30000) @(posedge clk_eth);
        expect_reg(14'h00D, good_before + 3);
        expect_reg(14'h00E, bad_before);

        // An Ethernet reset reloads the reset tap.
        access(1'b1, 14'h012, 32'd5);
        repeat (4 * 34 + 10) @(posedge clk_eth);
        expect_taps(5);
        rst_eth_n = 1'b0;
        repeat (3) @(posedge clk_eth);
        expect_taps(39);
        rst_eth_n = 1'b1;
        expect_reg(14'h012, 32'h0000_2727);
        expect_taps(39);

        $display("smallest gap between frames %0d bytes", min_gap);
        if (min_gap < 12) begin
            $display("ERROR gap below 12 bytes");
            errors = errors + 1;
        end
        $fclose(frames_file);
        $fclose(grids_file);
        if (errors == 0)
            $display("tb_eth: PASS");
        else
            $display("tb_eth: FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("tb_eth: FAIL, time-out");
        $finish;
    end

endmodule
