// Clause 22 MDIO master, MDC at clk / 64.
module eth_mdio (
    input             clk,
    input             rst_n,

    input             start,
    input      [1:0]  op,         // 1 write, 2 read
    input      [4:0]  phy,
    input      [4:0]  register,
    input      [15:0] wdata,
    output reg        busy,
    output reg [15:0] rdata,

    output reg        mdc,
    output reg        mdio_o,
    output reg        mdio_oe,
    input             mdio_i
);

    // MDC is low for counts 0 to 31 and high for 32 to 63. Our bits change
    // at count 0 and the PHY's read bits are sampled at count 31, just
    // before the rising edge.
    reg [5:0]  count;
    reg [5:0]  bit_index;
    reg [63:0] frame;
    reg        read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count     <= 6'd0;
            bit_index <= 6'd0;
            busy      <= 1'b0;
            read      <= 1'b0;
            mdc       <= 1'b0;
            mdio_o    <= 1'b1;
            mdio_oe   <= 1'b0;
            rdata     <= 16'd0;
        end else if (!busy) begin
            count   <= 6'd0;
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
            if (start && (op == 2'd1 || op == 2'd2)) begin
                busy      <= 1'b1;
                read      <= (op == 2'd2);
                bit_index <= 6'd0;
                frame     <= {32'hFFFF_FFFF, 2'b01, op, phy, register,
                              (op == 2'd2) ? 2'b11 : 2'b10, (op == 2'd2) ? 16'd0 : wdata};
            end
        end else begin
            count <= count + 6'd1;
            mdc   <= (count + 6'd1) >= 6'd32;

            if (count == 6'd0) begin
                mdio_o  <= frame[63];
                mdio_oe <= !(read && bit_index >= 6'd46);
                frame   <= {frame[62:0], 1'b0};
            end

            if (count == 6'd31 && read && bit_index >= 6'd48)
                rdata <= {rdata[14:0], mdio_i};

            if (count == 6'd63) begin
                bit_index <= bit_index + 6'd1;
                if (bit_index == 6'd63)
                    busy <= 1'b0;
            end
        end
    end

endmodule
