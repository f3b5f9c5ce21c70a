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

    // SETTINGS
    reg [1023:0] frames_path;
    reg [1023:0] times_path;
    real ppm_offset;
    real drift_ppm;
    real drift_us;
    real skew_step_ns;
    real skew_lane_ns;
    integer skew_lane;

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
    reg [8:0] launch;

    genvar lane;
    generate
        for (lane = 0; lane < 9; lane = lane + 1) begin : gen_lane
            real delay;

            always @(launch[lane]) begin
                delay = lane * skew_step_ns + ((lane == skew_lane) ? skew_lane_ns : 0.0);
                lnk_d_p[lane] <= #(delay) launch[lane];
            end
        end
    endgenerate

    // SERIAL OUTPUT
    real bit_time;

    task send_bit;
        input [8:0] bits;
        real period;
        begin
            period = bit_period(bit_time);
            #(bit_time - $realtime);
            launch = bits;
            #(bit_time + period / 2.0 - $realtime);
            lnk_clk_p = !lnk_clk_p;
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

    initial begin
        lnk_clk_p = 1'b0;
        lnk_d_p = 9'd0;
        launch = 9'd0;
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
                        for (index = 0; index < 16 * control[31:16]; index = index + 1)
                            bit_time = bit_time + bit_period(bit_time);
                        #(bit_time - $realtime);
                        clock_stopped = 1'b0;
                    end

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
            done = 1'b1;
        end
    end

endmodule
