// Value dump of the whole device for the four-state run.
`timescale 1ns/1ps

module fourstate_dump;

    real start_us;
    real stop_us;
    reg [1023:0] vcd_path;

    initial begin
        if (!$value$plusargs("dump_start_us=%f", start_us))
            start_us = 5.0;
        if (!$value$plusargs("dump_stop_us=%f", stop_us))
            stop_us = 260.0;
        if (!$value$plusargs("vcd=%s", vcd_path))
            vcd_path = "fourstate.vcd";
        $dumpfile(vcd_path);
        #(start_us * 1000.0);
        $dumpvars(0, tb_top.dut);
        #((stop_us - start_us) * 1000.0);
        $display("fourstate: dump from %0.1f to %0.1f us", start_us, stop_us);
        $finish;
    end

endmodule
