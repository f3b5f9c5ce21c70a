// Capture FIFO entries to SDRAM words, with gap records expanded into zero frames.
module capture_expand (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire [16:0] win_len,
    output wire        done,
    output reg         failed,
    output reg  [15:0] err_frames,
    output reg         zero_filled,
    output reg         train_cut,       // ended by an abort entry with train

    // capture FIFO read side
    input  wire        cap_up,
    input  wire        cap_valid,
    output wire        cap_ready,
    input  wire [63:0] cap_data,
    input  wire        cap_sow,
    input  wire        cap_eow,
    input  wire        cap_err,
    input  wire [5:0]  cap_gap,
    input  wire        cap_abort,
    input  wire        cap_train,

    // words to the channel
    output reg         word_valid,
    input  wire        word_ready,
    output reg  [31:0] word_data
);

    reg         active;
    reg         in_window;
    reg         discard;
    reg  [17:0] frames;
    reg         loaded;                 // gap of the head entry taken
    reg  [6:0]  zeros_left;
    reg         second;

    reg         ended;

    // ENTRY REGISTERS
    // The FIFO head goes into a stage register before it is decoded, because the block RAM output
    // is slow, and the FIFO is popped only into an empty stage so its read enable is a flop. One
    // entry in two cycles is twice the frame rate.
    reg         stage_valid;
    reg  [74:0] stage;
    reg         entry_valid;
    reg  [63:0] e_data;
    reg         e_sow;
    reg         e_eow;
    reg         e_err;
    reg  [5:0]  e_gap;
    reg         e_abort;
    reg         e_train;
    reg         overrun;                // checked one cycle after the count, words may run two ahead

    // A spare register behind the output lets the expander run on its own flops, so the channel's
    // ready reaches only the output stage. done waits until both are empty.
    reg         spare_valid;
    reg  [31:0] spare_data;
    wire        advance = !spare_valid;
    wire        out_free = !word_valid || word_ready;
    wire head = active && entry_valid;
    wire stray = head && !in_window && !e_sow;
    wire dropping = head && (discard || e_abort || stray);
    wire emitting = head && !dropping && loaded;
    wire in_gap = zeros_left != 7'd0;
    wire word_take = emitting && advance;
    wire entry_done = dropping || (word_take && second);

    wire entry_free = !entry_valid || entry_done;

    assign cap_ready = active && !stage_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else if (!cap_up) begin
            stage_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            if (!stage_valid)
                stage_valid <= active && cap_valid;
            else if (entry_free)
                stage_valid <= 1'b0;
            if (entry_free)
                entry_valid <= stage_valid;
        end
    end

    always @(posedge clk) begin
        if (!stage_valid)
            stage <= {cap_data, cap_sow, cap_eow, cap_err, cap_gap, cap_abort, cap_train};
        if (entry_free)
            {e_data, e_sow, e_eow, e_err, e_gap, e_abort, e_train} <= stage;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            overrun <= 1'b0;
        else
            overrun <= !start && frames > {1'b0, win_len};
    end
    assign done = ended && !word_valid && !spare_valid;

    // The length check is registered: frames settles when an entry is loaded, at least two cycles
    // before its second word ends the window, and win_len holds for the whole capture.
    reg length_ok;

    always @(posedge clk)
        length_ok <= frames == {1'b0, win_len};

    // OUTPUT AND SPARE
    wire [31:0] word_next = in_gap ? 32'd0 : (second ? e_data[31:0] : e_data[63:32]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (out_free) begin
            word_valid <= spare_valid || word_take;
            spare_valid <= 1'b0;
        end else if (word_take)
            spare_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (out_free)
            word_data <= spare_valid ? spare_data : word_next;
        if (word_take)
            spare_data <= word_next;
    end

    wire [17:0] frames_next = frames + {11'd0, e_gap} + 18'd1;
    wire [15:0] err_add = {10'd0, e_gap} + {15'd0, e_err};
    wire [16:0] err_sum = {1'b0, err_frames} + {1'b0, err_add};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            in_window <= 1'b0;
            discard <= 1'b0;
            ended <= 1'b0;
            failed <= 1'b0;
            train_cut <= 1'b0;
            err_frames <= 16'd0;
            zero_filled <= 1'b0;
            frames <= 18'd0;
            loaded <= 1'b0;
            zeros_left <= 7'd0;
            second <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
            in_window <= 1'b0;
            discard <= 1'b0;
            ended <= 1'b0;
            failed <= 1'b0;
            train_cut <= 1'b0;
            err_frames <= 16'd0;
            zero_filled <= 1'b0;
            frames <= 18'd0;
            loaded <= 1'b0;
            zeros_left <= 7'd0;
            second <= 1'b0;
        end else if (active) begin
            // crossing reset ends the window
            if (!cap_up) begin
                active <= 1'b0;
                ended <= 1'b1;
                failed <= 1'b1;
            end else if (overrun && !discard) begin
                discard <= 1'b1;
                failed <= 1'b1;
                loaded <= 1'b0;
                zeros_left <= 7'd0;
                second <= 1'b0;
            end else if (dropping) begin
                if (e_abort) begin
                    active <= 1'b0;
                    ended <= 1'b1;
                    failed <= 1'b1;
                    train_cut <= e_train;
                end else if (discard && e_eow) begin
                    active <= 1'b0;
                    ended <= 1'b1;
                end
            end else if (head && !loaded) begin
                // new entry: check the window and load its gap
                loaded <= 1'b1;
                zeros_left <= {e_gap, 1'b0};
                in_window <= 1'b1;
                frames <= frames_next;
                err_frames <= err_sum[16] ? 16'hffff : err_sum[15:0];
                if (e_gap != 6'd0)
                    zero_filled <= 1'b1;
                if (in_window && e_sow) begin
                    discard <= 1'b1;
                    failed <= 1'b1;
                    loaded <= 1'b0;
                end
            end else if (word_take) begin
                if (in_gap)
                    zeros_left <= zeros_left - 7'd1;
                else if (!second)
                    second <= 1'b1;
                else begin
                    second <= 1'b0;
                    loaded <= 1'b0;
                    if (e_eow) begin
                        active <= 1'b0;
                        ended <= 1'b1;
                        if (!length_ok)
                            failed <= 1'b1;
                    end
                end
            end
        end
    end
endmodule
