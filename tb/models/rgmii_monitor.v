// RGMII transmit monitor: checks timing, preamble, FCS and IPv4, and writes every UDP payload.
`timescale 1ns/1ps

module rgmii_monitor #(
    parameter real T_SETUP = 1.0,        // at the receiver, TXC delayed by 90 degrees
    parameter real T_HOLD = 1.0,
    parameter integer MAX_BYTES = 2048,
    parameter OUT_FILE = "",             // else taken from +rgmii_out
    parameter integer ERROR_PRINTS = 20
) (
    input       eth_txc,
    input       eth_tx_ctl,
    input [3:0] eth_txd
);

    localparam real SAMPLE_DELAY = 0.001;
    localparam real TOLERANCE = 0.001;

    // ERRORS
    integer error_count = 0;
    integer frames_good = 0;
    integer frames_bad = 0;

    task report;
        input [8*48-1:0] message;
        begin
            error_count = error_count + 1;
            if (error_count <= ERROR_PRINTS)
                $display("RGMII-ERROR at %0.3f ns, frame %0d: %0s", $realtime, frames_good + frames_bad,
                         message);
        end
    endtask

    // OUTPUT FILE
    reg [1023:0] payload_path;
    integer payload_file;

    initial begin
        if (OUT_FILE != "")
            payload_path = OUT_FILE;
        else if (!$value$plusargs("rgmii_out=%s", payload_path))
            payload_path = "udp_payloads.hex";
        payload_file = $fopen(payload_path, "w");
    end

    // PIN TIMING
    reg        ctl_d = 1'b0;
    reg [3:0]  txd_d = 4'd0;
    real       data_change = -1.0e9;
    real       clock_edge = -1.0e9;

    always @(eth_tx_ctl or eth_txd) begin
        ctl_d <= #(SAMPLE_DELAY) eth_tx_ctl;
        txd_d <= #(SAMPLE_DELAY) eth_txd;
    end

    always @(ctl_d or txd_d) begin
        data_change = $realtime;
        if ($realtime - clock_edge < T_HOLD + SAMPLE_DELAY - TOLERANCE)
            report("TXD or TX_CTL inside hold");
    end

    // NIBBLES
    reg [7:0] frame [0:MAX_BYTES-1];
    integer   nibbles = 0;
    reg       enabled = 1'b0;
    reg       low_enable;
    reg [3:0] low_nibble;
    real      frame_end = -1.0e9;

    always @(posedge eth_txc or negedge eth_txc) begin
        clock_edge = $realtime;
        if ($realtime - data_change < T_SETUP - TOLERANCE && (enabled || ctl_d))
            report("TXD or TX_CTL inside setup");
        if (eth_txc) begin
            low_enable = ctl_d;
            low_nibble = txd_d;
        end else begin
            if (low_enable != ctl_d)
                report("TX_ER asserted");
            if (low_enable && !enabled) begin
                if ($realtime - frame_end < 96.0 - 4.0)
                    report("gap below 12 bytes");
                nibbles = 0;
            end
            if (low_enable) begin
                if (nibbles / 2 < MAX_BYTES)
                    frame[nibbles / 2] = {txd_d, low_nibble};
                nibbles = nibbles + 2;
            end
            if (!low_enable && enabled) begin
                frame_end = $realtime;
                check_frame(nibbles / 2);
            end
            enabled = low_enable;
        end
    end

    // FRAME CHECKS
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

    reg [31:0] crc;
    reg [31:0] fcs;
    reg [19:0] sum;
    integer    start;
    integer    length;
    integer    udp_length;
    integer    index;
    reg        good;

    task check_frame;
        input integer bytes;
        begin
            good = 1'b1;
            if (bytes > MAX_BYTES) begin
                report("frame longer than the buffer");
                good = 1'b0;
                bytes = MAX_BYTES;
            end
            start = 0;
            while (start < 7 && start < bytes && frame[start] == 8'h55)
                start = start + 1;
            if (start != 7 || bytes < 8 || frame[7] != 8'hd5) begin
                report("preamble or SFD");
                good = 1'b0;
            end
            start = 8;
            length = bytes - start;
            if (good && length < 64) begin
                report("frame below 64 bytes");
                good = 1'b0;
            end

            // FCS
            if (good) begin
                crc = 32'hffffffff;
                for (index = 0; index < length - 4; index = index + 1)
                    crc = crc32_byte(crc, frame[start + index]);
                fcs = {frame[start + length - 1], frame[start + length - 2], frame[start + length - 3],
                       frame[start + length - 4]};
                if ((crc ^ 32'hffffffff) != fcs) begin
                    report("bad FCS");
                    good = 1'b0;
                end
            end

            // IPv4 and UDP
            if (good && {frame[start + 12], frame[start + 13]} != 16'h0800) begin
                report("not IPv4");
                good = 1'b0;
            end
            if (good && (frame[start + 14] != 8'h45 || frame[start + 23] != 8'd17)) begin
                report("IPv4 options or not UDP");
                good = 1'b0;
            end
            if (good) begin
                sum = 20'd0;
                for (index = 0; index < 20; index = index + 2)
                    sum = sum + {frame[start + 14 + index], frame[start + 15 + index]};
                sum = sum[15:0] + sum[19:16];
                sum = sum[15:0] + sum[19:16];
                if (sum[15:0] != 16'hffff) begin
                    report("bad IPv4 header checksum");
                    good = 1'b0;
                end
                if (14 + {frame[start + 16], frame[start + 17]} > length - 4 ||
                    {frame[start + 16], frame[start + 17]} < 28) begin
                    report("IPv4 total length");
                    good = 1'b0;
                end
            end
            if (good) begin
                udp_length = {frame[start + 38], frame[start + 39]};
                if (udp_length < 8 || 34 + udp_length > length - 4) begin
                    report("UDP length");
                    good = 1'b0;
                end
            end

            if (good) begin
                for (index = 0; index < udp_length - 8; index = index + 1)
                    $fwrite(payload_file, "%02x", frame[start + 42 + index]);
                $fwrite(payload_file, "\n");
                $fflush(payload_file);
                frames_good = frames_good + 1;
            end else
                frames_bad = frames_bad + 1;
        end
    endtask

endmodule
