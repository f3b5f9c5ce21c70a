// PHY 125 MHz reference output, which a PHY of this kind stops while its RESET_N is held low.
`timescale 1ns/1ps

module phy_refclk (
    input  reference,                // the PHY's own 125 MHz
    input  reset_n,                  // RESET_N from the FPGA
    output refclk
);

    // SETTINGS
    // +phy_ref_stop_from=n: the reference stops in reset n and every later one, reset 0 being the one
    // at configuration. Without it the reference never stops.
    integer stop_from;
    integer expected_stops;
    real    stop_ns;
    real    start_ns;

    initial begin
        if (!$value$plusargs("phy_ref_stop_from=%d", stop_from))
            stop_from = -1;
        if (!$value$plusargs("phy_ref_stops=%d", expected_stops))
            expected_stops = 1;
        if (!$value$plusargs("phy_ref_stop_ns=%f", stop_ns))
            stop_ns = 200.0;
        if (!$value$plusargs("phy_ref_start_us=%f", start_ns))
            start_ns = 10.0;
        start_ns = start_ns * 1000.0;
    end

    // RESET_N EDGES
    // Each edge gets a number, and a stop or start falls due only if no later edge came before it.
    integer resets = 0;
    integer edge_number = 0;
    integer stop_due = -1;
    integer start_due = -1;
    reg     wanted = 1'b1;

    task reset_fell;
        begin
            edge_number = edge_number + 1;
            if (stop_from >= 0 && resets >= stop_from)
                stop_due <= #(stop_ns) edge_number;
            resets = resets + 1;
        end
    endtask

    always @(negedge reset_n)
        reset_fell;

    // a reset held from time 0 may give no edge
    initial begin
        #1;
        if (resets == 0 && reset_n !== 1'b1)
            reset_fell;
    end

    always @(posedge reset_n) begin
        edge_number = edge_number + 1;
        if (!wanted)
            start_due <= #(start_ns) edge_number;
    end

    always @(stop_due)
        if (stop_due == edge_number && reset_n !== 1'b1)
            wanted = 1'b0;

    always @(start_due)
        if (start_due == edge_number && reset_n === 1'b1)
            wanted = 1'b1;

    // OUTPUT
    // The gate moves on falling edges of the reference, so no pulse is cut short.
    integer stops = 0;
    integer starts = 0;
    reg     running = 1'b1;

    always @(negedge reference) begin
        if (running && !wanted) begin
            stops = stops + 1;
            $display("PHY reference stopped at %0.3f us, RESET_N low", $realtime / 1000.0);
        end
        if (!running && wanted) begin
            starts = starts + 1;
            $display("PHY reference started at %0.3f us", $realtime / 1000.0);
        end
        running = wanted;
    end

    assign refclk = reference && running;

endmodule
