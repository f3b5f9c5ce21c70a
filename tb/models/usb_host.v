// FT232H in 245 synchronous FIFO mode with a host that runs a command script.
`timescale 1ns/1ps

module usb_host #(
    parameter real CLOCK_MHZ = 60.0,
    parameter real T_CO = 4.0,           // FT232H outputs after CLKOUT, 1 to 7.15 ns
    parameter real T_SETUP = 7.5,        // RD#, WR#, OE# and data before CLKOUT
    parameter integer QUEUE = 65536,
    parameter integer ERROR_PRINTS = 20
) (
    output reg       usb_clkout,
    inout      [7:0] usb_d,
    output reg       usb_rxf_n,
    output reg       usb_txe_n,
    input            usb_rd_n,
    input            usb_wr_n,
    input            usb_oe_n,
    input            resume,
    output reg [15:0] marker,
    output reg       done,
    output reg [31:0] commands
);

    // Pins are seen a few picoseconds late, because the host PLL model's edges land up to 1 ps
    // either side of CLKOUT after rounding to the time step, and a pin launched by an edge must
    // count as changed after it.
    localparam real SAMPLE_DELAY = 0.005;
    localparam real TOLERANCE = 0.001;

    // ERRORS
    integer error_count = 0;
    integer step = 0;                    // script commands read
    integer response_limit = 0;          // host cycles from the last command byte to the status, 0 unchecked
    integer response_slowest = 0;

    task report;
        input [8*64-1:0] message;
        begin
            error_count = error_count + 1;
            if (error_count <= ERROR_PRINTS)
                $display("USB-ERROR at %0.3f ns, step %0d: %0s", $realtime, step, message);
        end
    endtask

    // SETTINGS
    reg [1023:0] script_path;
    reg [1023:0] log_path;
    integer stall_percent;
    real    timeout_us;
    real    clock_ppm;
    integer random_state;

    initial begin
        if (!$value$plusargs("usb_script=%s", script_path))
            script_path = "host.txt";
        if (!$value$plusargs("usb_log=%s", log_path))
            log_path = "usb_reads.log";
        if (!$value$plusargs("usb_stall=%d", stall_percent))
            stall_percent = 0;
        if (!$value$plusargs("usb_timeout_us=%f", timeout_us))
            timeout_us = 200.0;
        if (!$value$plusargs("usb_ppm=%f", clock_ppm))
            clock_ppm = 0.0;
        if (!$value$plusargs("usb_seed=%d", random_state))
            random_state = 1;
    end

    // CLOCK
    // A C line holds CLKOUT low, as the chip does while it re-enumerates.
    real clock_time;
    real hold_until = 0.0;

    initial begin
        usb_clkout = 1'b0;
        clock_time = 0.0;
        #0;
        forever begin
            clock_time = clock_time + 500.0 / CLOCK_MHZ / (1.0 + clock_ppm * 1.0e-6);
            #(clock_time - $realtime);
            if (!usb_clkout && $realtime < hold_until) begin
                #(hold_until - $realtime);
                clock_time = $realtime;
            end
            usb_clkout = !usb_clkout;
        end
    end

    // QUEUES
    reg [7:0] to_device [0:QUEUE-1];
    reg [7:0] from_device [0:QUEUE-1];
    integer   to_head = 0;
    integer   to_tail = 0;
    integer   from_head = 0;
    integer   from_tail = 0;
    reg       expect_bytes = 1'b0;
    real      command_sent = 0.0;        // the device took the last byte of the command

    // FIFO PINS
    reg        rd_n_d = 1'b1;
    reg        wr_n_d = 1'b1;
    reg        oe_n_d = 1'b1;
    reg  [7:0] d_d = 8'd0;
    reg  [7:0] d_out = 8'd0;
    reg        oe_seen = 1'b0;
    real       pin_change = -1.0e9;

    always @(usb_rd_n or usb_wr_n or usb_oe_n) begin
        rd_n_d <= #(SAMPLE_DELAY) usb_rd_n;
        wr_n_d <= #(SAMPLE_DELAY) usb_wr_n;
        oe_n_d <= #(SAMPLE_DELAY) usb_oe_n;
    end

    always @(usb_d)
        d_d <= #(SAMPLE_DELAY) usb_d;

    always @(rd_n_d or wr_n_d or oe_n_d or (d_d & {8{oe_n_d}}))
        pin_change = $realtime;

    assign usb_d = usb_oe_n ? 8'bz : d_out;

    function stall;
        input dummy;
        begin
            random_state = (random_state * 1103515245 + 12345) & 32'h7fffffff;
            stall = (random_state >> 8) % 100 < stall_percent;
        end
    endfunction

    initial begin
        usb_rxf_n = 1'b1;
        usb_txe_n = 1'b1;
    end

    always @(posedge usb_clkout) begin
        if ($realtime - pin_change < T_SETUP - TOLERANCE && (!rd_n_d || !wr_n_d))
            report("RD#, WR#, OE# or data inside setup");

        // read by the device
        if (!rd_n_d) begin
            if (!oe_seen)
                report("RD# low without OE# low a clock earlier");
            if (!usb_rxf_n) begin
                to_head = (to_head + 1) % QUEUE;
                if (to_head == to_tail)
                    command_sent = $realtime;
            end
        end

        // write by the device
        if (!wr_n_d) begin
            if (!oe_n_d)
                report("WR# low while OE# is low");
            if (!usb_txe_n) begin
                if (!expect_bytes)
                    $display("USB-ERROR at %0.3f ns: byte %02x with no command open", $realtime, d_d);
                if (!expect_bytes)
                    error_count = error_count + 1;
                from_device[from_tail] = d_d;
                from_tail = (from_tail + 1) % QUEUE;
            end
        end
        oe_seen = !oe_n_d;

        #(T_CO);
        usb_rxf_n = (to_head == to_tail) || stall(0);
        usb_txe_n = ((from_tail + 1) % QUEUE == from_head) || stall(0);
        d_out = to_device[to_head];
    end

    // HOST SIDE
    task send_byte;
        input [7:0] value;
        begin
            to_device[to_tail] = value;
            to_tail = (to_tail + 1) % QUEUE;
        end
    endtask

    task send_word;
        input [31:0] value;
        begin
            send_byte(value[31:24]);
            send_byte(value[23:16]);
            send_byte(value[15:8]);
            send_byte(value[7:0]);
        end
    endtask

    reg [7:0] received;
    real      deadline;
    reg       timed_out;

    task receive_byte;
        begin
            deadline = $realtime + timeout_us * 1000.0;
            while (from_head == from_tail && $realtime < deadline)
                @(posedge usb_clkout);
            if (from_head == from_tail) begin
                if (!timed_out)
                    report("response time-out");
                timed_out = 1'b1;
                received = 8'd0;
            end else begin
                received = from_device[from_head];
                from_head = (from_head + 1) % QUEUE;
            end
        end
    endtask

    reg [31:0] received_word;

    task receive_word;
        integer part;
        begin
            received_word = 32'd0;
            for (part = 0; part < 4; part = part + 1) begin
                receive_byte;
                received_word = {received_word[23:0], received};
            end
        end
    endtask

    // check the code and status that open every response, a negative expected status takes any
    integer expected_status;
    integer response_cycles;
    reg [7:0] status;

    task receive_header;
        input [7:0] code;
        begin
            receive_byte;
            if (!timed_out && received != (code | 8'h80))
                report("wrong response code");
            receive_byte;
            status = received;
            if (!timed_out && expected_status >= 0 && status != expected_status)
                report("unexpected status");

            // status byte against the bound set with T
            if (!timed_out && response_limit > 0) begin
                response_cycles = $rtoi(($realtime - command_sent) * CLOCK_MHZ / 1000.0 + 0.5);
                if (response_cycles > response_slowest)
                    response_slowest = response_cycles;
                $display("USB response at %0.3f ns: status %0d after %0d host cycles", $realtime, status,
                         response_cycles);
                if (response_cycles > response_limit)
                    report("status later than the bound");
            end
        end
    endtask

    // SCRIPT
    integer    script;
    integer    peeked;
    integer    log_file;
    integer    count;
    integer    scanned;
    integer    word_index;
    integer    block_count;
    reg [63:0] token;
    reg [31:0] address;
    reg [31:0] data;
    reg [31:0] mask;
    reg [31:0] wait_ns;
    reg [31:0] target_address;
    reg [31:0] offset;
    reg [1023:0] rest;
    reg [7:0]  raw [0:63];
    reg [31:0] words [0:65535];

    initial begin
        marker = 16'd0;
        done = 1'b0;
        commands = 32'd0;
        expected_status = 0;
        #0;
        script = $fopen(script_path, "r");
        log_file = $fopen(log_path, "w");
        if (script == 0) begin
            report("cannot open the command script");
        end else begin
            scanned = $fscanf(script, "%s", token);
            while (scanned == 1) begin
                step = step + 1;
                timed_out = 1'b0;
                expect_bytes = token == "W" || token == "R" || token == "RL" || token == "BW" ||
                               token == "BR" || token == "X" || token == "RW";

                if (token == "#") begin
                    scanned = $fgets(rest, script);
                    step = step - 1;
                end else if (token == "W") begin
                    scanned = $fscanf(script, "%h %h", address, data);
                    write_register;
                end else if (token == "RW") begin
                    scanned = $fscanf(script, "%h %h %h", address, target_address, offset);
                    send_byte(8'h02);
                    send_word(address);
                    receive_header(8'h02);
                    receive_word;
                    $fwrite(log_file, "R %08x %08x %0d\n", address, received_word, status);
                    commands = commands + 1;
                    address = target_address;
                    data = received_word + offset;
                    write_register;
                end else if (token == "R" || token == "RL") begin
                    scanned = $fscanf(script, "%h", address);
                    mask = 32'hffffffff;
                    if (token == "R") begin
                        scanned = $fscanf(script, "%h", data);
                        character_peek;
                        if (peeked != 10 && peeked != 13)
                            scanned = $fscanf(script, "%h", mask);
                    end
                    send_byte(8'h02);
                    send_word(address);
                    receive_header(8'h02);
                    receive_word;
                    $fwrite(log_file, "R %08x %08x %0d\n", address, received_word, status);
                    if (token == "R" && status == 0 && !timed_out && (received_word & mask) != (data & mask)) begin
                        report("read value differs");
                        $display("    address %08x read %08x expected %08x mask %08x", address,
                                 received_word, data, mask);
                    end
                    commands = commands + 1;
                    expected_status = 0;
                end else if (token == "BW") begin
                    scanned = $fscanf(script, "%h %h", address, block_count);
                    for (word_index = 0; word_index < block_count; word_index = word_index + 1)
                        scanned = $fscanf(script, "%h", words[word_index]);
                    send_byte(8'h03);
                    send_word(address);
                    send_byte(block_count[15:8]);
                    send_byte(block_count[7:0]);
                    for (word_index = 0; word_index < block_count; word_index = word_index + 1)
                        send_word(words[word_index]);
                    receive_header(8'h03);
                    commands = commands + 1;
                    expected_status = 0;
                end else if (token == "BR") begin
                    scanned = $fscanf(script, "%h %h", address, block_count);
                    count = 0;
                    character_peek;
                    while (peeked != 10 && peeked != 13 && peeked != -1) begin
                        scanned = $fscanf(script, "%h", words[count]);
                        count = count + 1;
                        character_peek;
                    end
                    send_byte(8'h04);
                    send_word(address);
                    send_byte(block_count[15:8]);
                    send_byte(block_count[7:0]);
                    receive_header(8'h04);
                    if (status == 0)
                        for (word_index = 0; word_index < block_count; word_index = word_index + 1) begin
                            receive_word;
                            $fwrite(log_file, "B %08x %08x %0d\n", address, received_word, word_index);
                            if (word_index < count && !timed_out && received_word != words[word_index]) begin
                                report("block read word differs");
                                $display("    word %0d read %08x expected %08x", word_index, received_word,
                                         words[word_index]);
                            end
                        end
                    commands = commands + 1;
                    expected_status = 0;
                end else if (token == "E") begin
                    scanned = $fscanf(script, "%d", expected_status);
                end else if (token == "T") begin
                    scanned = $fscanf(script, "%d", response_limit);
                end else if (token == "X") begin
                    count = 0;
                    character_peek;
                    while (peeked != 10 && peeked != 13 && peeked != -1) begin
                        scanned = $fscanf(script, "%h", raw[count]);
                        count = count + 1;
                        character_peek;
                    end
                    for (word_index = 0; word_index < count; word_index = word_index + 1)
                        send_byte(raw[word_index]);
                    receive_header(raw[0]);
                    commands = commands + 1;
                    expected_status = 0;
                end else if (token == "C") begin
                    scanned = $fscanf(script, "%d", wait_ns);
                    hold_until = $realtime + wait_ns;
                end else if (token == "D") begin
                    scanned = $fscanf(script, "%d", wait_ns);
                    #(wait_ns);
                end else if (token == "M") begin
                    scanned = $fscanf(script, "%d", marker);
                end else if (token == "P") begin
                    @(posedge resume);
                end else begin
                    report("unknown script command");
                    scanned = $fgets(rest, script);
                end

                // bytes arriving after a complete response are errors
                expect_bytes = 1'b0;
                scanned = $fscanf(script, "%s", token);
            end
            $fclose(script);
        end
        $fclose(log_file);
        repeat (64) @(posedge usb_clkout);
        if (from_head != from_tail)
            report("bytes left over after the last response");
        if (response_slowest > 0)
            $display("USB slowest bounded response %0d host cycles", response_slowest);
        $display("USB %0d commands, %0d errors", commands, error_count);
        done = 1'b1;
    end

    // Writes are logged too, so that a checker can follow the settings the host made.
    task write_register;
        begin
            send_byte(8'h01);
            send_word(address);
            send_word(data);
            receive_header(8'h01);
            $fwrite(log_file, "W %08x %08x %0d\n", address, data, status);
            commands = commands + 1;
            expected_status = 0;
        end
    endtask

    // next character on the line, skipping blanks
    task character_peek;
        begin
            peeked = $fgetc(script);
            while (peeked == " " || peeked == 9)
                peeked = $fgetc(script);
            if (peeked != -1)
                scanned = $ungetc(peeked, script);
        end
    endtask

endmodule
