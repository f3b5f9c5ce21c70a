// PRACH extraction prototype, LFE5U-85F top level.
module prach_top (
    // BOARD
    input         clk_osc,          // 30.72 MHz
    input         rst_btn_n,
    output [3:0]  led,

    // SAMPLE LINK
    input         lnk_clk_p,        // 245.76 MHz forwarded clock, LVDS
    input  [8:0]  lnk_d_p,          // LVDS, complement balls implied

    // SDRAM A
    output        sda_clk,
    output        sda_cke,
    output        sda_cs_n,
    output        sda_ras_n,
    output        sda_cas_n,
    output        sda_we_n,
    output [1:0]  sda_ba,
    output [12:0] sda_a,
    inout  [31:0] sda_dq,
    output [3:0]  sda_dqm,

    // SDRAM B
    output        sdb_clk,
    output        sdb_cke,
    output        sdb_cs_n,
    output        sdb_ras_n,
    output        sdb_cas_n,
    output        sdb_we_n,
    output [1:0]  sdb_ba,
    output [12:0] sdb_a,
    inout  [31:0] sdb_dq,
    output [3:0]  sdb_dqm,

    // USB FIFO
    input         usb_clkout,       // 60 MHz
    inout  [7:0]  usb_d,
    input         usb_rxf_n,
    input         usb_txe_n,
    output        usb_rd_n,
    output        usb_wr_n,
    output        usb_oe_n,
    output        usb_siwu_n,

    // ETHERNET PHY
    input         eth_refclk,       // 125 MHz
    output        eth_txc,
    output        eth_tx_ctl,
    output [3:0]  eth_txd,
    input         eth_rxc,
    input         eth_rx_ctl,
    input  [3:0]  eth_rxd,
    output        eth_mdc,
    inout         eth_mdio,
    output        eth_rst_n
);

    // CLOCKS
    wire clk_mem, clk_core, sys_locked;
    wire clk_host, host_locked;
    wire clk_eth_tx, clk_eth_tx90, eth_locked;
    wire clk_link, clk_eth_rx;

    clock_plan u_clocks (
        .clk_osc(clk_osc), .usb_clkout(usb_clkout), .eth_refclk(eth_refclk),
        .clk_mem(clk_mem), .clk_core(clk_core), .sys_locked(sys_locked),
        .clk_host(clk_host), .host_locked(host_locked),
        .clk_eth_tx(clk_eth_tx), .clk_eth_tx90(clk_eth_tx90), .eth_locked(eth_locked)
    );

    // RESETS
    // Each domain reset is asserted asynchronously and released in its own clock. The link
    // domain is also held by the clock-loss detector, its registers only by the button and soft reset.
    wire [4:0] soft_reset;               // {ethrx, eth, core, mem, link}
    wire       link_hold_n;
    wire       board_n = rst_btn_n;
    wire rst_watch_n;                    // clock-loss detector and SDRAM state, kept through a memory soft reset
    wire rst_core_tables_n;              // core shifts and list counts, kept through a core soft reset
    wire rst_mem_n, rst_core_n, rst_host_n, rst_eth_n, rst_ethrx_n, rst_link_n, rst_link_regs_n;
    wire rst_phy_n;                      // PHY reset pin, timed in clk_mem
    /* verilator lint_off SYNCASYNCNET */
    wire rst_link_keep_n;                // link taps, offsets, trained flag and eye maps, from configuration to the first release
    /* verilator lint_on SYNCASYNCNET */
    wire rst_link_count_n;               // tap controller counters, as rst_link_regs_n

    reset_sync u_rst_mem   (.clk(clk_mem),    .rst_n(board_n & sys_locked & ~soft_reset[1]),  .rst_sync_n(rst_mem_n));
    reset_sync u_rst_watch (.clk(clk_mem),    .rst_n(board_n & sys_locked),                   .rst_sync_n(rst_watch_n));
    reset_sync u_rst_core  (.clk(clk_core),   .rst_n(board_n & sys_locked & ~soft_reset[2]),  .rst_sync_n(rst_core_n));
    reset_sync u_rst_ctab  (.clk(clk_core),   .rst_n(board_n & sys_locked),                   .rst_sync_n(rst_core_tables_n));
    reset_sync u_rst_host  (.clk(clk_host),   .rst_n(board_n & host_locked),                  .rst_sync_n(rst_host_n));
    // A PHY may stop eth_refclk, and with it clk_eth_tx, while it is in reset, so its reset is released
    // in clk_mem. The Ethernet TX domain then waits for that release and for the Ethernet PLL to relock.
    reset_sync u_rst_phy   (.clk(clk_mem),    .rst_n(board_n & sys_locked & ~soft_reset[3]),  .rst_sync_n(rst_phy_n));
    reset_sync u_rst_eth   (.clk(clk_eth_tx), .rst_n(rst_phy_n & eth_locked),                 .rst_sync_n(rst_eth_n));
    reset_sync u_rst_ethrx (.clk(clk_eth_rx), .rst_n(board_n & ~soft_reset[4]),               .rst_sync_n(rst_ethrx_n));
    reset_sync u_rst_link  (.clk(clk_link),   .rst_n(board_n & sys_locked & link_hold_n & ~soft_reset[0]),
                            .rst_sync_n(rst_link_n));
    reset_sync u_rst_lregs (.clk(clk_link),   .rst_n(board_n & ~soft_reset[0]),               .rst_sync_n(rst_link_regs_n));
    // The button reaches the link keep reset only until its first release after configuration,
    // so the trained taps, and with them the pin-to-FIFO latency, survive every later press.
    /* verilator lint_off PROCASSINIT */
    reg link_keep_done = 1'b0;           // power-up value, set once rst_link_keep_n is released
    /* verilator lint_on PROCASSINIT */
    // No reset, because an asynchronous clear from rst_link_keep_n would close a loop through it.
    always @(posedge clk_link)
        if (rst_link_keep_n)
            link_keep_done <= 1'b1;
    reset_sync u_rst_lkeep (.clk(clk_link),   .rst_n(board_n | link_keep_done),               .rst_sync_n(rst_link_keep_n));
    // Tap controller counters clear synchronously, so they take their own copy of the register reset.
    reset_sync u_rst_lcount (.clk(clk_link),  .rst_n(board_n & ~soft_reset[0]),               .rst_sync_n(rst_link_count_n));

    // SAMPLE LINK
    // The reset tap is the 11 taps that nextpnr-ecp5 sets for the ECLK_CENTERED mode of release 1.1.
    localparam [6:0] LINK_RESET_TAP = 7'd11;

    wire        eclk_stop, clkdiv_rst, link_beat, link_up;
    wire [35:0] rx_beat;
    wire [8:0]  dly_move, dly_dir;
    wire        dly_loadn, link_trained;

    // Probes read by the testbench through hierarchical names, not used in the design.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        link_lost;
    wire [1:0]  lat_probe;
    wire        ld_last;
    wire [1:0]  core_window_started, core_window_done, core_grid_sent, core_dropped, core_list_error;
    /* verilator lint_on UNUSEDSIGNAL */

    lnk_gearbox #(.RESET_TAP(LINK_RESET_TAP)) u_gearbox (
        .lnk_clk(lnk_clk_p), .lnk_data(lnk_d_p), .eclk_stop(eclk_stop), .clkdiv_rst(clkdiv_rst),
        .dly_move(dly_move), .dly_dir(dly_dir), .dly_loadn(dly_loadn),
        .clk_link(clk_link), .rx_beat(rx_beat)
    );

    clk_loss u_clk_loss (
        .clk(clk_mem), .rst_n(rst_watch_n), .link_beat(link_beat), .link_hold_n(link_hold_n),
        .eclk_stop(eclk_stop), .clkdiv_rst(clkdiv_rst), .link_up(link_up), .lost_event(link_lost)
    );

    wire        link_rb_req, link_rb_we, link_rb_ack;
    wire [13:0] link_rb_addr;
    wire [31:0] link_rb_wdata, link_rb_rdata;

    wire        arm_req, arm_ack, arm_seen;
    wire [18:0] arm_start;
    wire [4:0]  arm_period;
    wire [3:0]  arm_offset;
    wire [16:0] arm_len;
    wire [31:0] arm_occasion;

    wire        cap_up;
    wire        cap_a_valid, cap_a_ready, cap_a_sow, cap_a_eow, cap_a_err, cap_a_abort;
    wire        cap_b_valid, cap_b_ready, cap_b_sow, cap_b_eow, cap_b_err, cap_b_abort;
    wire        cap_a_train, cap_b_train;
    wire [63:0] cap_a_data, cap_b_data;
    wire [5:0]  cap_a_gap, cap_b_gap;
    wire        mem_locked, mem_marker, mem_time, mem_time_valid;
    wire [9:0]  mem_sfn;
    wire [18:0] mem_fpos;

    link_rx #(.RESET_TAP(LINK_RESET_TAP)) u_link (
        .clk_link(clk_link), .rst_link_n(rst_link_n), .rst_regs_n(rst_link_regs_n),
        .rst_keep_n(rst_link_keep_n), .rst_count_n(rst_link_count_n),
        .rx_beat(rx_beat), .link_beat(link_beat), .lat_probe(lat_probe),
        .trained(link_trained), .dly_move(dly_move), .dly_dir(dly_dir), .dly_loadn(dly_loadn),
        .rb_req(link_rb_req), .rb_we(link_rb_we), .rb_addr(link_rb_addr), .rb_wdata(link_rb_wdata),
        .rb_ack(link_rb_ack), .rb_rdata(link_rb_rdata),
        .clk_mem(clk_mem), .rst_mem_n(rst_mem_n),
        .arm_req(arm_req), .arm_start_fpos(arm_start), .arm_sfn_period(arm_period),
        .arm_sfn_offset(arm_offset), .arm_win_len(arm_len), .arm_occasion(arm_occasion),
        .arm_ack(arm_ack), .arm_seen(arm_seen),
        .cap_up(cap_up),
        .cap_a_valid(cap_a_valid), .cap_a_ready(cap_a_ready), .cap_a_data(cap_a_data),
        .cap_a_sow(cap_a_sow), .cap_a_eow(cap_a_eow), .cap_a_err(cap_a_err), .cap_a_gap(cap_a_gap),
        .cap_a_abort(cap_a_abort), .cap_a_train(cap_a_train), .cap_a_count(),
        .cap_b_valid(cap_b_valid), .cap_b_ready(cap_b_ready), .cap_b_data(cap_b_data),
        .cap_b_sow(cap_b_sow), .cap_b_eow(cap_b_eow), .cap_b_err(cap_b_err), .cap_b_gap(cap_b_gap),
        .cap_b_abort(cap_b_abort), .cap_b_train(cap_b_train), .cap_b_count(),
        .mem_locked(mem_locked), .mem_marker(mem_marker), .mem_time(mem_time), .mem_sfn(mem_sfn),
        .mem_fpos(mem_fpos), .mem_time_valid(mem_time_valid)
    );

    // SPEED BRIDGE
    wire        mem_rb_req, mem_rb_we, mem_rb_ack;
    wire [13:0] mem_rb_addr;
    wire [31:0] mem_rb_wdata, mem_rb_rdata;
    wire        ld_valid, ld_ready;
    wire [31:0] ld_data;

    wire        rp0_valid, rp0_ready, rp0_ant, rp0_sow, rp0_eow, rp0_pass;
    wire        rp1_valid, rp1_ready, rp1_ant, rp1_sow, rp1_eow, rp1_pass;
    wire [31:0] rp0_data, rp1_data;
    wire        desc_valid, desc_ready, desc_h_bank, desc_source, desc_zero_filled, desc_drops;
    wire        desc_trained;
    wire        rp0_cut, rp1_cut;
    wire [31:0] mem_drops_gray;
    wire [15:0] desc_drop_count;
    wire [31:0] desc_occasion;
    wire [9:0]  desc_sfn;
    wire [3:0]  desc_subframe;
    wire [1:0]  desc_format;
    wire [12:0] desc_band_start;
    wire [2:0]  desc_occ_index;
    wire [1:0]  desc_occ_log2;
    wire [16:0] desc_win_len, desc_p2_start, desc_p2_len;
    wire [15:0] desc_link_err;
    wire [51:0] desc_freq;

    wire        sda_cke_c, sda_dq_oe, sdb_cke_c, sdb_dq_oe;
    wire [3:0]  sda_cmd, sdb_cmd, sda_dqm_c, sdb_dqm_c;
    wire [1:0]  sda_ba_c, sdb_ba_c;
    wire [12:0] sda_a_c, sdb_a_c;
    wire [31:0] sda_dq_out, sda_dq_in, sdb_dq_out, sdb_dq_in;
    wire        sda_tap_move, sda_tap_dir, sda_tap_loadn, sdb_tap_move, sdb_tap_dir, sdb_tap_loadn;

    bridge u_bridge (
        .clk_mem(clk_mem), .rst_mem_n(rst_mem_n), .rst_chip_n(rst_watch_n),
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .clk_host(clk_host), .rst_host_n(rst_host_n),
        .rb_req(mem_rb_req), .rb_we(mem_rb_we), .rb_addr(mem_rb_addr), .rb_wdata(mem_rb_wdata),
        .rb_ack(mem_rb_ack), .rb_rdata(mem_rb_rdata),
        .lnk_locked(mem_locked), .lnk_marker(mem_marker), .lnk_time(mem_time),
        .lnk_time_valid(mem_time_valid), .lnk_fpos(mem_fpos), .lnk_sfn(mem_sfn),
        .lnk_trained(link_trained),
        .arm_req(arm_req), .arm_start(arm_start), .arm_period(arm_period), .arm_offset(arm_offset),
        .arm_len(arm_len), .arm_occasion(arm_occasion), .arm_ack(arm_ack), .arm_seen(arm_seen),
        .cap_a_up(cap_up), .cap_a_valid(cap_a_valid), .cap_a_ready(cap_a_ready), .cap_a_data(cap_a_data),
        .cap_a_sow(cap_a_sow), .cap_a_eow(cap_a_eow), .cap_a_err(cap_a_err), .cap_a_gap(cap_a_gap),
        .cap_a_abort(cap_a_abort), .cap_a_train(cap_a_train),
        .cap_b_up(cap_up), .cap_b_valid(cap_b_valid), .cap_b_ready(cap_b_ready), .cap_b_data(cap_b_data),
        .cap_b_sow(cap_b_sow), .cap_b_eow(cap_b_eow), .cap_b_err(cap_b_err), .cap_b_gap(cap_b_gap),
        .cap_b_abort(cap_b_abort), .cap_b_train(cap_b_train),
        .load_valid(ld_valid), .load_ready(ld_ready), .load_data(ld_data),
        .rep0_valid(rp0_valid), .rep0_ready(rp0_ready), .rep0_data(rp0_data), .rep0_ant(rp0_ant),
        .rep0_sow(rp0_sow), .rep0_eow(rp0_eow), .rep0_pass(rp0_pass), .rep0_cut(rp0_cut),
        .rep1_valid(rp1_valid), .rep1_ready(rp1_ready), .rep1_data(rp1_data), .rep1_ant(rp1_ant),
        .rep1_sow(rp1_sow), .rep1_eow(rp1_eow), .rep1_pass(rp1_pass), .rep1_cut(rp1_cut),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_occasion(desc_occasion),
        .desc_sfn(desc_sfn), .desc_subframe(desc_subframe), .desc_format(desc_format),
        .desc_band_start(desc_band_start), .desc_occ_index(desc_occ_index), .desc_occ_log2(desc_occ_log2),
        .desc_h_bank(desc_h_bank), .desc_win_len(desc_win_len),
        .desc_p2_start(desc_p2_start), .desc_p2_len(desc_p2_len), .desc_link_err(desc_link_err),
        .desc_source(desc_source), .desc_zero_filled(desc_zero_filled), .desc_drops(desc_drops),
        .desc_drop_count(desc_drop_count), .desc_trained(desc_trained), .desc_freq(desc_freq),
        .drops_gray(mem_drops_gray),
        .sda_cke(sda_cke_c), .sda_cmd(sda_cmd), .sda_ba(sda_ba_c), .sda_a(sda_a_c), .sda_dqm(sda_dqm_c),
        .sda_dq_out(sda_dq_out), .sda_dq_oe(sda_dq_oe), .sda_dq_in(sda_dq_in),
        .sdb_cke(sdb_cke_c), .sdb_cmd(sdb_cmd), .sdb_ba(sdb_ba_c), .sdb_a(sdb_a_c), .sdb_dqm(sdb_dqm_c),
        .sdb_dq_out(sdb_dq_out), .sdb_dq_oe(sdb_dq_oe), .sdb_dq_in(sdb_dq_in),
        .sda_tap_move(sda_tap_move), .sda_tap_dir(sda_tap_dir), .sda_tap_loadn(sda_tap_loadn),
        .sdb_tap_move(sdb_tap_move), .sdb_tap_dir(sdb_tap_dir), .sdb_tap_loadn(sdb_tap_loadn)
    );

    sdram_io u_sda_io (
        .clk_mem(clk_mem),
        .cke(sda_cke_c), .cmd(sda_cmd), .ba(sda_ba_c), .a(sda_a_c), .dqm(sda_dqm_c),
        .dq_out(sda_dq_out), .dq_oe(sda_dq_oe), .dq_in(sda_dq_in),
        .sdram_clk(sda_clk), .sdram_cke(sda_cke), .sdram_cs_n(sda_cs_n), .sdram_ras_n(sda_ras_n),
        .sdram_cas_n(sda_cas_n), .sdram_we_n(sda_we_n), .sdram_ba(sda_ba), .sdram_a(sda_a),
        .sdram_dqm(sda_dqm), .sdram_dq(sda_dq),
        .clk_tap_move(sda_tap_move), .clk_tap_dir(sda_tap_dir), .clk_tap_loadn(sda_tap_loadn)
    );

    sdram_io u_sdb_io (
        .clk_mem(clk_mem),
        .cke(sdb_cke_c), .cmd(sdb_cmd), .ba(sdb_ba_c), .a(sdb_a_c), .dqm(sdb_dqm_c),
        .dq_out(sdb_dq_out), .dq_oe(sdb_dq_oe), .dq_in(sdb_dq_in),
        .sdram_clk(sdb_clk), .sdram_cke(sdb_cke), .sdram_cs_n(sdb_cs_n), .sdram_ras_n(sdb_ras_n),
        .sdram_cas_n(sdb_cas_n), .sdram_we_n(sdb_we_n), .sdram_ba(sdb_ba), .sdram_a(sdb_a),
        .sdram_dqm(sdb_dqm), .sdram_dq(sdb_dq),
        .clk_tap_move(sdb_tap_move), .clk_tap_dir(sdb_tap_dir), .clk_tap_loadn(sdb_tap_loadn)
    );

    // CORE
    wire        core_rb_req, core_rb_we, core_rb_ack;
    wire [13:0] core_rb_addr;
    wire [31:0] core_rb_wdata, core_rb_rdata;
    wire        trc_host_req, trc_host_we, trc_host_ack;
    wire [13:0] trc_host_addr;
    wire [31:0] trc_host_wdata, trc_host_rdata;
    wire        trc_req, trc_we, trc_ack;
    wire [13:0] trc_addr;
    wire [31:0] trc_wdata, trc_rdata;
    wire [7:0]   probe_valid;
    wire [575:0] probe_data;
    wire [2:0]   probe_view;

    wire        grid_valid, grid_ready, grid_first, grid_last;
    wire [31:0] grid_data, grid_occasion;
    wire [9:0]  grid_sfn;
    wire [3:0]  grid_subframe;
    wire [1:0]  grid_format, grid_antenna;
    wire [7:0]  grid_exponent;
    wire [15:0] grid_flags, grid_link_err, grid_drops;
    wire [12:0] grid_freq;
    wire [10:0] grid_band_start;
    wire [2:0]  grid_occ_index;
    wire [1:0]  grid_occ_log2;

    prach_core u_core (
        .clk(clk_core), .rst_n(rst_core_n), .rst_tables_n(rst_core_tables_n),
        .rp0_valid(rp0_valid), .rp0_ready(rp0_ready), .rp0_data(rp0_data), .rp0_ant(rp0_ant),
        .rp0_sow(rp0_sow), .rp0_eow(rp0_eow), .rp0_pass(rp0_pass), .rp0_cut(rp0_cut),
        .rp1_valid(rp1_valid), .rp1_ready(rp1_ready), .rp1_data(rp1_data), .rp1_ant(rp1_ant),
        .rp1_sow(rp1_sow), .rp1_eow(rp1_eow), .rp1_pass(rp1_pass), .rp1_cut(rp1_cut),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_occasion(desc_occasion),
        .desc_sfn(desc_sfn), .desc_subframe(desc_subframe), .desc_format(desc_format),
        .desc_band_start(desc_band_start), .desc_occ_index(desc_occ_index), .desc_occ_log2(desc_occ_log2),
        .desc_h_bank(desc_h_bank), .desc_win_len(desc_win_len),
        .desc_p2_start(desc_p2_start), .desc_p2_len(desc_p2_len), .desc_link_err(desc_link_err),
        .desc_source(desc_source), .desc_zero_filled(desc_zero_filled), .desc_drops(desc_drops),
        .desc_drop_count(desc_drop_count), .desc_trained(desc_trained), .desc_freq(desc_freq),
        .grid_valid(grid_valid), .grid_ready(grid_ready), .grid_data(grid_data),
        .grid_first(grid_first), .grid_last(grid_last), .grid_occasion(grid_occasion),
        .grid_sfn(grid_sfn), .grid_subframe(grid_subframe), .grid_format(grid_format),
        .grid_antenna(grid_antenna), .grid_exponent(grid_exponent), .grid_flags(grid_flags),
        .grid_band_start(grid_band_start), .grid_occ_index(grid_occ_index), .grid_occ_log2(grid_occ_log2),
        .grid_link_err(grid_link_err), .grid_drops(grid_drops), .grid_freq(grid_freq),
        .rb_req(core_rb_req), .rb_we(core_rb_we), .rb_addr(core_rb_addr), .rb_wdata(core_rb_wdata),
        .rb_ack(core_rb_ack), .rb_rdata(core_rb_rdata),
        .rb5_req(trc_host_req), .rb5_we(trc_host_we), .rb5_addr(trc_host_addr),
        .rb5_wdata(trc_host_wdata), .rb5_ack(trc_host_ack), .rb5_rdata(trc_host_rdata),
        .trace_rb_req(trc_req), .trace_rb_we(trc_we), .trace_rb_addr(trc_addr),
        .trace_rb_wdata(trc_wdata), .trace_rb_ack(trc_ack), .trace_rb_rdata(trc_rdata),
        .probe_view(probe_view), .probe_valid(probe_valid), .probe_data(probe_data),
        .window_started(core_window_started), .window_done(core_window_done),
        .grid_sent(core_grid_sent), .occasion_dropped(core_dropped), .list_error(core_list_error),
        .active_bank()
    );

    trace u_trace (
        .clk(clk_core), .rst_n(rst_core_n), .probe_data(probe_data), .probe_valid(probe_valid),
        .probe_view(probe_view), .rb_req(trc_req), .rb_we(trc_we), .rb_addr(trc_addr), .rb_wdata(trc_wdata),
        .rb_ack(trc_ack), .rb_rdata(trc_rdata)
    );

    // HOST BRIDGE
    wire [7:0] usb_d_o;
    wire [7:0] usb_d_release;
    wire [7:0] usb_d_in;
    wire       eth_rb_req, eth_rb_we, eth_rb_ack;
    wire [13:0] eth_rb_addr;
    wire [31:0] eth_rb_wdata, eth_rb_rdata;

    // The pad enables come straight from their I/O cell registers, because an inferred tristate
    // would put an inverter between them.
    genvar usb_bit;
    generate
        for (usb_bit = 0; usb_bit < 8; usb_bit = usb_bit + 1) begin : g_usb_d
            BB u_pad (.I(usb_d_o[usb_bit]), .T(usb_d_release[usb_bit]), .O(usb_d_in[usb_bit]),
                      .B(usb_d[usb_bit]));
        end
    endgenerate

    host_top u_host (
        .clk_host(clk_host), .rst_host_n(rst_host_n),
        .usb_d_i(usb_d_in), .usb_d_o(usb_d_o), .usb_d_oe(), .usb_d_release(usb_d_release),
        .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
        .soft_reset(soft_reset), .sys_locked(sys_locked), .eth_locked(eth_locked),
        .link_clock_ok(link_up), .mem_drops_gray(mem_drops_gray),
        .ld_valid(ld_valid), .ld_ready(ld_ready), .ld_data(ld_data), .ld_last(ld_last),
        .clk_link(clk_link), .rst_link_n(rst_link_regs_n),
        .link_rb_req(link_rb_req), .link_rb_we(link_rb_we), .link_rb_addr(link_rb_addr),
        .link_rb_wdata(link_rb_wdata), .link_rb_ack(link_rb_ack), .link_rb_rdata(link_rb_rdata),
        .clk_mem(clk_mem), .rst_mem_n(rst_mem_n),
        .mem_rb_req(mem_rb_req), .mem_rb_we(mem_rb_we), .mem_rb_addr(mem_rb_addr),
        .mem_rb_wdata(mem_rb_wdata), .mem_rb_ack(mem_rb_ack), .mem_rb_rdata(mem_rb_rdata),
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .core_rb_req(core_rb_req), .core_rb_we(core_rb_we), .core_rb_addr(core_rb_addr),
        .core_rb_wdata(core_rb_wdata), .core_rb_ack(core_rb_ack), .core_rb_rdata(core_rb_rdata),
        .trace_rb_req(trc_host_req), .trace_rb_we(trc_host_we), .trace_rb_addr(trc_host_addr),
        .trace_rb_wdata(trc_host_wdata), .trace_rb_ack(trc_host_ack), .trace_rb_rdata(trc_host_rdata),
        .clk_eth(clk_eth_tx), .rst_eth_n(rst_eth_n),
        .eth_rb_req(eth_rb_req), .eth_rb_we(eth_rb_we), .eth_rb_addr(eth_rb_addr),
        .eth_rb_wdata(eth_rb_wdata), .eth_rb_ack(eth_rb_ack), .eth_rb_rdata(eth_rb_rdata)
    );

    // ETHERNET
    wire [7:0] gmii_tx_d, gmii_rx_d;
    wire       gmii_tx_en, gmii_tx_er, gmii_rx_dv, gmii_rx_er;
    wire       mdio_o, mdio_oe;
    wire       rx_delay_loadn, rx_delay_move, rx_delay_direction;

    assign eth_mdio  = mdio_oe ? mdio_o : 1'bz;
    assign eth_rst_n = rst_phy_n;

    eth_top u_eth (
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .grid_valid(grid_valid), .grid_ready(grid_ready), .grid_data(grid_data),
        .grid_first(grid_first), .grid_last(grid_last), .grid_occasion(grid_occasion),
        .grid_sfn(grid_sfn), .grid_subframe(grid_subframe), .grid_format(grid_format),
        .grid_antenna(grid_antenna), .grid_exponent(grid_exponent), .grid_flags(grid_flags),
        .grid_band_start(grid_band_start), .grid_occ_index(grid_occ_index), .grid_occ_log2(grid_occ_log2),
        .grid_link_err(grid_link_err), .grid_drops(grid_drops), .grid_freq(grid_freq),
        .clk_eth(clk_eth_tx), .rst_eth_n(rst_eth_n),
        .gmii_tx_d(gmii_tx_d), .gmii_tx_en(gmii_tx_en), .gmii_tx_er(gmii_tx_er),
        .rb_req(eth_rb_req), .rb_we(eth_rb_we), .rb_addr(eth_rb_addr), .rb_wdata(eth_rb_wdata),
        .rb_ack(eth_rb_ack), .rb_rdata(eth_rb_rdata),
        .mdc(eth_mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(eth_mdio),
        .clk_eth_rx(clk_eth_rx), .rst_ethrx_n(rst_ethrx_n),
        .gmii_rx_d(gmii_rx_d), .gmii_rx_dv(gmii_rx_dv), .gmii_rx_er(gmii_rx_er),
        .rx_delay_loadn(rx_delay_loadn), .rx_delay_move(rx_delay_move),
        .rx_delay_direction(rx_delay_direction)
    );

    rgmii_io u_rgmii (
        .clk_eth_tx(clk_eth_tx), .clk_eth_tx90(clk_eth_tx90),
        .tx_d(gmii_tx_d), .tx_en(gmii_tx_en), .tx_er(gmii_tx_er),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
        .clk_eth_rx(clk_eth_rx), .rx_d(gmii_rx_d), .rx_dv(gmii_rx_dv), .rx_er(gmii_rx_er),
        .rx_delay_loadn(rx_delay_loadn), .rx_delay_move(rx_delay_move),
        .rx_delay_direction(rx_delay_direction)
    );

    // STATUS LEDS
    assign led = {link_up, mem_locked, eth_locked, sys_locked};

endmodule
