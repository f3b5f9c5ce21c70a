// FT232H-style 245 synchronous FIFO port, bytes in and out as streams.
module host_usb (
    input            clk,          // clk_host, in phase with usb_clkout
    input            rst_n,

    // pins
    input      [7:0] usb_d_i,
    output reg [7:0] usb_d_o,
    output reg       usb_d_oe,
    output reg [7:0] usb_d_release,  // per-pin copy of !usb_d_oe for the pad enables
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

    // INPUT PIN REGISTERS
    // Every pin register drives only its pad or is driven only by it, so that it is placed in the
    // I/O cell. The data pins' input, output and enable registers share one cell, and so they
    // have the same reset and no clock enable.
    reg       rxf_q;
    reg       txe_q;
    reg [7:0] din_q;

    (* syn_useioff *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rxf_q <= 1'b1;
            txe_q <= 1'b1;
        end else begin
            rxf_q <= usb_rxf_n;
            txe_q <= usb_txe_n;
        end
    end

    (* syn_useioff *)
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            din_q <= 8'd0;
        else
            din_q <= usb_d_i;

    reg rd_q;    // usb_rd_n of the last cycle, low only after a cycle in M_READ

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
    wire       tx_load = tx_valid & tx_ready;

    // TXE# as taken at the end of M_SEND tells whether the chip took the byte.
    assign tx_ready = ~tx_full | ((mode == M_CHECK) & ~txe_q);

    wire go_write = (mode == M_IDLE) && tx_full && !txe_q;
    wire go_read  = (mode == M_IDLE) && !tx_full && !rxf_q && rx_room;
    wire end_read = (mode == M_READ) && (tx_full || !rx_room || rxf_q);
    wire send     = (mode == M_TURN) && tx_full && !txe_q;
    wire turn_off = (mode == M_TURN) && !tx_full && !tx_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode     <= M_IDLE;
            usb_d_oe <= 1'b0;
            tx_full  <= 1'b0;
            rd_q     <= 1'b1;
        end else begin
            if (tx_load)
                tx_full <= 1'b1;

            rd_q <= (mode != M_READ);

            case (mode)
                M_IDLE: begin
                    if (go_write) begin
                        usb_d_oe <= 1'b1;
                        mode     <= M_TURN;
                    end else if (go_read)
                        mode <= M_OE;
                end

                M_OE:
                    mode <= M_READ;

                M_READ:
                    if (end_read)
                        mode <= M_IDLE;

                // The chip has released the bus for a cycle, so our drivers are on.
                M_TURN: begin
                    if (send)
                        mode <= M_SEND;
                    else if (turn_off) begin
                        usb_d_oe <= 1'b0;
                        mode     <= M_IDLE;
                    end
                end

                M_SEND:
                    mode <= M_CHECK;

                M_CHECK: begin
                    if (!txe_q)
                        tx_full <= tx_load;
                    mode <= M_TURN;
                end

                default: mode <= M_IDLE;
            endcase
        end
    end

    // CONTROL PIN REGISTERS
    (* syn_useioff *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
            usb_wr_n <= 1'b1;
        end else begin
            if (mode == M_OE)
                usb_rd_n <= 1'b0;
            else if (end_read)
                usb_rd_n <= 1'b1;

            if (go_read)
                usb_oe_n <= 1'b0;
            else if (end_read)
                usb_oe_n <= 1'b1;

            if (send)
                usb_wr_n <= 1'b0;
            else if (mode == M_SEND)
                usb_wr_n <= 1'b1;
        end
    end

    // DATA PIN REGISTERS
    // The byte is loaded only while WR# is high, so the chip never sees it change under WR#. The
    // pin registers take the next byte and enable in full on every edge, because a clock enable
    // in the shared I/O cell would also stall the input register.
    reg [7:0] tx_byte;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            tx_byte <= 8'd0;
        else if (tx_load)
            tx_byte <= tx_data;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_pin
            (* syn_useioff, keep *)
            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    usb_d_o[i]       <= 1'b0;
                    usb_d_release[i] <= 1'b1;
                end else begin
                    usb_d_o[i]       <= tx_load ? tx_data[i] : tx_byte[i];
                    usb_d_release[i] <= !(go_write || (usb_d_oe && !turn_off));
                end
        end
    endgenerate

endmodule
