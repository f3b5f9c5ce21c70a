// PHY side: the 125 MHz reference clock and a few UDP receive frames, some of them bad.
`timescale 1ns/1ps

module rgmii_source (
    output reg       eth_refclk,
    output reg       eth_rxc,
    output reg       eth_rx_ctl,
    output reg [3:0] eth_rxd,
    output reg [31:0] sent_good,
    output reg [31:0] sent_bad
);

    // SETTINGS
    real    refclk_ppm;
    real    rxc_ppm;
    real    start_us;
    real    gap_us;
    integer frame_count;
    integer bad_mask;
    integer error_mask;
    integer no_sfd_mask;
    integer short_mask;
    integer minimum_mask;
    integer longest_mask;
    integer payload_bytes;
    integer skew_ps;                     // data against RXC at the pins, positive for later data
    real    rxc_lag;
    real    data_lag;

    initial begin
        if (!$value$plusargs("phy_ref_ppm=%f", refclk_ppm))
            refclk_ppm = 0.0;
        if (!$value$plusargs("phy_rx_ppm=%f", rxc_ppm))
            rxc_ppm = -50.0;
        if (!$value$plusargs("phy_rx_start_us=%f", start_us))
            start_us = 20.0;
        if (!$value$plusargs("phy_rx_gap_us=%f", gap_us))
            gap_us = 5.0;
        if (!$value$plusargs("phy_rx_frames=%d", frame_count))
            frame_count = 4;
        if (!$value$plusargs("phy_rx_bad=%h", bad_mask))
            bad_mask = 32'h2;
        if (!$value$plusargs("phy_rx_bytes=%d", payload_bytes))
            payload_bytes = 46;

        // frame kinds, one bit per frame number modulo 32
        if (!$value$plusargs("phy_rx_er=%h", error_mask))
            error_mask = 0;
        if (!$value$plusargs("phy_rx_nosfd=%h", no_sfd_mask))
            no_sfd_mask = 0;
        if (!$value$plusargs("phy_rx_short=%h", short_mask))
            short_mask = 0;
        if (!$value$plusargs("phy_rx_min=%h", minimum_mask))
            minimum_mask = 0;
        if (!$value$plusargs("phy_rx_long=%h", longest_mask))
            longest_mask = 0;

        if (!$value$plusargs("phy_rx_skew_ps=%d", skew_ps))
            skew_ps = 0;
        rxc_lag = (skew_ps < 0) ? -skew_ps / 1000.0 : 0.0;
        data_lag = (skew_ps > 0) ? skew_ps / 1000.0 : 0.0;
    end

    // CLOCKS
    real refclk_time;
    real rxc_time;
    reg  rxc_launch;                     // RXC as the PHY launches data from it

    initial begin
        eth_refclk = 1'b0;
        refclk_time = 0.0;
        #0;
        forever begin
            refclk_time = refclk_time + 4.0 / (1.0 + refclk_ppm * 1.0e-6);
            #(refclk_time - $realtime);
            eth_refclk = !eth_refclk;
        end
    end

    initial begin
        rxc_launch = 1'b0;
        eth_rxc = 1'b0;
        rxc_time = 1.3;
        #0;
        forever begin
            rxc_time = rxc_time + 4.0 / (1.0 + rxc_ppm * 1.0e-6);
            #(rxc_time - $realtime);
            rxc_launch = !rxc_launch;
        end
    end

    // PIN SKEW
    // Data is launched from rxc_launch, so a negative skew delays RXC behind it instead of moving the
    // data earlier. The cells then see what a long RXC insertion delay would show them.
    reg       rx_ctl_launch;
    reg [3:0] rxd_launch;

    always @(rxc_launch)
        eth_rxc <= #(rxc_lag) rxc_launch;

    always @(rx_ctl_launch or rxd_launch) begin
        eth_rx_ctl <= #(data_lag) rx_ctl_launch;
        eth_rxd <= #(data_lag) rxd_launch;
    end

    // FRAMES
    // Data changes 2 ns before each RXC edge, as a PHY with its clock delay on would drive it.
    function [31:0] crc32_byte;
        input [31:0] crc;
        input [7:0] value;
        integer bit_index;
        reg [31:0] next;
        begin
            next = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                next = (next[0] ^ value[bit_index]) ? (next >> 1) ^ 32'hedb88320 : next >> 1;
            crc32_byte = next;
        end
    endfunction

    reg [7:0]  frame [0:1535];
    reg [31:0] crc;
    reg [19:0] sum;
    integer    number;
    integer    length;
    integer    index;
    integer    bytes;
    reg        frame_bad;

    // RX_CTL carries RX_DV in the first half of a byte and RX_DV xor RX_ER in the second
    task send_byte;
        input [7:0] value;
        input enable;
        input error;
        begin
            @(negedge rxc_launch);
            #2.0;
            rx_ctl_launch = enable;
            rxd_launch = value[3:0];
            @(posedge rxc_launch);
            #2.0;
            rx_ctl_launch = enable ^ error;
            rxd_launch = value[7:4];
        end
    endtask

    initial begin
        rx_ctl_launch = 1'b0;
        rxd_launch = 4'd0;
        eth_rx_ctl = 1'b0;
        eth_rxd = 4'd0;
        sent_good = 32'd0;
        sent_bad = 32'd0;
        #0;
        #(start_us * 1000.0);
        for (number = 0; number < frame_count; number = number + 1) begin
            // 63 and 64 bytes with the FCS, or the longest untagged frame
            bytes = short_mask[number % 32] ? 17 : minimum_mask[number % 32] ? 18 :
                    longest_mask[number % 32] ? 1472 : payload_bytes;
            length = 42 + bytes;
            for (index = 0; index < 6; index = index + 1) begin
                frame[index] = (index == 0) ? 8'h02 : (index == 5) ? 8'h01 : 8'h00;
                frame[6 + index] = (index == 0) ? 8'h02 : (index == 5) ? 8'h02 : 8'h00;
            end
            frame[12] = 8'h08;
            frame[13] = 8'h00;

            // IPv4 header, no options
            {frame[14], frame[15], frame[16], frame[17]} = {8'h45, 8'h00, 16'd28 + bytes[15:0]};
            {frame[18], frame[19], frame[20], frame[21]} = {number[15:0], 16'h4000};
            {frame[22], frame[23], frame[24], frame[25]} = {8'd64, 8'd17, 16'h0000};
            {frame[26], frame[27], frame[28], frame[29]} = {8'd192, 8'd168, 8'd1, 8'd1};
            {frame[30], frame[31], frame[32], frame[33]} = {8'd192, 8'd168, 8'd1, 8'd10};
            sum = 20'd0;
            for (index = 14; index < 34; index = index + 2)
                sum = sum + {frame[index], frame[index + 1]};
            sum = sum[15:0] + sum[19:16];
            sum = sum[15:0] + sum[19:16];
            {frame[24], frame[25]} = ~sum[15:0];

            // UDP, checksum 0
            {frame[34], frame[35], frame[36], frame[37]} = {16'd50001, 16'd50001};
            {frame[38], frame[39], frame[40], frame[41]} = {16'd8 + bytes[15:0], 16'h0000};
            for (index = 42; index < length; index = index + 1)
                frame[index] = index + number;
            crc = 32'hffffffff;
            for (index = 0; index < length; index = index + 1)
                crc = crc32_byte(crc, frame[index]);
            crc = crc ^ 32'hffffffff;
            if (bad_mask[number % 32])
                crc = crc ^ 32'h00010000;
            {frame[length + 3], frame[length + 2], frame[length + 1], frame[length]} = crc;

            // preamble, frame, one idle byte, RX_ER on a byte in the middle
            for (index = 0; index < 7; index = index + 1)
                send_byte(8'h55, 1'b1, 1'b0);
            send_byte(no_sfd_mask[number % 32] ? 8'h55 : 8'hd5, 1'b1, 1'b0);
            for (index = 0; index < length + 4; index = index + 1)
                send_byte(frame[index], 1'b1, error_mask[number % 32] && index == length / 2);
            send_byte(8'h00, 1'b0, 1'b0);
            frame_bad = bad_mask[number % 32] || error_mask[number % 32] || no_sfd_mask[number % 32] ||
                        short_mask[number % 32];
            if (frame_bad)
                sent_bad = sent_bad + 1;
            else
                sent_good = sent_good + 1;
            #(gap_us * 1000.0);
        end
    end

endmodule
