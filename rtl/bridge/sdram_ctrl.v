// SDR SDRAM controller for one 16M x 32 chip, one page burst per request.
module sdram_ctrl #(
    parameter T_RCD = 3,                // 21 ns
    parameter T_RP = 3,                 // 21 ns
    parameter T_RC = 9,                 // 70 ns, also used for refresh
    parameter T_RAS = 6,                // 45 ns
    parameter T_WR = 2,                 // 15 ns
    parameter T_MRD = 2,
    parameter CAS = 3,
    parameter RD_LAT = 7,               // READ on cmd_* to the edge that takes dq_in
    parameter INIT_WAIT = 25000,        // 203 us
    parameter INIT_REFRESH = 8,
    parameter REFI = 900                // 7.32 us
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_chip_n,      // board and PLL only, kept through a memory soft reset

    // request
    input  wire        req_valid,
    output wire        req_ready,
    input  wire        req_write,
    input  wire [23:0] req_addr,        // word address, burst stays inside the page
    input  wire [9:0]  req_len,         // 1 to 512 words
    output reg         req_done,
    output wire        init_done,

    // burst buffer
    output reg         wr_fetch,        // combinational
    output reg  [8:0]  wr_col,
    input  wire [31:0] wr_data,         // registered, two cycles after wr_fetch
    output wire        rd_valid,
    output wire [8:0]  rd_col,
    output wire [31:0] rd_data,

    // to sdram_io
    output reg         cmd_cke,
    output reg  [3:0]  cmd_code,        // {cs_n, ras_n, cas_n, we_n}
    output reg  [1:0]  cmd_ba,
    output reg  [12:0] cmd_a,
    output reg  [3:0]  cmd_dqm,
    output wire [31:0] dq_out,
    output reg         dq_oe,
    input  wire [31:0] dq_in
);

    // COMMANDS
    localparam [3:0] C_NOP = 4'b0111;
    localparam [3:0] C_ACT = 4'b0011;
    localparam [3:0] C_READ = 4'b0101;
    localparam [3:0] C_WRITE = 4'b0100;
    localparam [3:0] C_BST = 4'b0110;
    localparam [3:0] C_PRE = 4'b0010;
    localparam [3:0] C_REF = 4'b0001;
    localparam [3:0] C_MRS = 4'b0000;

    // Full-page bursts, sequential, CL 3, programmed write burst.
    localparam [2:0] CAS_BITS = CAS;
    localparam [12:0] MODE = {3'b000, 1'b0, 2'b00, CAS_BITS, 1'b0, 3'b111};

    localparam [3:0] S_POWER = 4'd0,
                     S_INIT_PRE = 4'd1,
                     S_INIT_REF = 4'd2,
                     S_INIT_MRS = 4'd3,
                     S_IDLE = 4'd4,
                     S_ACTIVE = 4'd5,
                     S_DATA = 4'd6,
                     S_STOP = 4'd7,
                     S_PRECHARGE = 4'd8,
                     S_WAIT = 4'd9;

    reg [3:0]  state;
    reg [14:0] power_count;
    reg [3:0]  wait_count;
    reg [3:0]  init_count;
    reg [9:0]  refresh_timer;
    reg [2:0]  refresh_pending;
    reg        write;
    reg [1:0]  bank;
    reg [8:0]  col;
    reg [9:0]  remaining;
    reg        remaining_one;           // remaining is 1
    reg [3:0]  ras_count;

    reg [3:0]  next_code;
    reg [1:0]  next_ba;
    reg [12:0] next_a;
    reg        early_cke;
    reg [3:0]  early_code;
    reg [1:0]  early_ba;
    reg [12:0] early_a;
    reg        early_oe;
    reg        early_dqm;
    reg        issue_cke;
    reg [3:0]  issue_code;
    reg [1:0]  issue_ba;
    reg [12:0] issue_a;
    reg        issue_oe;
    reg        issue_dqm;
    reg [31:0] dq_out_q;

    reg [RD_LAT+2:0] read_pipe;
    reg [RD_LAT+2:0] read_last_pipe;
    reg [8:0]  read_col_pipe [0:RD_LAT+2];
    reg [31:0] rd_data_q;

    reg  chip_ready;                    // powered, precharged and mode register loaded
    reg  refresh_due;
    reg  idle;                          // state is S_IDLE, kept as a flop for req_ready
    reg  [2:0] pending_next;
    // A flop that is set exactly in the cycles where a READ or WRITE word is issued, so the burst
    // buffer fetch does not wait for the state decode.
    reg  data_cycle;
    wire refresh_issue = (state == S_IDLE) && refresh_due;
    wire refresh_tick = (refresh_timer == REFI - 1);

    assign init_done = (state != S_POWER) && (state != S_INIT_PRE) && (state != S_INIT_REF) &&
                       (state != S_INIT_MRS);
    assign req_ready = idle && !refresh_due;

    always @(*) begin
        wr_fetch = data_cycle && write;
        wr_col = col;
    end

    // REFRESH TIMER
    always @(*) begin
        pending_next = refresh_pending;
        if (refresh_issue && !refresh_tick)
            pending_next = refresh_pending - 3'd1;
        else if (!refresh_issue && refresh_tick && refresh_pending != 3'd7)
            pending_next = refresh_pending + 3'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_timer <= 10'd0;
            refresh_pending <= 3'd0;
            refresh_due <= 1'b0;
        end else if (!init_done) begin
            refresh_timer <= 10'd0;
            refresh_pending <= 3'd0;
            refresh_due <= 1'b0;
        end else begin
            refresh_timer <= refresh_tick ? 10'd0 : refresh_timer + 10'd1;
            refresh_pending <= pending_next;
            refresh_due <= pending_next != 3'd0;
        end
    end

    // CHIP STATE
    // A memory soft reset can cut a full-page burst, which the chip then continues under NOP with
    // the row open. The flag survives that reset, and the restart closes the row with PRECHARGE ALL
    // in its first cycle. After the 200 us power-up wait it would be past tRAS max.
    always @(posedge clk or negedge rst_chip_n) begin
        if (!rst_chip_n)
            chip_ready <= 1'b0;
        else if (state == S_INIT_MRS && wait_count == 4'd0)
            chip_ready <= 1'b1;
    end

    // COMMAND DECODE
    always @(*) begin
        next_code = C_NOP;
        next_ba = bank;
        next_a = 13'd0;
        case (state)
            S_POWER: begin
                if (chip_ready) begin
                    next_code = C_PRE;
                    next_a = 13'h0400;
                end
            end
            S_INIT_PRE: begin
                next_code = C_PRE;
                next_a = 13'h0400;
            end
            S_INIT_REF: next_code = (wait_count == 4'd0) ? C_REF : C_NOP;
            S_INIT_MRS: begin
                next_code = (wait_count == 4'd0) ? C_MRS : C_NOP;
                next_ba = 2'b00;
                next_a = MODE;
            end
            S_IDLE: begin
                if (refresh_due)
                    next_code = C_REF;
                else if (req_valid) begin
                    next_code = C_ACT;
                    next_ba = req_addr[10:9];
                    next_a = req_addr[23:11];
                end
            end
            S_ACTIVE: begin
                if (wait_count == 4'd0) begin
                    next_code = write ? C_WRITE : C_READ;
                    next_a = {4'b0000, col};
                end
            end
            S_STOP: next_code = C_BST;
            S_PRECHARGE: next_code = (ras_count == 4'd0 && wait_count == 4'd0) ? C_PRE : C_NOP;
            default: next_code = C_NOP;
        endcase
    end

    // MAIN FSM
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_POWER;
            idle <= 1'b0;
            data_cycle <= 1'b0;
            power_count <= INIT_WAIT[14:0];
            wait_count <= 4'd0;
            init_count <= 4'd0;
            write <= 1'b0;
            bank <= 2'd0;
            col <= 9'd0;
            remaining <= 10'd0;
            remaining_one <= 1'b0;
            ras_count <= 4'd0;
            req_done <= 1'b0;
        end else begin
            req_done <= 1'b0;
            data_cycle <= (state == S_ACTIVE && wait_count == 4'd1) ||
                          (data_cycle && !remaining_one);
            if (ras_count != 4'd0)
                ras_count <= ras_count - 4'd1;

            case (state)
                S_POWER: begin
                    if (chip_ready) begin
                        wait_count <= T_RP - 1;
                        state <= S_INIT_REF;
                    end else if (power_count == 15'd0)
                        state <= S_INIT_PRE;
                    else
                        power_count <= power_count - 15'd1;
                end
                S_INIT_PRE: begin
                    wait_count <= T_RP - 1;
                    state <= S_INIT_REF;
                end
                S_INIT_REF: begin
                    if (wait_count == 4'd0) begin
                        wait_count <= T_RC - 1;
                        init_count <= init_count + 4'd1;
                        if (init_count == INIT_REFRESH - 1)
                            state <= S_INIT_MRS;
                    end else
                        wait_count <= wait_count - 4'd1;
                end
                S_INIT_MRS: begin
                    if (wait_count == 4'd0) begin
                        wait_count <= T_MRD - 1;
                        state <= S_WAIT;
                    end else
                        wait_count <= wait_count - 4'd1;
                end

                S_IDLE: begin
                    if (refresh_due || req_valid)
                        idle <= 1'b0;
                    if (refresh_due) begin
                        wait_count <= T_RC - 2;
                        state <= S_WAIT;
                    end else if (req_valid) begin
                        write <= req_write;
                        bank <= req_addr[10:9];
                        col <= req_addr[8:0];
                        remaining <= req_len;
                        remaining_one <= req_len == 10'd1;
                        wait_count <= T_RCD - 1;
                        ras_count <= T_RAS - 1;
                        state <= S_ACTIVE;
                    end
                end

                S_ACTIVE: begin
                    if (wait_count == 4'd0) begin
                        col <= col + 9'd1;
                        remaining <= remaining - 10'd1;
                        remaining_one <= remaining == 10'd2;
                        if (remaining_one) begin
                            wait_count <= write ? T_WR - 2 : 0;
                            state <= write ? S_STOP : S_PRECHARGE;
                        end else
                            state <= S_DATA;
                    end else
                        wait_count <= wait_count - 4'd1;
                end

                S_DATA: begin
                    col <= col + 9'd1;
                    remaining <= remaining - 10'd1;
                    remaining_one <= remaining == 10'd2;
                    if (remaining_one) begin
                        wait_count <= write ? T_WR - 2 : 0;
                        state <= write ? S_STOP : S_PRECHARGE;
                    end
                end

                // Writes end with BURST TERMINATE, reads are cut by the PRECHARGE itself.
                S_STOP: begin
                    req_done <= 1'b1;
                    state <= S_PRECHARGE;
                end
                S_PRECHARGE: begin
                    if (ras_count == 4'd0 && wait_count == 4'd0) begin
                        wait_count <= T_RP - 2;
                        state <= S_WAIT;
                    end else if (wait_count != 4'd0)
                        wait_count <= wait_count - 4'd1;
                end

                S_WAIT: begin
                    if (wait_count == 4'd0) begin
                        idle <= 1'b1;
                        state <= S_IDLE;
                    end else
                        wait_count <= wait_count - 4'd1;
                end

                default: begin
                    idle <= 1'b1;
                    state <= S_IDLE;
                end
            endcase

            if (read_pipe[RD_LAT + 2] && read_last_pipe[RD_LAT + 2])
                req_done <= 1'b1;
        end
    end

    // OUTPUT PIPELINE
    // The command passes three registers after its decode, as write data passes the burst
    // buffer's read latch and output register after the fetch and then dq_out_q, so both reach
    // sdram_io on the same edge. dq_oe has no reset, so that no reset net has to reach the 64 DQ
    // enable registers in the I/O cells. It follows issue_oe, which is reset, one cycle later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            // CKE stays high through a reset: the chip sees NOP, not an undefined power-down entry
            early_cke <= 1'b1;
            early_code <= C_NOP;
            early_oe <= 1'b0;
            early_dqm <= 1'b1;
            issue_cke <= 1'b1;
            issue_code <= C_NOP;
            issue_oe <= 1'b0;
            issue_dqm <= 1'b1;
            cmd_cke <= 1'b1;
            cmd_code <= C_NOP;
            cmd_dqm <= 4'hf;
        end else begin
            early_cke <= 1'b1;
            early_code <= next_code;
            early_oe <= data_cycle && write;
            early_dqm <= !init_done;
            issue_cke <= early_cke;
            issue_code <= early_code;
            issue_oe <= early_oe;
            issue_dqm <= early_dqm;
            cmd_cke <= issue_cke;
            cmd_code <= issue_code;
            cmd_dqm <= {4{issue_dqm}};
        end
    end

    always @(posedge clk) begin
        early_ba <= next_ba;
        early_a <= next_a;
        issue_ba <= early_ba;
        issue_a <= early_a;
        cmd_ba <= issue_ba;
        cmd_a <= issue_a;
        dq_out_q <= wr_data;
        dq_oe <= issue_oe;
    end

    assign dq_out = dq_out_q;

    // READ RETURN
    integer i;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pipe <= {(RD_LAT + 3){1'b0}};
        else
            read_pipe <= {read_pipe[RD_LAT+1:0], data_cycle && !write};
    end

    always @(posedge clk) begin
        read_last_pipe <= {read_last_pipe[RD_LAT+1:0], remaining_one};
        read_col_pipe[0] <= col;
        for (i = 1; i <= RD_LAT + 2; i = i + 1)
            read_col_pipe[i] <= read_col_pipe[i - 1];
        rd_data_q <= dq_in;
    end

    assign rd_valid = read_pipe[RD_LAT + 2];
    assign rd_col = read_col_pipe[RD_LAT + 2];
    assign rd_data = rd_data_q;
endmodule
