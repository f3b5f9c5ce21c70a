// Ethernet registers (target 4): addresses, ports, counters, MDIO, receive delay.
module eth_regs #(
    parameter [6:0] RX_DELAY_RESET = 7'd39
) (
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
    input      [15:0] mdio_rdata,

    output reg        rx_delay_loadn,
    output reg        rx_delay_move,
    output reg        rx_delay_direction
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
    localparam [13:0] ETH_RX_DELAY    = 14'h012;

    // BUS STAGE
    wire        req_q;
    wire        we_q;
    wire [13:0] addr_q;
    wire [31:0] wdata_q;

    rb_stage #(.DW(32)) u_bus (
        .clk(clk), .rst_n(rst_n), .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr),
        .rb_wdata(rb_wdata), .req_q(req_q), .we_q(we_q), .addr_q(addr_q), .wdata_q(wdata_q));

    wire write = req_q & we_q;

    // WRITE STROBES
    // One registered strobe per writable word, so the address compare and the register enables
    // are in different cycles. The data word holds until the next access.
    reg [9:0] write_at;             // CTRL, DST_MAC_HI, DST_MAC_LO, SRC_MAC_HI, SRC_MAC_LO, SRC_IP, DST_IP, PORTS, MDIO_CMD, RX_DELAY

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_at <= 10'd0;
        else
            write_at <= {10{write}} & {addr_q == ETH_RX_DELAY, addr_q == ETH_MDIO_CMD, addr_q == ETH_PORTS,
                                       addr_q == ETH_DST_IP, addr_q == ETH_SRC_IP, addr_q == ETH_SRC_MAC_LO,
                                       addr_q == ETH_SRC_MAC_HI, addr_q == ETH_DST_MAC_LO, addr_q == ETH_DST_MAC_HI,
                                       addr_q == ETH_CTRL};
    end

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
        end else begin
            if (write_at[0]) enable         <= wdata_q[0];
            if (write_at[1]) dst_mac[47:32] <= wdata_q[15:0];
            if (write_at[2]) dst_mac[31:0]  <= wdata_q;
            if (write_at[3]) src_mac[47:32] <= wdata_q[15:0];
            if (write_at[4]) src_mac[31:0]  <= wdata_q;
            if (write_at[5]) src_ip         <= wdata_q;
            if (write_at[6]) dst_ip         <= wdata_q;
            if (write_at[7]) {src_port, dst_port} <= wdata_q;
            if (write_at[8] && !mdio_busy) mdio_cmd <= wdata_q;
        end
    end

    // MDIO COMMAND
    // The start is a flop of its own, set in the cycle that takes the command word, because it loads
    // the 64-bit MDIO frame. A command written while the previous one runs is ignored.
    reg mdio_hit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mdio_hit <= 1'b0;
        else
            mdio_hit <= write_at[8] && !mdio_busy;
    end

    assign mdio_start    = mdio_hit;
    assign mdio_op       = mdio_cmd[29:28];
    assign mdio_phy      = mdio_cmd[25:21];
    assign mdio_register = mdio_cmd[20:16];
    assign mdio_wdata    = mdio_cmd[15:0];

    // RECEIVE DELAY
    // The DELAYF cells cannot be read, so rx_tap follows them. While rx_tap differs from the setting,
    // every four cycles DIRECTION is set and then MOVE pulses, which steps all five cells by one tap.
    // A reset holds LOADN low, which reloads RX_DELAY_RESET into the cells.
    reg [6:0] rx_delay;
    reg [6:0] rx_tap;
    reg [1:0] step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_delay           <= RX_DELAY_RESET;
            rx_tap             <= RX_DELAY_RESET;
            step               <= 2'd0;
            rx_delay_loadn     <= 1'b0;
            rx_delay_move      <= 1'b0;
            rx_delay_direction <= 1'b0;
        end else begin
            rx_delay_loadn <= 1'b1;
            if (write_at[9])
                rx_delay <= wdata_q[6:0];
            case (step)
                2'd0:
                    if (rx_delay_loadn && rx_tap != rx_delay) begin
                        rx_delay_direction <= rx_tap > rx_delay;
                        step               <= 2'd1;
                    end
                2'd1: begin
                    rx_delay_move <= 1'b1;
                    step          <= 2'd2;
                end
                2'd2: begin
                    rx_delay_move <= 1'b0;
                    rx_tap        <= rx_delay_direction ? rx_tap - 7'd1 : rx_tap + 7'd1;
                    step          <= 2'd3;
                end
                default:
                    step <= 2'd0;
            endcase
        end
    end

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

    // READ, FIRST STAGE
    // One word of each group of eight is picked here and the group in the last stage.
    reg [31:0] pick_address;   // words 0x000 to 0x007
    reg [31:0] pick_count;     // words 0x008 to 0x00F
    reg [31:0] pick_mdio;      // words 0x010 to 0x017
    reg [1:0]  group_q;
    reg        mapped_q;
    reg        read_q;
    reg        busy_q;

    always @(posedge clk) begin
        case (addr_q[2:0])
            ETH_CTRL[2:0]:       pick_address <= {31'd0, enable};
            ETH_STATUS[2:0]:     pick_address <= {28'd0, mdio_busy, rx_up, grid_up, tx_busy};
            ETH_DST_MAC_HI[2:0]: pick_address <= {16'd0, dst_mac[47:32]};
            ETH_DST_MAC_LO[2:0]: pick_address <= dst_mac[31:0];
            ETH_SRC_MAC_HI[2:0]: pick_address <= {16'd0, src_mac[47:32]};
            ETH_SRC_MAC_LO[2:0]: pick_address <= src_mac[31:0];
            ETH_SRC_IP[2:0]:     pick_address <= src_ip;
            ETH_DST_IP[2:0]:     pick_address <= dst_ip;
            default:             pick_address <= 32'd0;
        endcase

        case (addr_q[2:0])
            ETH_PORTS[2:0]:      pick_count <= {src_port, dst_port};
            ETH_TX_FRAMES[2:0]:  pick_count <= frames;
            ETH_TX_GRIDS[2:0]:   pick_count <= grids;
            ETH_TX_DROPPED[2:0]: pick_count <= dropped;
            ETH_TX_CUT[2:0]:     pick_count <= cut;
            ETH_RX_GOOD[2:0]:    pick_count <= rx_good;
            ETH_RX_BAD[2:0]:     pick_count <= rx_bad;
            default:             pick_count <= 32'd0;
        endcase

        case (addr_q[2:0])
            ETH_MDIO_CMD[2:0]:    pick_mdio <= mdio_cmd;
            ETH_MDIO_STATUS[2:0]: pick_mdio <= {mdio_busy, 15'd0, mdio_rdata};
            ETH_RX_DELAY[2:0]:    pick_mdio <= {17'd0, rx_tap, 1'd0, rx_delay};
            default:              pick_mdio <= 32'd0;
        endcase

        group_q  <= addr_q[4:3];
        mapped_q <= addr_q[13:5] == 9'd0;
    end

    // READ, SECOND STAGE AND ACK
    reg [31:0] picked;

    always @(*) begin
        case (group_q)
            2'd0:    picked = pick_address;
            2'd1:    picked = pick_count;
            2'd2:    picked = pick_mdio;
            default: picked = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q   <= 1'b0;
            busy_q   <= 1'b0;
            rb_ack   <= 1'b0;
            rb_rdata <= 32'd0;
        end else begin
            read_q   <= req_q & ~we_q;
            busy_q   <= req_q;
            rb_ack   <= busy_q;
            rb_rdata <= (read_q & mapped_q) ? picked : 32'd0;
        end
    end

endmodule
