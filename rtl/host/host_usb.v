// FT232H-style 245 synchronous FIFO port, bytes in and out as streams.
module host_usb (
    input            clk,          // clk_host, in phase with usb_clkout
    input            rst_n,

    // pins
    input      [7:0] usb_d_i,
    output reg [7:0] usb_d_o,
    output reg       usb_d_oe,
    input            usb_rxf_n,
    input            usb_txe_n,
    output reg       usb_rd_n,
    output reg       usb_wr_n,
    output reg       usb_oe_n,
    output           usb_siwu_n,

    // received bytes
    output           rx_valid,
    input            rx_ready,
    output     [7:0] rx_data,

    // bytes to send
    input            tx_valid,
    output           tx_ready,
    input      [7:0] tx_data
);

    assign usb_siwu_n = 1'b1;

    // PIN REGISTERS
    reg       rxf_q;
    reg       txe_q;
    reg [7:0] din_q;
    reg       rd_q;      // usb_rd_n as it stood at the last edge

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rxf_q <= 1'b1;
            txe_q <= 1'b1;
            rd_q  <= 1'b1;
        end else begin
            rxf_q <= usb_rxf_n;
            txe_q <= usb_txe_n;
            rd_q  <= usb_rd_n;
        end
    end

    always @(posedge clk)
        din_q <= usb_d_i;

    // A byte left the chip at the last edge if RD# and RXF# were both low there.
    wire got = ~rd_q & ~rxf_q;

    // RECEIVE FIFO
    reg  [7:0] rx_mem [0:7];
    reg  [2:0] rx_wp;
    reg  [2:0] rx_rp;
    reg  [3:0] rx_count;
    wire       rx_pop = rx_valid & rx_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_wp    <= 3'd0;
            rx_rp    <= 3'd0;
            rx_count <= 4'd0;
        end else begin
            if (got)
                rx_wp <= rx_wp + 3'd1;
            if (rx_pop)
                rx_rp <= rx_rp + 3'd1;
            rx_count <= rx_count + {3'd0, got} - {3'd0, rx_pop};
        end
    end

    always @(posedge clk)
        if (got)
            rx_mem[rx_wp] <= din_q;

    assign rx_valid = (rx_count != 4'd0);
    assign rx_data  = rx_mem[rx_rp];

    // Up to two bytes can still arrive after RD# is raised, so reading
    // continues only while at least four entries are free.
    wire rx_room = (rx_count <= 4'd4);

    // BUS DIRECTION
    localparam [2:0] M_IDLE   = 3'd0;
    localparam [2:0] M_OE     = 3'd1;   // OE# low, one cycle before RD#
    localparam [2:0] M_READ   = 3'd2;
    localparam [2:0] M_TURN   = 3'd3;   // neither side drives
    localparam [2:0] M_SEND   = 3'd4;   // WR# low
    localparam [2:0] M_CHECK  = 3'd5;   // was the byte taken

    reg  [2:0] mode;
    reg        tx_full;
    reg        took;
    wire       tx_load = tx_valid & tx_ready;

    assign tx_ready = ~tx_full | ((mode == M_CHECK) & took);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode     <= M_IDLE;
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
            usb_wr_n <= 1'b1;
            usb_d_oe <= 1'b0;
            tx_full  <= 1'b0;
            took     <= 1'b0;
        end else begin
            if (tx_load)
                tx_full <= 1'b1;

            case (mode)
                M_IDLE: begin
                    if (tx_full && !txe_q) begin
                        usb_d_oe <= 1'b1;
                        mode     <= M_TURN;
                    end else if (!tx_full && !rxf_q && rx_room) begin
                        usb_oe_n <= 1'b0;
                        mode     <= M_OE;
                    end
                end

                M_OE: begin
                    usb_rd_n <= 1'b0;
                    mode     <= M_READ;
                end

                M_READ: begin
                    if (tx_full || !rx_room || rxf_q) begin
                        usb_rd_n <= 1'b1;
                        usb_oe_n <= 1'b1;
                        mode     <= M_IDLE;
                    end
                end

                // The chip has released the bus for a cycle, so our drivers are on.
                M_TURN: begin
                    if (tx_full && !txe_q) begin
                        usb_wr_n <= 1'b0;
                        mode     <= M_SEND;
                    end else if (!tx_full && !tx_valid) begin
                        usb_d_oe <= 1'b0;
                        mode     <= M_IDLE;
                    end
                end

                M_SEND: begin
                    took     <= ~usb_txe_n;
                    usb_wr_n <= 1'b1;
                    mode     <= M_CHECK;
                end

                M_CHECK: begin
                    if (took)
                        tx_full <= tx_load;
                    mode <= M_TURN;
                end

                default: mode <= M_IDLE;
            endcase
        end
    end

    // The byte is loaded only while WR# is high, so the chip never sees it change under WR#.
    always @(posedge clk)
        if (tx_load)
            usb_d_o <= tx_data;

endmodule
