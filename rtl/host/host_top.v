// Host bridge: USB FIFO, command parser, register crossings and load stream.
module host_top (
    input         clk_host,
    input         rst_host_n,

    // USB FIFO pins, tristate at the top level
    input  [7:0]  usb_d_i,
    output [7:0]  usb_d_o,
    output        usb_d_oe,
    output [7:0]  usb_d_release,
    input         usb_rxf_n,
    input         usb_txe_n,
    output        usb_rd_n,
    output        usb_wr_n,
    output        usb_oe_n,
    output        usb_siwu_n,

    // soft resets and status
    output [4:0]  soft_reset,
    input         sys_locked,
    input         eth_locked,
    input         link_clock_ok,
    input  [31:0] mem_drops_gray,

    // sample file load, clk_host
    output        ld_valid,
    input         ld_ready,
    output [31:0] ld_data,
    output        ld_last,

    // target 1, link
    input         clk_link,
    input         rst_link_n,
    output        link_rb_req,
    output        link_rb_we,
    output [13:0] link_rb_addr,
    output [31:0] link_rb_wdata,
    input         link_rb_ack,
    input  [31:0] link_rb_rdata,

    // target 2, memory
    input         clk_mem,
    input         rst_mem_n,
    output        mem_rb_req,
    output        mem_rb_we,
    output [13:0] mem_rb_addr,
    output [31:0] mem_rb_wdata,
    input         mem_rb_ack,
    input  [31:0] mem_rb_rdata,

    // targets 3 and 5, core and trace
    input         clk_core,
    input         rst_core_n,
    output        core_rb_req,
    output        core_rb_we,
    output [13:0] core_rb_addr,
    output [31:0] core_rb_wdata,
    input         core_rb_ack,
    input  [31:0] core_rb_rdata,
    output        trace_rb_req,
    output        trace_rb_we,
    output [13:0] trace_rb_addr,
    output [31:0] trace_rb_wdata,
    input         trace_rb_ack,
    input  [31:0] trace_rb_rdata,

    // target 4, Ethernet
    input         clk_eth,
    input         rst_eth_n,
    output        eth_rb_req,
    output        eth_rb_we,
    output [13:0] eth_rb_addr,
    output [31:0] eth_rb_wdata,
    input         eth_rb_ack,
    input  [31:0] eth_rb_rdata
);

    // USB FIFO
    wire       rx_valid;
    wire       rx_ready;
    wire [7:0] rx_data;
    wire       tx_valid;
    wire       tx_ready;
    wire [7:0] tx_data;

    host_usb u_usb (
        .clk(clk_host), .rst_n(rst_host_n),
        .usb_d_i(usb_d_i), .usb_d_o(usb_d_o), .usb_d_oe(usb_d_oe), .usb_d_release(usb_d_release),
        .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n),
        .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data));

    // COMMAND PARSER
    wire [5:0]   tgt_up;
    wire [5:0]   tgt_idle;
    // The netlist smoke test reads tgt_start, which synthesis otherwise folds into the target
    // decodes since the self-test memories share it.
    (* keep *)
    wire [5:0]   tgt_start;
    wire         tgt_we;
    wire [13:0]  tgt_addr;
    wire [31:0]  tgt_wdata;
    wire [5:0]   tgt_done;
    wire [191:0] tgt_rdata;
    wire         ev_timeout;
    wire         ev_refused;
    wire [31:0]  ev_address;

    host_cmd u_cmd (
        .clk(clk_host), .rst_n(rst_host_n),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data),
        .tgt_up(tgt_up), .tgt_idle(tgt_idle), .tgt_start(tgt_start), .tgt_we(tgt_we),
        .tgt_addr(tgt_addr), .tgt_wdata(tgt_wdata), .tgt_done(tgt_done), .tgt_rdata(tgt_rdata),
        .ld_valid(ld_valid), .ld_ready(ld_ready), .ld_data(ld_data), .ld_last(ld_last),
        .ev_timeout(ev_timeout), .ev_refused(ev_refused), .ev_address(ev_address));

    // TARGET 0, HOST REGISTERS
    host_regs u_regs (
        .clk(clk_host), .rst_n(rst_host_n),
        .rb_req(tgt_start[0]), .rb_we(tgt_we), .rb_addr(tgt_addr), .rb_wdata(tgt_wdata),
        .rb_ack(tgt_done[0]), .rb_rdata(tgt_rdata[31:0]),
        .soft_reset(soft_reset), .sys_locked(sys_locked), .eth_locked(eth_locked),
        .link_clock_ok(link_clock_ok), .target_up(tgt_up[5:1]), .mem_drops_gray(mem_drops_gray),
        .ev_timeout(ev_timeout), .ev_refused(ev_refused), .ev_address(ev_address));

    assign tgt_up[0]   = 1'b1;
    assign tgt_idle[0] = 1'b1;

    // TARGETS 1 TO 5, CROSSINGS
    host_xing u_link (
        .clk_host(clk_host), .rst_host_n(rst_host_n), .up(tgt_up[1]), .idle(tgt_idle[1]),
        .start(tgt_start[1]), .start_we(tgt_we), .start_addr(tgt_addr), .start_wdata(tgt_wdata),
        .done(tgt_done[1]), .done_rdata(tgt_rdata[63:32]),
        .clk_target(clk_link), .rst_target_n(rst_link_n),
        .rb_req(link_rb_req), .rb_we(link_rb_we), .rb_addr(link_rb_addr), .rb_wdata(link_rb_wdata),
        .rb_ack(link_rb_ack), .rb_rdata(link_rb_rdata));

    host_xing u_mem (
        .clk_host(clk_host), .rst_host_n(rst_host_n), .up(tgt_up[2]), .idle(tgt_idle[2]),
        .start(tgt_start[2]), .start_we(tgt_we), .start_addr(tgt_addr), .start_wdata(tgt_wdata),
        .done(tgt_done[2]), .done_rdata(tgt_rdata[95:64]),
        .clk_target(clk_mem), .rst_target_n(rst_mem_n),
        .rb_req(mem_rb_req), .rb_we(mem_rb_we), .rb_addr(mem_rb_addr), .rb_wdata(mem_rb_wdata),
        .rb_ack(mem_rb_ack), .rb_rdata(mem_rb_rdata));

    host_xing u_core (
        .clk_host(clk_host), .rst_host_n(rst_host_n), .up(tgt_up[3]), .idle(tgt_idle[3]),
        .start(tgt_start[3]), .start_we(tgt_we), .start_addr(tgt_addr), .start_wdata(tgt_wdata),
        .done(tgt_done[3]), .done_rdata(tgt_rdata[127:96]),
        .clk_target(clk_core), .rst_target_n(rst_core_n),
        .rb_req(core_rb_req), .rb_we(core_rb_we), .rb_addr(core_rb_addr), .rb_wdata(core_rb_wdata),
        .rb_ack(core_rb_ack), .rb_rdata(core_rb_rdata));

    host_xing u_eth (
        .clk_host(clk_host), .rst_host_n(rst_host_n), .up(tgt_up[4]), .idle(tgt_idle[4]),
        .start(tgt_start[4]), .start_we(tgt_we), .start_addr(tgt_addr), .start_wdata(tgt_wdata),
        .done(tgt_done[4]), .done_rdata(tgt_rdata[159:128]),
        .clk_target(clk_eth), .rst_target_n(rst_eth_n),
        .rb_req(eth_rb_req), .rb_we(eth_rb_we), .rb_addr(eth_rb_addr), .rb_wdata(eth_rb_wdata),
        .rb_ack(eth_rb_ack), .rb_rdata(eth_rb_rdata));

    host_xing u_trace (
        .clk_host(clk_host), .rst_host_n(rst_host_n), .up(tgt_up[5]), .idle(tgt_idle[5]),
        .start(tgt_start[5]), .start_we(tgt_we), .start_addr(tgt_addr), .start_wdata(tgt_wdata),
        .done(tgt_done[5]), .done_rdata(tgt_rdata[191:160]),
        .clk_target(clk_core), .rst_target_n(rst_core_n),
        .rb_req(trace_rb_req), .rb_we(trace_rb_we), .rb_addr(trace_rb_addr), .rb_wdata(trace_rb_wdata),
        .rb_ack(trace_rb_ack), .rb_rdata(trace_rb_rdata));

endmodule
