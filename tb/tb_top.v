// Top-level testbench: prach_top with the board, SDRAM, USB, PHY and front-end models.
`timescale 1ns/1ps

// Latency probes inside the link receiver. The build passes the hierarchical names with -D, and a
// probe left undefined logs nothing, which the latency checker reports as a failure.
`ifndef TB_PROBE_LINK_CLK
`define TB_PROBE_LINK_CLK 1'b0
`endif
`ifndef TB_PROBE_FRAME_VALID
`define TB_PROBE_FRAME_VALID 1'b0
`define TB_PROBES_MISSING
`endif
`ifndef TB_PROBE_FRAME_SEQ
`define TB_PROBE_FRAME_SEQ 7'd0
`endif
`ifndef TB_PROBE_CAPTURE_WRITE
`define TB_PROBE_CAPTURE_WRITE 1'b0
`endif
`ifndef TB_PROBE_CAPTURE_SOW
`define TB_PROBE_CAPTURE_SOW 1'b0
`endif

// DQ capture register of the SDRAM I/O: an IDDRX1F on the falling clk_mem edge behind a DELAYG of
// 42 taps. A build of another I/O structure passes its own clock expression and taps.
`ifndef TB_SDRAM_CAPTURE
`define TB_SDRAM_CAPTURE !dut.clk_mem
`endif
`ifndef TB_SDRAM_DQ_TAPS
`define TB_SDRAM_DQ_TAPS 42
`endif

module tb_top;

    // SETTINGS
    real    osc_ppm;
    real    timeout_us;
    integer expect_packets;
    integer expect_inflight;
    real    relock_limit_us;
    reg [1023:0] events_path;

    initial begin
        if (!$value$plusargs("osc_ppm=%f", osc_ppm))
            osc_ppm = 0.0;
        if (!$value$plusargs("timeout_us=%f", timeout_us))
            timeout_us = 5000.0;
        if (!$value$plusargs("expect_packets=%d", expect_packets))
            expect_packets = 0;
        if (!$value$plusargs("events=%s", events_path))
            events_path = "events.log";
        if (!$value$plusargs("expect_inflight=%d", expect_inflight))
            expect_inflight = 0;
        if (!$value$plusargs("relock_limit_us=%f", relock_limit_us))
            relock_limit_us = 0.0;
    end

    // BOARD OSCILLATOR AND RESET BUTTON
    reg  clk_osc = 1'b0;
    reg  rst_btn_n = 1'bx;
    real osc_time = 0.0;

    initial begin
        #0;
        forever begin
            osc_time = osc_time + 500.0 / 30.72 / (1.0 + osc_ppm * 1.0e-6);
            #(osc_time - $realtime);
            clk_osc = !clk_osc;
        end
    end

    // power-on reset after configuration
    initial begin
        #0.5 rst_btn_n = 1'b0;
        #499.5 rst_btn_n = 1'b1;
    end

    // PEERS
    wire        lnk_clk_p;
    wire [8:0]  lnk_d_p;
    wire        fe_stopped;
    wire        fe_done;
    wire [31:0] fe_frames;

    fe_board fe (
        .lnk_clk_p(lnk_clk_p), .lnk_d_p(lnk_d_p), .clock_stopped(fe_stopped), .done(fe_done),
        .frames_sent(fe_frames)
    );

    wire        sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n;
    wire [1:0]  sda_ba;
    wire [12:0] sda_a;
    wire [31:0] sda_dq;
    wire [3:0]  sda_dqm;
    wire        sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n;
    wire [1:0]  sdb_ba;
    wire [12:0] sdb_a;
    wire [31:0] sdb_dq;
    wire [3:0]  sdb_dqm;

    // SDRAM BOARDS
    // Each chip sits behind its traces (tb/models/sdram_model.v), with the corner's clock to pad on
    // the read return and the capture window judged at the DQ capture register.
    // The enable register of DQ 0 stands for all 32, and its net keeps its name in the netlist.
    wire sda_dq_oe = !dut.u_sda_io.dq_release[0];
    wire sdb_dq_oe = !dut.u_sdb_io.dq_release[0];

    sdram_board #(.NAME("A"), .CHIP(0), .DQ_TAPS(`TB_SDRAM_DQ_TAPS)) sdram_a (
        .clk(sda_clk), .cke(sda_cke), .cs_n(sda_cs_n), .ras_n(sda_ras_n), .cas_n(sda_cas_n),
        .we_n(sda_we_n), .ba(sda_ba), .a(sda_a), .dq(sda_dq), .dqm(sda_dqm), .dq_oe(sda_dq_oe),
        .capture(`TB_SDRAM_CAPTURE)
    );

    sdram_board #(.NAME("B"), .CHIP(1), .DQ_TAPS(`TB_SDRAM_DQ_TAPS)) sdram_b (
        .clk(sdb_clk), .cke(sdb_cke), .cs_n(sdb_cs_n), .ras_n(sdb_ras_n), .cas_n(sdb_cas_n),
        .we_n(sdb_we_n), .ba(sdb_ba), .a(sdb_a), .dq(sdb_dq), .dqm(sdb_dqm), .dq_oe(sdb_dq_oe),
        .capture(`TB_SDRAM_CAPTURE)
    );

    wire        usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
    wire [7:0]  usb_d;
    wire [15:0] host_marker;
    wire        host_done;
    wire [31:0] host_commands;
    reg         host_resume = 1'b0;

    usb_host host (
        .usb_clkout(usb_clkout), .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .resume(host_resume),
        .marker(host_marker), .done(host_done), .commands(host_commands)
    );

    wire        eth_refclk, eth_txc, eth_tx_ctl, eth_rxc, eth_rx_ctl, eth_mdc, eth_rst_n;
    wire [3:0]  eth_txd, eth_rxd;
    wire        eth_mdio;
    wire [31:0] phy_sent_good, phy_sent_bad;
    wire        phy_reference;

    rgmii_source phy (
        .eth_refclk(phy_reference), .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
        .sent_good(phy_sent_good), .sent_bad(phy_sent_bad)
    );

    phy_refclk phy_clock (.reference(phy_reference), .reset_n(eth_rst_n), .refclk(eth_refclk));

    rgmii_monitor monitor (.eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd));

    pullup (eth_mdio);

    // DEVICE
    wire [3:0] led;

    prach_top dut (
        .clk_osc(clk_osc), .rst_btn_n(rst_btn_n), .led(led),
        .lnk_clk_p(lnk_clk_p), .lnk_d_p(lnk_d_p),
        .sda_clk(sda_clk), .sda_cke(sda_cke), .sda_cs_n(sda_cs_n), .sda_ras_n(sda_ras_n),
        .sda_cas_n(sda_cas_n), .sda_we_n(sda_we_n), .sda_ba(sda_ba), .sda_a(sda_a), .sda_dq(sda_dq),
        .sda_dqm(sda_dqm),
        .sdb_clk(sdb_clk), .sdb_cke(sdb_cke), .sdb_cs_n(sdb_cs_n), .sdb_ras_n(sdb_ras_n),
        .sdb_cas_n(sdb_cas_n), .sdb_we_n(sdb_we_n), .sdb_ba(sdb_ba), .sdb_a(sdb_a), .sdb_dq(sdb_dq),
        .sdb_dqm(sdb_dqm),
        .usb_clkout(usb_clkout), .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
        .eth_refclk(eth_refclk), .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd), .eth_mdc(eth_mdc),
        .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n)
    );

    // HOST PACING
    // A P line of the host script waits for a resume pulse. The marker set before it names the
    // condition: 0x8000 + n waits for n grid packets, 0x4000 + t for t x 10 us of simulated time,
    // and 0x0400 + n for the core to take the descriptor of occasion n of a window after the
    // marker was set. The poll keeps to whole microseconds, so a time resume lands exactly on its
    // 10 us step.
    reg descriptor_seen = 1'b0;

    always @(host_marker)
        descriptor_seen = 1'b0;

    always @(posedge dut.clk_core)
        if (host_marker[15:10] == 6'b000001 && dut.desc_valid && dut.desc_ready &&
            dut.desc_occ_index == host_marker[2:0])
            descriptor_seen = 1'b1;

    always begin
        #1000;
        if ((host_marker[15] && monitor.frames_good + monitor.frames_bad >= host_marker[14:0]) ||
            (host_marker[15:14] == 2'b01 && $realtime >= host_marker[13:0] * 10000.0) ||
            (host_marker[15:10] == 6'b000001 && descriptor_seen)) begin
            host_resume = 1'b1;
            #10;
            host_resume = 1'b0;
            #990;
        end
    end

    // HOST DOMAIN RESET
    // The host domain has no soft reset, so a marker of 0x2000 + t drops the host PLL lock for t us.
    always @(host_marker) begin
        if (host_marker[15:13] == 3'b001) begin
            force dut.host_locked = 1'b0;
            #(host_marker[12:0] * 1000.0);
            release dut.host_locked;
        end
    end

    // RESET BUTTON
    // A marker of 0x0200 + t holds the button down for t us while the front end keeps sending.
    always @(host_marker) begin
        if (host_marker[15:9] == 7'b0000001) begin
            rst_btn_n = 1'b0;
            #(host_marker[8:0] * 1000.0);
            rst_btn_n = 1'b1;
        end
    end

    // BRIDGE STATE CHECKS
    // A marker of 0x1000 + state, with 0x100 + 0x10 x pass added for a replay pass, checks the
    // sequencer at that point of the host script. The probes only measure. The script holds each
    // such marker for 1 ns, and the count of checks must match the script's.
    integer state_checks = 0;
    integer state_misses = 0;
    integer state_expected;

    initial
        if (!$value$plusargs("state_checks=%d", state_expected))
            state_expected = 0;

    always @(host_marker) begin
        if (host_marker[15:12] == 4'b0001) begin
            state_checks = state_checks + 1;
            if (dut.u_bridge.u_seq.state != host_marker[3:0] ||
                (host_marker[8] && dut.u_bridge.u_seq.replay_pass != host_marker[4])) begin
                state_misses = state_misses + 1;
                $display("FAIL bridge state %0d pass %0d at %0.3f us, expected marker %h",
                         dut.u_bridge.u_seq.state, dut.u_bridge.u_seq.replay_pass, $realtime / 1000.0,
                         host_marker);
            end
        end
    end

    // LOST CLOCK AND RELOCK
    // At every stop of the forwarded clock the link register crossing is sampled, so a host access
    // whose request is out and whose answer has not left the link side is seen. After every return
    // the times to lock, to a good position word and to the next window are measured. The start gap
    // of the stream is not counted as a stop.
    integer stops = 0;
    integer inflight = 0;
    real    returned_at = -1.0;
    real    lock_us = -1.0;
    real    position_us = -1.0;
    real    window_us = -1.0;
    real    lock_slowest_us = 0.0;
    real    position_slowest_us = 0.0;
    integer relocks_missed = 0;

    task relock_summary;
        begin
            if (returned_at > 0.0) begin
                $write("relock after stop %0d: clock back at %0.3f us, lock %0.3f us, ", stops, returned_at,
                       lock_us);
                $display("position %0.3f us, window %0.3f us later", position_us, window_us);
            end
        end
    endtask

    always @(posedge fe_stopped) begin
        if ($realtime > 1000.0) begin
            relock_summary;
            if (returned_at > 0.0 && (lock_us < 0.0 || position_us < 0.0))
                relocks_missed = relocks_missed + 1;
            stops = stops + 1;
            if (dut.u_host.u_link.host_state == 2'd1 && dut.u_host.u_link.target_state != 2'd2)
                inflight = inflight + 1;
            $display("clock stop %0d at %0.3f us: link access host side %0d, link side %0d", stops,
                     $realtime / 1000.0, dut.u_host.u_link.host_state, dut.u_host.u_link.target_state);
        end
    end

    always @(negedge fe_stopped) begin
        if ($realtime > 1000.0) begin
            returned_at = $realtime / 1000.0;
            lock_us = -1.0;
            position_us = -1.0;
            window_us = -1.0;
        end
    end

    always @(posedge `TB_PROBE_LINK_CLK) begin
        if (returned_at > 0.0 && !fe_stopped) begin
            if (lock_us < 0.0 && dut.u_link.locked) begin
                lock_us = $realtime / 1000.0 - returned_at;
                if (lock_us > lock_slowest_us)
                    lock_slowest_us = lock_us;
            end
            if (position_us < 0.0 && dut.u_link.pos_valid) begin
                position_us = $realtime / 1000.0 - returned_at;
                if (position_us > position_slowest_us)
                    position_slowest_us = position_us;
            end
            if (window_us < 0.0 && `TB_PROBE_CAPTURE_WRITE && `TB_PROBE_CAPTURE_SOW)
                window_us = $realtime / 1000.0 - returned_at;
        end
    end

    // ARM AND WITHDRAWAL
    // Memory cycles from each rise of arm_req to its fall, and whether seen had come back before it.
    // +quick_withdraw asks for at least one arm withdrawn within that many cycles and before seen.
    integer quick_limit;
    integer arm_cycles = 0;
    integer quick_withdrawals = 0;
    reg     arm_seen_before = 1'b0;

    initial
        if (!$value$plusargs("quick_withdraw=%d", quick_limit))
            quick_limit = 0;

    always @(posedge dut.clk_mem) begin
        if (dut.u_bridge.u_seq.arm_req) begin
            if (arm_cycles == 0 && returned_at > 0.0)
                $display("arm at %0.3f us, %0.3f us after the clock came back", $realtime / 1000.0,
                         $realtime / 1000.0 - returned_at);
            arm_cycles = arm_cycles + 1;
            if (dut.u_bridge.u_seq.arm_seen)
                arm_seen_before = 1'b1;
        end else if (arm_cycles > 0) begin
            $display("arm withdrawn or taken after %0d memory cycles, seen %0s", arm_cycles,
                     arm_seen_before ? "shown first" : "not yet shown");
            if (arm_cycles <= quick_limit && !arm_seen_before)
                quick_withdrawals = quick_withdrawals + 1;
            arm_cycles = 0;
            arm_seen_before = 1'b0;
        end
    end

    // LINK RESET AGAINST THE ARM
    // Every link reset after power-up logs the sequencer state, and every occasion tick whether it
    // found the link in reset. +link_reset_armed and +link_reset_ticks give the counts that a
    // scenario places, so a reset that misses its place fails the run instead of testing another case.
    integer expect_resets_armed;
    integer expect_ticks_in_reset;
    integer resets_armed = 0;
    integer ticks_in_reset = 0;

    initial begin
        if (!$value$plusargs("link_reset_armed=%d", expect_resets_armed))
            expect_resets_armed = -1;
        if (!$value$plusargs("link_reset_ticks=%d", expect_ticks_in_reset))
            expect_ticks_in_reset = -1;
    end

    always @(negedge dut.rst_link_n) begin
        if ($realtime > 1000.0 && expect_resets_armed >= 0) begin
            if (dut.u_bridge.u_seq.state == 4'd2 && dut.u_bridge.u_seq.arm_req)
                resets_armed = resets_armed + 1;
            $display("link reset at %0.3f us, sequencer state %0d, arm_req %0d", $realtime / 1000.0,
                     dut.u_bridge.u_seq.state, dut.u_bridge.u_seq.arm_req);
        end
    end

    always @(posedge dut.rst_link_n) begin
        if ($realtime > 1000.0 && expect_resets_armed >= 0)
            $display("link released at %0.3f us", $realtime / 1000.0);
    end

    always @(posedge dut.clk_mem) begin
        if (dut.u_bridge.u_seq.occasion_tick && expect_ticks_in_reset >= 0) begin
            if (!dut.rst_link_n)
                ticks_in_reset = ticks_in_reset + 1;
            $display("occasion tick at %0.3f us, link %0s, sequencer state %0d", $realtime / 1000.0,
                     dut.rst_link_n ? "up" : "in reset", dut.u_bridge.u_seq.state);
        end
    end

    // EVENT LOG
    // Marker changes, lost clocks, aligner frames and capture writes, in ps, for the checkers.
`ifdef TB_PROBES_MISSING
    localparam PROBES_WIRED = 0;
`else
    localparam PROBES_WIRED = 1;
`endif

    integer events;

    initial begin
        #0;
        events = $fopen(events_path, "w");
        $fwrite(events, "probes %0d\n", PROBES_WIRED);
    end

    // Time goes through a real first, because Verilator truncates $realtime to whole units when it
    // is used inside an expression.
    real now_ps;

    always @(host_marker) begin
        now_ps = $realtime;
        now_ps = now_ps * 1000.0;
        $fwrite(events, "M %0.1f %0d\n", now_ps, host_marker);
    end

    always @(fe_stopped) begin
        now_ps = $realtime;
        now_ps = now_ps * 1000.0;
        $fwrite(events, "L %0.1f %0d\n", now_ps, fe_stopped);
    end

    // every link domain reset, from a lost clock or TOP_RESET, starts a latency segment
    always @(dut.rst_link_n) begin
        now_ps = $realtime;
        now_ps = now_ps * 1000.0;
        $fwrite(events, "R %0.1f %0d\n", now_ps, dut.rst_link_n);
    end

    always @(posedge `TB_PROBE_LINK_CLK) begin
        now_ps = $realtime;
        now_ps = now_ps * 1000.0;
        if (`TB_PROBE_FRAME_VALID)
            $fwrite(events, "F %0.1f %0d\n", now_ps, `TB_PROBE_FRAME_SEQ);
        if (`TB_PROBE_CAPTURE_WRITE)
            $fwrite(events, "C %0.1f %0d\n", now_ps, `TB_PROBE_CAPTURE_SOW);
    end

    // TRACE PROBES
    // Each probe bus rebuilt from its source signals in the field order of the specification, one
    // line per valid sample, so that check_trace.py can compare the words read back over USB.
    // Bus 7 has no source yet and logs nothing.
    reg [1023:0] probes_path;
    integer      probes = 0;
    integer      core_cycle = 0;

    initial begin
        #0;
        if ($value$plusargs("probes=%s", probes_path))
            probes = $fopen(probes_path, "w");
    end

    wire [71:0] bus_word [0:7];
    wire [7:0]  bus_valid;

    assign bus_valid[0] = dut.rp0_valid && dut.rp0_ready;
    assign bus_valid[1] = dut.rp1_valid && dut.rp1_ready;
    assign bus_valid[2] = dut.u_core.fft_valid[0];
    assign bus_valid[3] = dut.u_core.fft_valid[1];
    assign bus_valid[4] = dut.u_core.info_valid[0] || dut.u_core.info_valid[1];
    assign bus_valid[5] = dut.grid_valid && dut.grid_ready;
    // bus 7 under the view that TRC_CTRL[10:8] selects, taken at the combine's probe port
    wire [2:0]  view = dut.u_trace.probe_view;
    wire [16:0] view_update  = view[2] ? dut.u_core.g_lane[1].u_combine.probe_update
                                       : dut.u_core.g_lane[0].u_combine.probe_update;
    wire [99:0] view_product = view[2] ? dut.u_core.g_lane[1].u_combine.probe_product
                                       : dut.u_core.g_lane[0].u_combine.probe_product;
    wire [127:0] view_sum    = view[2] ? dut.u_core.g_lane[1].u_combine.probe_sum
                                       : dut.u_core.g_lane[0].u_combine.probe_sum;

    assign bus_valid[7] = view[2] ? dut.u_core.g_lane[1].u_combine.probe_valid
                                  : dut.u_core.g_lane[0].u_combine.probe_valid;
    assign bus_word[7]  = {1'b0, view_update[13:0], view_product[25 * view[1:0] +: 25], view_sum[32 * view[1:0] +: 32]};
    assign bus_valid[6] = |{dut.core_window_started, dut.core_window_done, dut.core_grid_sent, dut.core_dropped,
                            dut.core_list_error};

    assign bus_word[0] = {36'd0, dut.rp0_pass, dut.rp0_eow, dut.rp0_sow, dut.rp0_ant, dut.rp0_data};
    assign bus_word[1] = {36'd0, dut.rp1_pass, dut.rp1_eow, dut.rp1_sow, dut.rp1_ant, dut.rp1_data};
    assign bus_word[2] = {18'd0, dut.u_core.fft_tag[0], dut.u_core.fft_pos[0], dut.u_core.fft_ant[0],
                          dut.u_core.fft_re[0], dut.u_core.fft_im[0]};
    assign bus_word[3] = {18'd0, dut.u_core.fft_tag[1], dut.u_core.fft_pos[1], dut.u_core.fft_ant[1],
                          dut.u_core.fft_re[1], dut.u_core.fft_im[1]};
    assign bus_word[4] = {16'd0,
                          dut.u_core.info_valid[1], dut.u_core.info_first[1], dut.u_core.info_last[1],
                          dut.u_core.info_class[1], dut.u_core.info_t_w[1], dut.u_core.info_tag[1],
                          dut.u_core.info_valid[0], dut.u_core.info_first[0], dut.u_core.info_last[0],
                          dut.u_core.info_class[0], dut.u_core.info_t_w[0], dut.u_core.info_tag[0]};
    assign bus_word[5] = {16'd0, dut.grid_first, dut.grid_last, dut.grid_antenna, dut.grid_exponent,
                          dut.grid_flags[3:0], dut.grid_occasion[7:0], dut.grid_data};
    assign bus_word[6] = {62'd0, dut.core_list_error, dut.core_dropped, dut.core_grid_sent, dut.core_window_done,
                          dut.core_window_started};

    integer bus;

    always @(posedge dut.clk_core) begin
        core_cycle = core_cycle + 1;
        if (probes != 0) begin
            for (bus = 0; bus < 8; bus = bus + 1)
                if (bus_valid[bus])
                    $fwrite(probes, "S %0d %0d %018x\n", core_cycle, bus, bus_word[bus]);
            if (dut.u_trace.arm)
                $fwrite(probes, "A %0d %0d\n", core_cycle, dut.u_trace.select);
        end
    end

    // FIRST CYCLE AFTER A RELEASE
    // +reset_monitor is a mask of domains ({ethrx, eth, host, core, mem, link}). Every release of
    // those after the power-up one is followed to the next edge of the domain's clock, where the
    // port inputs are sampled as the domain's logic takes them. The register ports are then
    // followed to the first host cycle with their crossing up.
    integer        reset_monitor;
    integer        monitored = 0;
    reg [8*96-1:0] message;

    initial
        if (!$value$plusargs("reset_monitor=%h", reset_monitor))
            reset_monitor = 0;

    task first_cycle;
        input integer    domain;
        input [8*8-1:0]  name;
        input            presented;
        input [8*48-1:0] access;
        input            outcome;
        input [8*56-1:0] expected;
        begin
            monitored = monitored | (1 << domain);
            $display("RESET %0s released, first cycle at %0.3f ns: %0s %0s, %0s %0s", name, $realtime, access,
                     presented ? "presented" : "not presented", expected, outcome ? "seen" : "NOT SEEN");
            $sformat(message, "%0s reset: an access presented in its first cycle", name);
            check(presented, message);
            $sformat(message, "%0s reset: %0s", name, expected);
            check(outcome, message);
        end
    endtask

    // A register access sent behind a TOP_RESET pulse waits in the host bridge. The register port's
    // first cycle after a release is the first host cycle with its crossing up again, and the
    // access must start in exactly that cycle.
    task register_first;
        input integer   domain;
        input integer   target;
        input [8*8-1:0] name;
        integer cycles;
        begin
            cycles = 0;
            // sampled on falling edges, half a cycle after the host logic has settled
            @(negedge dut.clk_host);
            while (!dut.u_host.tgt_up[target] && cycles < 2000) begin
                @(negedge dut.clk_host);
                cycles = cycles + 1;
            end
            $display("RESET %0s register port: crossing up %0d host cycles after the release, access %0s in that cycle (bridge state %0d, %0d cycles into the access)",
                     name, cycles, dut.u_host.tgt_start[target] ? "started" : "NOT started",
                     dut.u_host.u_cmd.access_state, dut.u_host.u_cmd.timer);
            $sformat(message, "%0s reset: a register access started in the first host cycle with the crossing up", name);
            check(cycles < 2000 && dut.u_host.tgt_start[target], message);
        end
    endtask

    task outcome_first;
        input integer    domain;
        input [8*8-1:0]  name;
        input            outcome;
        input [8*56-1:0] expected;
        begin
            monitored = monitored | (1 << domain);
            $display("RESET %0s released, first cycle at %0.3f ns: %0s %0s", name, $realtime, expected,
                     outcome ? "seen" : "NOT SEEN");
            $sformat(message, "%0s reset: %0s", name, expected);
            check(outcome, message);
        end
    endtask

    integer link_releases = 0;

    always @(posedge dut.rst_link_n) begin
        link_releases = link_releases + 1;
        if (reset_monitor[0] && link_releases > 1) begin
            @(posedge dut.clk_link);
            first_cycle(0, "link", fe_frames > 0 && !fe_stopped, "frame beats on the lanes",
                        !dut.lat_probe[1] && !dut.u_link.fifo_ready, "no capture FIFO write and its write side not ready");
            if (!dut.u_host.tgt_up[1])
                register_first(0, 1, "link");
        end
    end

    integer mem_releases = 0;

    always @(posedge dut.rst_mem_n) begin
        mem_releases = mem_releases + 1;
        if (reset_monitor[1] && mem_releases > 1) begin
            @(posedge dut.clk_mem);
            outcome_first(1, "memory", !dut.cap_up && !dut.mem_rb_ack,
                          "capture crossing down and no register answer");
            register_first(1, 2, "memory");
        end
    end

    integer core_releases = 0;

    always @(posedge dut.rst_core_n) begin
        core_releases = core_releases + 1;
        if (reset_monitor[2] && core_releases > 1) begin
            @(posedge dut.clk_core);
            outcome_first(2, "core", !dut.rp0_ready && !dut.rp1_ready && !dut.desc_ready,
                          "replay and descriptor ports not ready");
            register_first(2, 3, "core");
        end
    end

    integer host_releases = 0;

    always @(posedge dut.rst_host_n) begin
        host_releases = host_releases + 1;
        if (reset_monitor[3] && host_releases > 1) begin
            @(posedge dut.clk_host);
            first_cycle(3, "host", !usb_rxf_n, "USB byte waiting (RXF# low)", usb_rd_n,
                        "no byte taken in that cycle");
        end
    end

    integer eth_releases = 0;

    always @(posedge dut.rst_eth_n) begin
        eth_releases = eth_releases + 1;
        if (reset_monitor[4] && eth_releases > 1) begin
            @(posedge dut.clk_eth_tx);
            outcome_first(4, "eth_tx", !dut.gmii_tx_en && !dut.u_eth.u_grid.eth_up,
                          "grid crossing down and nothing sent");
            register_first(4, 4, "eth_tx");
        end
    end

    integer ethrx_releases = 0;

    always @(posedge dut.rst_ethrx_n) begin
        ethrx_releases = ethrx_releases + 1;
        if (reset_monitor[5] && ethrx_releases > 1) begin
            @(posedge dut.clk_eth_rx);
            first_cycle(5, "eth_rx", eth_rx_ctl, "frame under way (RX_CTL high)", 1'b1,
                        "counted bad, read back in ETH_RX_BAD");
        end
    end

    // RATE PROBES
    // +rates names a log of the SDRAM activity of every capture and replay phase and of every pass
    // on the replay ports, read by check_rates.py. Signals are sampled on falling edges, where the
    // logic of the clock has settled. A controller is busy while it has a request waiting or is
    // away from idle (burst, precharge, refresh). The channel is held for those cycles and also
    // until the last word of a read has come back, because the next request waits for it. A data
    // word is a write fetch or a read return.
    reg [1023:0] rates_path;
    integer      rates = 0;

    initial begin
        #0;
        if ($value$plusargs("rates=%s", rates_path))
            rates = $fopen(rates_path, "w");
    end

    wire [3:0]  seq_state = dut.u_bridge.u_seq.state;
    wire [1:0]  chip_word = {dut.u_bridge.u_channel_b.u_ctrl.wr_fetch || dut.u_bridge.u_channel_b.u_ctrl.rd_valid,
                             dut.u_bridge.u_channel_a.u_ctrl.wr_fetch || dut.u_bridge.u_channel_a.u_ctrl.rd_valid};
    wire [1:0]  chip_busy = {dut.u_bridge.u_channel_b.u_ctrl.req_valid || !dut.u_bridge.u_channel_b.u_ctrl.req_ready,
                             dut.u_bridge.u_channel_a.u_ctrl.req_valid || !dut.u_bridge.u_channel_a.u_ctrl.req_ready};
    wire [1:0]  chip_write = {dut.u_bridge.u_channel_b.u_ctrl.wr_fetch, dut.u_bridge.u_channel_a.u_ctrl.wr_fetch};
    wire [1:0]  chip_take = {dut.u_bridge.u_channel_b.u_ctrl.req_valid && dut.u_bridge.u_channel_b.u_ctrl.req_ready,
                             dut.u_bridge.u_channel_a.u_ctrl.req_valid && dut.u_bridge.u_channel_a.u_ctrl.req_ready};
    wire [1:0]  chip_done = {dut.u_bridge.u_channel_b.u_ctrl.req_done, dut.u_bridge.u_channel_a.u_ctrl.req_done};
    wire [1:0]  chip_refresh = {dut.u_bridge.u_channel_b.u_ctrl.cmd_code == 4'b0001,
                                dut.u_bridge.u_channel_a.u_ctrl.cmd_code == 4'b0001};
    reg  [1:0]  chip_request = 2'b00;       // taken and not yet done

    // phase codes: 0 none, 1 capture (CAPTURE and CLOSE), 2 and 3 replay passes 0 and 1
    wire [1:0]  phase_now = (seq_state == 4'd4 || seq_state == 4'd5) ? 2'd1 :
                            (seq_state == 4'd8) ? 2'd2 + dut.u_bridge.u_seq.replay_pass : 2'd0;

    reg  [1:0]  phase = 2'd0;
    integer     rate_window = 0;
    integer     rate_occasion = 0;          // replays of the window so far, counted at each pass 0
    integer     phase_cycles;
    integer     phase_len;
    integer     chip_words [0:1];
    integer     chip_writes [0:1];
    integer     chip_busy_cycles [0:1];
    integer     chip_held_cycles [0:1];
    integer     chip_refreshes [0:1];
    real        phase_start_ns;
    real        rate_now_ns;
    integer     chip;

    task phase_line;
        begin
            $fwrite(rates, "phase %0d %0s occasion %0d start_ns %0.1f end_ns %0.1f cycles %0d len %0d",
                    rate_window, phase == 2'd1 ? "capture" : phase == 2'd2 ? "replay0" : "replay1",
                    phase == 2'd1 ? 0 : rate_occasion - 1, phase_start_ns, rate_now_ns, phase_cycles, phase_len);
            $fwrite(rates, " words %0d %0d writes %0d %0d busy %0d %0d held %0d %0d refresh %0d %0d\n",
                    chip_words[0], chip_words[1], chip_writes[0], chip_writes[1], chip_busy_cycles[0],
                    chip_busy_cycles[1], chip_held_cycles[0], chip_held_cycles[1], chip_refreshes[0],
                    chip_refreshes[1]);
        end
    endtask

    always @(negedge dut.clk_mem) begin
        if (rates != 0) begin
            rate_now_ns = $realtime;
            if (phase_now != phase) begin
                if (phase != 2'd0)
                    phase_line;
                if (phase_now == 2'd1) begin
                    rate_window = rate_window + 1;
                    rate_occasion = 0;
                end
                if (phase_now == 2'd2)
                    rate_occasion = rate_occasion + 1;
                phase = phase_now;
                phase_start_ns = rate_now_ns;
                phase_cycles = 0;
                phase_len = (phase_now == 2'd1) ? dut.u_bridge.u_seq.arm_len : 0;
                for (chip = 0; chip < 2; chip = chip + 1) begin
                    chip_words[chip] = 0;
                    chip_writes[chip] = 0;
                    chip_busy_cycles[chip] = 0;
                    chip_held_cycles[chip] = 0;
                    chip_refreshes[chip] = 0;
                end
            end
            if (phase != 2'd0) begin
                phase_cycles = phase_cycles + 1;
                if (phase != 2'd1 && dut.u_bridge.u_seq.replay_start)
                    phase_len = dut.u_bridge.u_seq.replay_len;
                for (chip = 0; chip < 2; chip = chip + 1) begin
                    chip_words[chip] = chip_words[chip] + chip_word[chip];
                    chip_writes[chip] = chip_writes[chip] + chip_write[chip];
                    chip_busy_cycles[chip] = chip_busy_cycles[chip] + chip_busy[chip];
                    chip_held_cycles[chip] = chip_held_cycles[chip] +
                                             (chip_busy[chip] || chip_request[chip] || chip_done[chip]);
                    chip_refreshes[chip] = chip_refreshes[chip] + chip_refresh[chip];
                end
            end
            for (chip = 0; chip < 2; chip = chip + 1)
                if (chip_take[chip])
                    chip_request[chip] = 1'b1;
                else if (chip_done[chip])
                    chip_request[chip] = 1'b0;
        end
    end

    // window opens at the link and arms
    real rate_event_ns;

    always @(posedge `TB_PROBE_LINK_CLK) begin
        if (rates != 0 && `TB_PROBE_CAPTURE_WRITE && `TB_PROBE_CAPTURE_SOW) begin
            rate_event_ns = $realtime;
            $fwrite(rates, "open %0.1f\n", rate_event_ns);
        end
    end

    always @(posedge dut.u_bridge.u_seq.arm_req) begin
        if (rates != 0) begin
            rate_event_ns = $realtime;
            $fwrite(rates, "arm %0.1f\n", rate_event_ns);
        end
    end

    // occasion ticks of the timing copy, served or dropped
    always @(posedge dut.clk_mem) begin
        if (rates != 0 && dut.u_bridge.u_seq.occasion_tick) begin
            rate_event_ns = $realtime;
            $fwrite(rates, "tick %0.1f\n", rate_event_ns);
        end
    end

    // Replay ports. A pass runs from the clk_core edge that takes its sow word to the edge after
    // the one that takes its eow word. A cycle without a take is starved (FIFO empty) or stalled
    // (core not ready). Replays are numbered from 1 over the whole run, one per occasion of every
    // window, and check_rates.py matches them to the replay phases in order.
    wire [1:0] lane_valid = {dut.rp1_valid, dut.rp0_valid};
    wire [1:0] lane_take = {dut.rp1_valid && dut.rp1_ready, dut.rp0_valid && dut.rp0_ready};
    wire [1:0] lane_sow = {dut.rp1_sow, dut.rp0_sow};
    wire [1:0] lane_eow = {dut.rp1_eow, dut.rp0_eow};
    wire [1:0] lane_pass = {dut.rp1_pass, dut.rp0_pass};

    integer lane;
    integer lane_replay [0:1];
    integer lane_words [0:1];
    integer lane_cycles [0:1];
    integer lane_starved [0:1];
    integer lane_stalled [0:1];
    real    lane_start_ns [0:1];
    real    core_edge_ns = 0.0;
    real    core_period_ns;

    initial
        for (lane = 0; lane < 2; lane = lane + 1) begin
            lane_replay[lane] = 0;
            lane_words[lane] = 0;
            lane_cycles[lane] = 0;
        end

    always @(negedge dut.clk_core) begin
        if (rates != 0) begin
            rate_now_ns = $realtime;
            core_period_ns = rate_now_ns - core_edge_ns;
            core_edge_ns = rate_now_ns;
            for (lane = 0; lane < 2; lane = lane + 1) begin
                if (lane_take[lane] && lane_sow[lane]) begin
                    if (!lane_pass[lane])
                        lane_replay[lane] = lane_replay[lane] + 1;
                    lane_start_ns[lane] = rate_now_ns;
                    lane_words[lane] = 0;
                    lane_cycles[lane] = 0;
                    lane_starved[lane] = 0;
                    lane_stalled[lane] = 0;
                end
                lane_cycles[lane] = lane_cycles[lane] + 1;
                lane_starved[lane] = lane_starved[lane] + !lane_valid[lane];
                lane_stalled[lane] = lane_stalled[lane] + (lane_valid[lane] && !lane_take[lane]);
                lane_words[lane] = lane_words[lane] + lane_take[lane];
                if (lane_take[lane] && lane_eow[lane])
                    $fwrite(rates, "replay %0d lane %0d pass %0d start_ns %0.1f ns %0.1f words %0d cycles %0d starved %0d stalled %0d\n",
                            lane_replay[lane], lane, lane_pass[lane], lane_start_ns[lane],
                            rate_now_ns + core_period_ns - lane_start_ns[lane], lane_words[lane], lane_cycles[lane],
                            lane_starved[lane], lane_stalled[lane]);
            end
        end
    end

    // SDRAM REGISTER RANGES
    // A command that completes while the marker is 0x0800 + k is a read judged against line k of
    // +sdram_ranges, a file of "k shift width low high" lines: field [shift +: width] must lie from
    // low to high. The edges that a chip clock sweep reports are judged this way. The script waits a
    // nanosecond on either side of such a marker, because a marker set in the time step in which
    // a command completes could be seen by it.
    integer      range_lines = 0;
    integer      range_judged = 0;
    integer      range_misses = 0;
    integer      range_pending;
    integer      range_file;
    integer      range_index;
    integer      range_scanned;
    integer      range_shift [0:63];
    integer      range_width [0:63];
    integer      range_low [0:63];
    integer      range_high [0:63];
    integer      range_field;
    reg [1023:0] range_path;

    initial begin
        if ($value$plusargs("sdram_ranges=%s", range_path)) begin
            range_file = $fopen(range_path, "r");
            if (range_file == 0)
                range_lines = -1;
            else begin
                range_scanned = $fscanf(range_file, "%d", range_index);
                while (range_scanned == 1 && range_index < 64) begin
                    range_scanned = $fscanf(range_file, "%d %d %d %d", range_shift[range_index],
                                            range_width[range_index], range_low[range_index],
                                            range_high[range_index]);
                    range_lines = range_lines + 1;
                    range_scanned = $fscanf(range_file, "%d", range_index);
                end
                $fclose(range_file);
            end
        end
    end

    always @(host_commands) begin
        if (host_marker[15:11] == 5'b00001) begin
            range_pending = host_marker[10:0];
            range_judged = range_judged + 1;
            if (range_pending >= range_lines) begin
                range_misses = range_misses + 1;
                $display("FAIL SDRAM range %0d: no such line in +sdram_ranges", range_pending);
            end else begin
                range_field = (host.received_word >> range_shift[range_pending]) &
                              ((1 << range_width[range_pending]) - 1);
                if (range_field < range_low[range_pending] || range_field > range_high[range_pending]) begin
                    range_misses = range_misses + 1;
                    $display("FAIL SDRAM range %0d: read %08x from %08x, field %0d outside %0d to %0d",
                             range_pending, host.received_word, host.address, range_field,
                             range_low[range_pending], range_high[range_pending]);
                end else
                    $display("SDRAM range %0d: field %0d inside %0d to %0d", range_pending, range_field,
                             range_low[range_pending], range_high[range_pending]);
            end
        end
    end

    // Chips whose timing violations must be counted (bit 0 for A, bit 1 for B), with +sdram_tolerate.
    integer sdram_faults_expected;

    initial
        if (!$value$plusargs("sdram_faults_expected=%d", sdram_faults_expected))
            sdram_faults_expected = -1;

    // END OF RUN
    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*96-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    // front-end training frames against the count the scenario script planned
    integer expect_training;

    initial
        if (!$value$plusargs("expect_training=%d", expect_training))
            expect_training = -1;

    reg  timed_out = 1'b0;
    wire finished = host_done && monitor.frames_good + monitor.frames_bad >= expect_packets;

    // polled, because Verilator ends the whole block on a disable of a named fork
    initial begin
        #0;
        while (!finished && $realtime < timeout_us * 1000.0)
            #1000;
        timed_out = !finished;
        if (finished)
            #20000;

        check(!timed_out, "run finished inside its time limit");
        check(host_done && host.error_count == 0, "host script and every response");
        check(sdram_a.chip.error_count == 0, "SDRAM A commands and timing");
        check(sdram_b.chip.error_count == 0, "SDRAM B commands and timing");
        if (range_lines != 0)
            check(range_lines > 0 && range_judged == range_lines && range_misses == 0,
                  "SDRAM register fields inside their expected ranges");
        if (sdram_faults_expected >= 0) begin
            check((sdram_a.chip.timing_faults > 0) == sdram_faults_expected[0] &&
                  (sdram_b.chip.timing_faults > 0) == sdram_faults_expected[1],
                  "SDRAM timing violations counted on the expected chips");
            $display("SDRAM timing violations counted: A %0d (reads %0d), B %0d (reads %0d)",
                     sdram_a.chip.timing_faults, sdram_a.read_faults, sdram_b.chip.timing_faults,
                     sdram_b.read_faults);
        end
        check(monitor.error_count == 0, "RGMII frames");
        if (phy_clock.stop_from >= 0) begin
            check(phy_clock.stops == phy_clock.expected_stops && phy_clock.starts == phy_clock.stops,
                  "PHY reference stopped in reset and running again");
            $display("PHY reference stops %0d of %0d, starts %0d", phy_clock.stops, phy_clock.expected_stops,
                     phy_clock.starts);
        end
        check(monitor.frames_good == expect_packets, "grid packet count");
        check(fe_frames > 0, "front-end frames sent");
        if (expect_training >= 0)
            check(fe.train_frames == expect_training, "front-end training frames as planned");
        check(state_misses == 0 && state_checks == state_expected, "bridge state at every state marker");
        if (quick_limit > 0)
            check(quick_withdrawals > 0, "arm withdrawn before seen within the stated cycles");
        if (expect_inflight > 0)
            check(inflight >= expect_inflight, "link access in flight at a clock stop");
        if (expect_resets_armed >= 0)
            check(resets_armed == expect_resets_armed, "link resets asserted while armed");
        if (expect_ticks_in_reset >= 0)
            check(ticks_in_reset == expect_ticks_in_reset, "occasion ticks that found the link in reset");
        if (expect_resets_armed >= 0 || expect_ticks_in_reset >= 0)
            $display("link resets while armed %0d of %0d, occasion ticks with the link in reset %0d of %0d",
                     resets_armed, expect_resets_armed, ticks_in_reset, expect_ticks_in_reset);
        relock_summary;
        if (relock_limit_us > 0.0) begin
            check(relocks_missed == 0 && returned_at >= 0.0 && lock_us >= 0.0 && position_us >= 0.0 &&
                  lock_slowest_us <= relock_limit_us && position_slowest_us <= relock_limit_us,
                  "lock and position after every return inside the limit");
            check(window_us >= 0.0 && window_us <= relock_limit_us,
                  "next window after the last return inside the limit");
            $write("slowest relock %0.3f us to lock, %0.3f us to position, ", lock_slowest_us,
                   position_slowest_us);
            $display("next window %0.3f us after the last return", window_us);
        end
        if (stops > 0)
            $display("clock stops %0d, link accesses in flight at a stop %0d", stops, inflight);
        $display("bridge state checks %0d of %0d", state_checks, state_expected);
        $display("packets %0d of %0d, host commands %0d, SDRAM pages %0d and %0d", monitor.frames_good,
                 expect_packets, host_commands, sdram_a.chip.slots_used, sdram_b.chip.slots_used);
        if (reset_monitor != 0)
            check((monitored & reset_monitor) == reset_monitor, "every domain of +reset_monitor released and followed");
        $fclose(events);
        if (rates != 0) begin
            $fwrite(rates, "end windows %0d open_phase %0d\n", rate_window, phase);
            $fclose(rates);
        end
        if (probes != 0)
            $fclose(probes);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

