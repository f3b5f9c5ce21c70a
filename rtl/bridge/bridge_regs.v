// Memory register target: schedule shadow, counters and sample load control.
module bridge_regs (
    input  wire        clk,
    input  wire        rst_n,

    // register bus slave
    input  wire        rb_req,
    input  wire        rb_we,
    input  wire [13:0] rb_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] rb_wdata,        // no register is wider than 17 bits
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         rb_ack,
    output reg  [31:0] rb_rdata,

    // schedule shadow
    output wire        sched_enable,
    output reg         sched_valid,
    output wire        sched_changed,
    output wire [3:0]  sched_subframe,
    output reg  [18:0] sched_start,
    output wire [2:0]  sched_period_log2,
    output wire [3:0]  sched_offset,
    output wire [1:0]  sched_format,
    output wire [10:0] sched_band,
    output wire        sched_h_bank,
    output reg  [16:0] sched_win_len,
    output reg  [16:0] sched_p2_start,
    output reg  [16:0] sched_p2_len,
    output reg  [17:0] sched_p2_end,

    // sample load
    output reg         load_request,
    output reg  [16:0] load_len,
    input  wire        load_clear,
    input  wire        load_refused,

    // events and status
    input  wire        window_done,
    input  wire        drop_busy,
    input  wire [1:0]  drop_link,
    input  wire        drop_format,
    input  wire        drop_reset,
    input  wire [31:0] occasion_count,
    input  wire [31:0] arm_occasion,
    input  wire [15:0] status,
    input  wire [18:0] copy_fpos,
    input  wire [9:0]  copy_sfn
);

    localparam [13:0] A_STATUS = 14'h000,
                      A_SCHED_CTRL = 14'h001,
                      A_SCHED_BAND = 14'h002,
                      A_WIN_LEN_F0 = 14'h004,
                      A_P2_START_F0 = 14'h005,
                      A_P2_LEN_F0 = 14'h006,
                      A_WIN_LEN_F1 = 14'h008,
                      A_P2_START_F1 = 14'h009,
                      A_P2_LEN_F1 = 14'h00a,
                      A_OCC_COUNT = 14'h010,
                      A_WIN_COUNT = 14'h011,
                      A_DROP_BUSY = 14'h012,
                      A_DROP_LINK = 14'h013,
                      A_DROP_FORMAT = 14'h014,
                      A_DROP_RESET = 14'h015,
                      A_LOAD_CTRL = 14'h018,
                      A_LOAD_LEN = 14'h019,
                      A_TIMING = 14'h01c,
                      A_ARM_OCC = 14'h01d;

    localparam [16:0] WIN_MAX = 17'd92160;

    // SHADOW
    reg [15:0] sched_ctrl;
    reg [10:0] band;
    reg [16:0] win_len [0:1];
    reg [16:0] p2_start [0:1];
    reg [16:0] p2_len [0:1];
    reg        refused;

    wire write = rb_req && rb_we;

    assign sched_enable = sched_ctrl[0];
    assign sched_format = sched_ctrl[2:1];
    assign sched_h_bank = sched_ctrl[3];
    assign sched_subframe = sched_ctrl[7:4];
    assign sched_period_log2 = sched_ctrl[10:8];
    assign sched_offset = sched_ctrl[15:12];
    assign sched_band = band;
    // The selected and checked schedule is registered in steps, and the change strobe is held until
    // the last step has settled, so that the sequencer never arms on a stale value.
    reg  [3:0] changed;
    reg        fields_ok;
    wire [16:0] len_sel = win_len[sched_format[0]];
    wire [16:0] p2_start_sel = p2_start[sched_format[0]];
    wire [16:0] p2_len_sel = p2_len[sched_format[0]];

    assign sched_changed = changed != 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            changed <= 4'd0;
            fields_ok <= 1'b0;
            sched_p2_end <= 18'd0;
            sched_valid <= 1'b0;
            sched_start <= 19'd0;
            sched_win_len <= 17'd0;
            sched_p2_start <= 17'd0;
            sched_p2_len <= 17'd0;
        end else begin
            changed <= {changed[2:0], write && rb_addr >= A_SCHED_CTRL && rb_addr <= A_P2_LEN_F1};
            fields_ok <= !sched_format[1] && sched_subframe <= 4'd9 && sched_period_log2 <= 3'd4 &&
                         len_sel != 17'd0 && len_sel <= WIN_MAX;
            sched_p2_end <= {1'b0, sched_p2_start} + {1'b0, sched_p2_len};
            sched_valid <= fields_ok && sched_p2_end <= {1'b0, sched_win_len};
            sched_start <= {sched_subframe, 15'd0} - {4'd0, sched_subframe, 11'd0};
            sched_win_len <= len_sel;
            sched_p2_start <= p2_start_sel;
            sched_p2_len <= p2_len_sel;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_ctrl <= 16'd0;
            band <= 11'd0;
            win_len[0] <= 17'd30720;
            win_len[1] <= 17'd92160;
            p2_start[0] <= 17'd0;
            p2_start[1] <= 17'd0;
            p2_len[0] <= 17'd0;
            p2_len[1] <= 17'd0;
            load_request <= 1'b0;
            load_len <= 17'd0;
            refused <= 1'b0;
        end else begin
            if (write) begin
                case (rb_addr)
                    A_SCHED_CTRL: sched_ctrl <= rb_wdata[15:0];
                    A_SCHED_BAND: band <= rb_wdata[10:0];
                    A_WIN_LEN_F0: win_len[0] <= rb_wdata[16:0];
                    A_P2_START_F0: p2_start[0] <= rb_wdata[16:0];
                    A_P2_LEN_F0: p2_len[0] <= rb_wdata[16:0];
                    A_WIN_LEN_F1: win_len[1] <= rb_wdata[16:0];
                    A_P2_START_F1: p2_start[1] <= rb_wdata[16:0];
                    A_P2_LEN_F1: p2_len[1] <= rb_wdata[16:0];
                    A_LOAD_LEN: load_len <= rb_wdata[16:0];
                    default: ;
                endcase
            end

            // the host write wins over the clear from the sequencer
            if (write && rb_addr == A_LOAD_CTRL) begin
                load_request <= rb_wdata[0];
                refused <= 1'b0;
            end else if (load_clear)
                load_request <= 1'b0;
            if (load_refused)
                refused <= 1'b1;
        end
    end

    // COUNTERS
    reg [31:0] win_count;
    reg [31:0] busy_count;
    reg [31:0] link_count;
    reg [31:0] format_count;
    reg [31:0] reset_count;

    wire clear_win = write && rb_addr == A_WIN_COUNT;
    wire clear_busy = write && rb_addr == A_DROP_BUSY;
    wire clear_link = write && rb_addr == A_DROP_LINK;
    wire clear_format = write && rb_addr == A_DROP_FORMAT;
    wire clear_reset = write && rb_addr == A_DROP_RESET;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_count <= 32'd0;
            busy_count <= 32'd0;
            link_count <= 32'd0;
            format_count <= 32'd0;
            reset_count <= 32'd0;
        end else begin
            win_count <= (clear_win ? 32'd0 : win_count) + {31'd0, window_done};
            busy_count <= (clear_busy ? 32'd0 : busy_count) + {31'd0, drop_busy};
            link_count <= (clear_link ? 32'd0 : link_count) + {30'd0, drop_link};
            format_count <= (clear_format ? 32'd0 : format_count) + {31'd0, drop_format};
            reset_count <= (clear_reset ? 32'd0 : reset_count) + {31'd0, drop_reset};
        end
    end

    // READ BACK
    reg [31:0] read_word;

    always @(*) begin
        case (rb_addr)
            A_STATUS: read_word = {16'd0, status};
            A_SCHED_CTRL: read_word = {16'd0, sched_ctrl};
            A_SCHED_BAND: read_word = {21'd0, band};
            A_WIN_LEN_F0: read_word = {15'd0, win_len[0]};
            A_P2_START_F0: read_word = {15'd0, p2_start[0]};
            A_P2_LEN_F0: read_word = {15'd0, p2_len[0]};
            A_WIN_LEN_F1: read_word = {15'd0, win_len[1]};
            A_P2_START_F1: read_word = {15'd0, p2_start[1]};
            A_P2_LEN_F1: read_word = {15'd0, p2_len[1]};
            A_OCC_COUNT: read_word = occasion_count;
            A_WIN_COUNT: read_word = win_count;
            A_DROP_BUSY: read_word = busy_count;
            A_DROP_LINK: read_word = link_count;
            A_DROP_FORMAT: read_word = format_count;
            A_DROP_RESET: read_word = reset_count;
            A_LOAD_CTRL: read_word = {30'd0, refused, load_request};
            A_LOAD_LEN: read_word = {15'd0, load_len};
            A_TIMING: read_word = {3'd0, copy_sfn, copy_fpos};
            A_ARM_OCC: read_word = arm_occasion;
            default: read_word = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_ack <= 1'b0;
            rb_rdata <= 32'd0;
        end else begin
            rb_ack <= rb_req;
            rb_rdata <= (rb_req && !rb_we) ? read_word : 32'd0;
        end
    end
endmodule
