// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module reset_sync (
    input  clk,
    input  rst_n,      // asynchronous, from any domain
    output rst_sync_n
);

    reg [1:0] chain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            chain <= 2'b00;
        else
            chain <= {chain[0], 1'b1};
    end

    assign rst_sync_n = chain[1];

endmodule
