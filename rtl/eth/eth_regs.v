// Ethernet registers (target 4): addresses, ports, counters, MDIO.
module eth_regs (
    input             clk,
    input             rst_n,

    input             rb_req,
    input             rb_we,
    input      [13:0] rb_addr,
    input      [31:0] rb_wdata,
    output reg        rb_ack,
    output reg [31:0] rb_rdata,

    output reg        enable,
    output reg [47:0] dst_mac,
    output reg [47:0] src_mac,
    output reg [31:0] src_ip,
    output reg [31:0] dst_ip,
    output reg [15:0] src_port,
    output reg [15:0] dst_port,

    input             tx_busy,
    input             grid_up,
    input             rx_up,
    input             ev_frame,
    input             ev_grid,
    input             ev_drop,
    input             ev_cut,
    input      [31:0] rx_good,
    input      [31:0] rx_bad,

    output            mdio_start,
    output     [1:0]  mdio_op,
    output     [4:0]  mdio_phy,
    output     [4:0]  mdio_register,
    output     [15:0] mdio_wdata,
    input             mdio_busy,
    input      [15:0] mdio_rdata
);

    // REGISTER MAP
    localparam [13:0] ETH_CTRL        = 14'h000;
    localparam [13:0] ETH_STATUS      = 14'h001;
    localparam [13:0] ETH_DST_MAC_HI  = 14'h002;
    localparam [13:0] ETH_DST_MAC_LO  = 14'h003;
    localparam [13:0] ETH_SRC_MAC_HI  = 14'h004;
    localparam [13:0] ETH_SRC_MAC_LO  = 14'h005;
    localparam [13:0] ETH_SRC_IP      = 14'h006;
    localparam [13:0] ETH_DST_IP      = 14'h007;
    localparam [13:0] ETH_PORTS       = 14'h008;
    localparam [13:0] ETH_TX_FRAMES   = 14'h009;
    localparam [13:0] ETH_TX_GRIDS    = 14'h00A;
    localparam [13:0] ETH_TX_DROPPED  = 14'h00B;
    localparam [13:0] ETH_TX_CUT      = 14'h00C;
    localparam [13:0] ETH_RX_GOOD     = 14'h00D;
    localparam [13:0] ETH_RX_BAD      = 14'h00E;
    localparam [13:0] ETH_MDIO_CMD    = 14'h010;
    localparam [13:0] ETH_MDIO_STATUS = 14'h011;

    wire write = rb_req & rb_we;

    // SETTINGS
    reg [31:0] mdio_cmd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable   <= 1'b0;
            dst_mac  <= 48'h02_00_00_00_00_02;
            src_mac  <= 48'h02_00_00_00_00_01;
            src_ip   <= {8'd192, 8'd168, 8'd1, 8'd10};
            dst_ip   <= {8'd192, 8'd168, 8'd1, 8'd1};
            src_port <= 16'd50000;
            dst_port <= 16'd50000;
            mdio_cmd <= 32'd0;
        end else if (write) begin
            case (rb_addr)
                ETH_CTRL:       enable         <= rb_wdata[0];
                ETH_DST_MAC_HI: dst_mac[47:32] <= rb_wdata[15:0];
                ETH_DST_MAC_LO: dst_mac[31:0]  <= rb_wdata;
                ETH_SRC_MAC_HI: src_mac[47:32] <= rb_wdata[15:0];
                ETH_SRC_MAC_LO: src_mac[31:0]  <= rb_wdata;
                ETH_SRC_IP:     src_ip         <= rb_wdata;
                ETH_DST_IP:     dst_ip         <= rb_wdata;
                ETH_PORTS:      {src_port, dst_port} <= rb_wdata;
                ETH_MDIO_CMD:   if (!mdio_busy) mdio_cmd <= rb_wdata;
                default: ;
            endcase
        end
    end

    // A command written while the previous one runs is ignored.
    assign mdio_start    = write && rb_addr == ETH_MDIO_CMD && !mdio_busy;
    assign mdio_op       = rb_wdata[29:28];
    assign mdio_phy      = rb_wdata[25:21];
    assign mdio_register = rb_wdata[20:16];
    assign mdio_wdata    = rb_wdata[15:0];

    // COUNTERS
    reg [31:0] frames;
    reg [31:0] grids;
    reg [31:0] dropped;
    reg [31:0] cut;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames  <= 32'd0;
            grids   <= 32'd0;
            dropped <= 32'd0;
            cut     <= 32'd0;
        end else begin
            frames  <= frames  + {31'd0, ev_frame};
            grids   <= grids   + {31'd0, ev_grid};
            dropped <= dropped + {31'd0, ev_drop};
            cut     <= cut     + {31'd0, ev_cut};
        end
    end

    // READ AND ACK
    // Reads take three cycles: address, one of eight words in each group of
    // eight, then the group. Writes are acknowledged on the next cycle.
    reg  [31:0] words [0:31];
    reg  [31:0] candidate [0:3];
    reg  [1:0]  read_q;
    reg         low_q;
    reg  [4:0]  index_q;
    reg  [1:0]  group_q;
    integer     n;

    always @(*) begin
        for (n = 0; n < 32; n = n + 1)
            words[n] = 32'd0;
        words[ETH_CTRL[4:0]]        = {31'd0, enable};
        words[ETH_STATUS[4:0]]      = {28'd0, mdio_busy, rx_up, grid_up, tx_busy};
        words[ETH_DST_MAC_HI[4:0]]  = {16'd0, dst_mac[47:32]};
        words[ETH_DST_MAC_LO[4:0]]  = dst_mac[31:0];
        words[ETH_SRC_MAC_HI[4:0]]  = {16'd0, src_mac[47:32]};
        words[ETH_SRC_MAC_LO[4:0]]  = src_mac[31:0];
        words[ETH_SRC_IP[4:0]]      = src_ip;
        words[ETH_DST_IP[4:0]]      = dst_ip;
        words[ETH_PORTS[4:0]]       = {src_port, dst_port};
        words[ETH_TX_FRAMES[4:0]]   = frames;
        words[ETH_TX_GRIDS[4:0]]    = grids;
        words[ETH_TX_DROPPED[4:0]]  = dropped;
        words[ETH_TX_CUT[4:0]]      = cut;
        words[ETH_RX_GOOD[4:0]]     = rx_good;
        words[ETH_RX_BAD[4:0]]      = rx_bad;
        words[ETH_MDIO_CMD[4:0]]    = mdio_cmd;
        words[ETH_MDIO_STATUS[4:0]] = {mdio_busy, 15'd0, mdio_rdata};
    end

    always @(posedge clk) begin
        for (n = 0; n < 4; n = n + 1)
            candidate[n] <= low_q ? words[{n[1:0], index_q[2:0]}] : 32'd0;
        group_q <= index_q[4:3];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q   <= 2'd0;
            low_q    <= 1'b0;
            index_q  <= 5'd0;
            rb_ack   <= 1'b0;
            rb_rdata <= 32'd0;
        end else begin
            read_q   <= {read_q[0], rb_req & ~rb_we};
            low_q    <= (rb_addr[13:5] == 9'd0);
            index_q  <= rb_addr[4:0];
            rb_ack   <= write | read_q[1];
            rb_rdata <= read_q[1] ? candidate[group_q] : 32'd0;
        end
    end

endmodule
