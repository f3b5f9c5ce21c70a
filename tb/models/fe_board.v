// Front-end board: plays a frame file onto the nine link lanes with its own drifting clock.
`timescale 1ns/1ps

module fe_board #(
    parameter real START_NS = 1000.0   // first bit after time zero
) (
    output reg        lnk_clk_p,
    output reg [8:0]  lnk_d_p,
    output reg        clock_stopped,
    output reg        done,
    output reg [31:0] frames_sent
);

    localparam real BIT_NS = 1.0e3 / 491.52;
    localparam integer CONTROL_HEADER_ERROR = 0;
    localparam integer CONTROL_SLIP = 2;
    localparam integer CONTROL_SLIP_LOSE = 3;
    localparam integer CONTROL_GAP = 4;
    localparam integer CONTROL_TRAIN = 5;      // a run asked for from this frame on
    localparam integer CONTROL_QUIET = 6;      // the clock starts with no run
    localparam integer CONTROL_INVERT = 7;     // the clock restarts from its other level
    localparam integer CONTROL_IDLE = 8;       // [9:8] idle bits before the frame
    localparam integer CONTROL_LATE = 10;      // the clock returns two bit periods later

    // SETTINGS
    reg [1023:0] frames_path;
    reg [1023:0] times_path;
    real ppm_offset;
    real drift_ppm;
    real drift_us;
    real skew_step_ns;
    real skew_lane_ns;
    integer skew_lane;
    real lane_ns [0:8];
    real clock_ns;
    real zone_ns;
    integer train_run;
    integer train_at_start;
    reg [8*16-1:0] lane_setting;
    real setting;
    integer lane_index;

    initial begin
        if (!$value$plusargs("fe_frames=%s", frames_path))
            frames_path = "frames.hex";
        if (!$value$plusargs("fe_times=%s", times_path))
            times_path = "";
        if (!$value$plusargs("fe_ppm=%f", ppm_offset))
            ppm_offset = 0.0;
        if (!$value$plusargs("fe_drift_ppm=%f", drift_ppm))
            drift_ppm = 0.0;
        if (!$value$plusargs("fe_drift_us=%f", drift_us))
            drift_us = 100.0;
        if (!$value$plusargs("fe_skew_ps=%f", skew_step_ns))
            skew_step_ns = 0.0;
        if (!$value$plusargs("fe_skew_lane_ps=%f", skew_lane_ns))
            skew_lane_ns = 0.0;
        if (!$value$plusargs("fe_skew_lane=%d", skew_lane))
            skew_lane = -1;
        skew_step_ns = skew_step_ns / 1000.0;
        skew_lane_ns = skew_lane_ns / 1000.0;

        // own skew of every lane, and the clock edge against lane 8 (0 is mid-bit)
        for (lane_index = 0; lane_index < 9; lane_index = lane_index + 1) begin
            $sformat(lane_setting, "fe_lane%0d_ps=%%f", lane_index);
            if (!$value$plusargs(lane_setting, setting))
                setting = 0.0;
            lane_ns[lane_index] = setting / 1000.0 + lane_index * skew_step_ns +
                                  ((lane_index == skew_lane) ? skew_lane_ns : 0.0);
        end
        if (!$value$plusargs("fe_clock_ps=%f", clock_ns))
            clock_ns = 0.0;
        clock_ns = lane_ns[8] + clock_ns / 1000.0;
        if (!$value$plusargs("fe_zone_ps=%f", zone_ns))
            zone_ns = 0.0;
        zone_ns = zone_ns / 1000.0;

        // Scenarios written before training frames existed run without them, so the board's
        // 8,192-frame run is asked for with +fe_train_run.
        if (!$value$plusargs("fe_train_run=%d", train_run))
            train_run = 0;
        if (!$value$plusargs("fe_train_at_start=%d", train_at_start))
            train_at_start = 1;
    end

    // CLOCK FREQUENCY
    // The offset follows a triangle of drift_ppm amplitude and drift_us period around ppm_offset.
    function real bit_period;
        input real now;
        real phase;
        real triangle;
        begin
            phase = now / (drift_us * 1000.0) + 0.75;
            phase = phase - $floor(phase);
            triangle = 4.0 * ((phase > 0.5) ? phase - 0.5 : 0.5 - phase) - 1.0;
            bit_period = BIT_NS / (1.0 + (ppm_offset + drift_ppm * triangle) * 1.0e-6);
        end
    endfunction

    // LANE SKEW
    // Each lane and the clock go through a transport delay. Changes queue with their due times,
    // because an intra-assignment delay in Verilator reads its right-hand side only when it has run
    // out, which would lose the short pulses of the edge zone.
    reg [8:0] launch;
    reg       clock_launch;
    real      shift_ns;

    initial begin
        #0;
        shift_ns = (clock_ns < 0.0) ? -clock_ns : 0.0;
        for (lane_index = 0; lane_index < 9; lane_index = lane_index + 1)
            if (-lane_ns[lane_index] > shift_ns)
                shift_ns = -lane_ns[lane_index];
    end

    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : gen_lane
            localparam integer DEPTH = 32;
            wire    source = (lane < 9) ? launch[lane % 9] : clock_launch;
            reg     value [0:DEPTH-1];
            real    due [0:DEPTH-1];
            integer head = 0;
            integer tail = 0;

            always @(source) begin
                value[tail] = source;
                due[tail] = $realtime + shift_ns + ((lane < 9) ? lane_ns[lane % 9] : clock_ns);
                tail = (tail + 1) % DEPTH;
                if (tail == head)
                    $display("FE-ERROR lane %0d: more than %0d changes in flight", lane, DEPTH);
            end

            always begin
                wait (head != tail);
                if (due[head] > $realtime)
                    #(due[head] - $realtime);
                if (lane < 9)
                    lnk_d_p[lane % 9] = value[head];
                else
                    lnk_clk_p = value[head];
                head = (head + 1) % DEPTH;
            end
        end
    endgenerate

    // SERIAL OUTPUT
    real bit_time;

    // Inside the edge zone every lane drives the inverse of the bit on either side of the
    // boundary, so a sample taken there is always wrong.
    task send_bit;
        input [8:0] bits;
        real period;
        begin
            period = bit_period(bit_time);
            if (zone_ns > 0.0) begin
                if (bit_time - zone_ns / 2.0 > $realtime) begin
                    #(bit_time - zone_ns / 2.0 - $realtime);
                    launch = ~launch;
                end
                #(bit_time - $realtime);
                launch = ~bits;
                #(bit_time + zone_ns / 2.0 - $realtime);
            end else
                #(bit_time - $realtime);
            launch = bits;
            #(bit_time + period / 2.0 - $realtime);
            clock_launch = !clock_launch;
            bit_time = bit_time + period;
        end
    endtask

    // FRAME PLAYBACK
    integer frames_file;
    integer times_file;
    integer status;
    integer character;
    integer bit_index;
    integer first_bit;
    integer index;
    integer lost_frames;
    integer gap_frames;
    integer slips;
    integer header_errors;
    reg [31:0] control;
    reg [15:0] words [0:8];
    reg [8:0]  bits;
    reg [1023:0] comment;

    // TRAINING FRAMES
    // A training frame keeps the header of the frame it replaces with sync 3'b111 and a new check,
    // and every payload lane carries the scrambler mask of its seq, which descrambles to zero.
    integer train_left;
    integer train_runs;
    integer train_frames;
    reg     train_asked;

    function [3:0] crc4;
        input [11:0] value;
        integer k;
        reg [3:0] crc;
        reg feedback;
        begin
            crc = 4'd0;
            for (k = 11; k >= 0; k = k - 1) begin
                feedback = crc[3] ^ value[k];
                crc = {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
            end
            crc4 = crc;
        end
    endfunction

    function [127:0] train_mask;
        input [6:0] seq;
        integer k;
        reg [14:0] state;
        begin
            state = {seq, 8'hA5};
            for (k = 127; k >= 0; k = k - 1) begin
                train_mask[k] = state[14];
                state = {state[13:0], state[14] ^ state[13]};
            end
        end
    endfunction

    task train_frame;
        reg [127:0] mask;
        begin
            mask = train_mask(words[8][12:6]);
            for (index = 0; index < 8; index = index + 1)
                words[index] = mask[127 - 16 * index -: 16];
            words[8] = {3'b111, words[8][12:4], crc4({3'b111, words[8][12:4]})};
        end
    endtask

    // the front-end controller asks for a run, which starts with the next frame
    task request_training;
        train_asked = 1'b1;
    endtask

    initial begin
        lnk_clk_p = 1'b0;
        lnk_d_p = 9'd0;
        launch = 9'd0;
        clock_launch = 1'b0;
        train_left = 0;
        train_runs = 0;
        train_frames = 0;
        train_asked = 1'b0;
        clock_stopped = 1'b0;
        done = 1'b0;
        frames_sent = 32'd0;
        lost_frames = 0;
        gap_frames = 0;
        slips = 0;
        header_errors = 0;
        #0;

        frames_file = $fopen(frames_path, "r");
        if (frames_file == 0) begin
            $display("FE-ERROR cannot open %0s", frames_path);
            done = 1'b1;
        end else begin
            times_file = 0;
            if (times_path != "")
                times_file = $fopen(times_path, "w");
            character = $fgetc(frames_file);
            if (character == "/")
                status = $fgets(comment, frames_file);
            else
                status = $ungetc(character, frames_file);

            bit_time = START_NS;
            status = $fscanf(frames_file, "%h", control);
            while (status == 1) begin
                for (index = 0; index < 9; index = index + 1)
                    status = $fscanf(frames_file, "%h", words[index]);
                if (status != 1) begin
                    $display("FE-ERROR short line after frame %0d", frames_sent);
                    status = 0;
                end else begin

                    // lost clock, time runs on for the missing frames
                    if (control[CONTROL_GAP]) begin
                        gap_frames = gap_frames + 1;
                        lost_frames = lost_frames + control[31:16];
                        #(bit_time - $realtime);
                        clock_stopped = 1'b1;
                        // A late return adds two bit periods, one edge clock period and half a
                        // memory clock cycle, so the receiver's restart, timed in clk_mem, can
                        // land on the other rising edge of the returned clock.
                        for (index = 0; index < 16 * control[31:16] + (control[CONTROL_LATE] ? 2 : 0);
                             index = index + 1)
                            bit_time = bit_time + bit_period(bit_time);
                        // The extra edge of an inverted restart comes half a bit before the first bit,
                        // where a running clock would have had its edge and the lanes still hold the
                        // last bit. On the first bit's own transition the bit it samples would depend
                        // on the simulator's event order.
                        if (control[CONTROL_INVERT]) begin
                            if (bit_time - bit_period(bit_time) / 2.0 > $realtime)
                                #(bit_time - bit_period(bit_time) / 2.0 - $realtime);
                            clock_launch = !clock_launch;
                        end
                        #(bit_time - $realtime);
                        clock_stopped = 1'b0;
                    end

                    // training run from the first frame after a clock start, or when asked
                    if (train_run > 0 && ((frames_sent == 0 || control[CONTROL_GAP]) && train_at_start != 0 &&
                                          !control[CONTROL_QUIET] || control[CONTROL_TRAIN] || train_asked)) begin
                        train_left = train_run;
                        train_runs = train_runs + 1;
                    end
                    train_asked = 1'b0;
                    if (train_left > 0) begin
                        train_frame;
                        train_left = train_left - 1;
                        train_frames = train_frames + 1;
                    end

                    // idle bits move the frame against the receiver's word boundary after a restart
                    for (index = 0; index < control[CONTROL_IDLE +: 2]; index = index + 1)
                        send_bit(9'h1ff);

                    // one bit slip in every lane
                    first_bit = 0;
                    if (control[CONTROL_SLIP]) begin
                        slips = slips + 1;
                        if (control[CONTROL_SLIP_LOSE])
                            first_bit = 1;
                        else
                            send_bit(9'h1ff);
                    end
                    if (control[CONTROL_HEADER_ERROR])
                        header_errors = header_errors + 1;

                    if (times_file != 0)
                        $fwrite(times_file, "%0d %0d %0d %0.1f\n", frames_sent,
                                frames_sent + lost_frames, words[8][12:6], bit_time * 1000.0);

                    for (bit_index = first_bit; bit_index < 16; bit_index = bit_index + 1) begin
                        for (index = 0; index < 9; index = index + 1)
                            bits[index] = words[index][15 - bit_index];
                        send_bit(bits);
                    end
                    frames_sent = frames_sent + 1;
                    status = $fscanf(frames_file, "%h", control);
                end
            end

            $fclose(frames_file);
            if (times_file != 0)
                $fclose(times_file);
            #(bit_time - $realtime);
            $display("FE sent %0d frames, %0d lost in %0d gaps, %0d slips, %0d header errors",
                     frames_sent, lost_frames, gap_frames, slips, header_errors);
            if (train_run > 0)
                $display("FE sent %0d training frames in %0d runs", train_frames, train_runs);
            done = 1'b1;
        end
    end

endmodule
