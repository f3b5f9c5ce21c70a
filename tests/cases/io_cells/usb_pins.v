// USB FIFO pins alone, for the I/O cell check. FABRIC_RD leaves RD# in a fabric flip-flop.
module usb_pins (
    input        clk_host,
    inout  [1:0] usb_d,
    input        usb_rxf_n,
    input        usb_txe_n,
    output reg   usb_rd_n,
    output reg   usb_wr_n,
    output reg   usb_oe_n,
    output       state
);

    reg [1:0] din;
    reg [1:0] dout;
    reg [1:0] release_pad;
    reg       rxf;
    reg       txe;
    wire [1:0] pad_in;

    (* syn_useioff *)
    always @(posedge clk_host) begin
        din <= pad_in;
        rxf <= usb_rxf_n;
        txe <= usb_txe_n;
    end

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_d
            (* syn_useioff, keep *)
            always @(posedge clk_host) begin
                dout[i] <= din[i] ^ rxf;
                release_pad[i] <= txe;
            end
            BB u_pad (.I(dout[i]), .T(release_pad[i]), .O(pad_in[i]), .B(usb_d[i]));
        end
    endgenerate

    (* syn_useioff *)
    always @(posedge clk_host) begin
        usb_wr_n <= rxf;
        usb_oe_n <= !txe;
    end

`ifdef FABRIC_RD
    always @(posedge clk_host)
        usb_rd_n <= ^din;
`else
    (* syn_useioff *)
    always @(posedge clk_host)
        usb_rd_n <= ^din;
`endif

    assign state = ^din;
endmodule
