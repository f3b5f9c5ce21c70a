// Host command parser and register bus master for targets 0 to 5.
module host_cmd #(
    parameter TIMEOUT = 200,   // host cycles from the start of one bus access
    parameter [13:0] LOAD_WORD = 14'h3C00
) (
    input             clk,
    input             rst_n,

    // bytes from and to the USB FIFO
    input             rx_valid,
    output            rx_ready,
    input      [7:0]  rx_data,
    output            tx_valid,
    input             tx_ready,
    output     [7:0]  tx_data,

    // one crossing per target, bit 0 is the host's own registers
    input      [5:0]  tgt_up,
    input      [5:0]  tgt_idle,
    output     [5:0]  tgt_start,
    output reg        tgt_we,
    output reg [13:0] tgt_addr,
    output reg [31:0] tgt_wdata,
    input      [5:0]  tgt_done,
    input      [191:0] tgt_rdata,

    // sample file load stream, memory domain target
    output reg        ld_valid,
    input             ld_ready,
    output reg [31:0] ld_data,
    output reg        ld_last,

    // events for the host registers
    output reg        ev_timeout,
    output reg        ev_refused,
    output reg [31:0] ev_address
);

    // DATA PORTS
    // A block access repeats a data port address and increments any other.
    function is_data_port;
        input [17:0] target_word;
        begin
            case (target_word)
                {4'd2, LOAD_WORD}: is_data_port = 1'b1;   // sample file load
                {4'd3, 14'h011},                          // window list
                {4'd3, 14'h013},                          // combine weights
                {4'd3, 14'h015},                          // correction H
                {4'd3, 14'h017},                          // row-class map
                {4'd5, 14'h009}:   is_data_port = 1'b1;   // trace store
                default:           is_data_port = 1'b0;
            endcase
        end
    endfunction

    // BUS ACCESS
    // A_QUEUE and A_WAIT differ in one bit, because the start decision reads tgt_up straight from
    // the crossing and its fall is asynchronous. Every decision on a fall uses up_seen instead.
    localparam [2:0] A_IDLE  = 3'd0;
    localparam [2:0] A_QUEUE = 3'd1;   // waiting for the crossing to be up and idle
    localparam [2:0] A_WAIT  = 3'd3;
    localparam [2:0] A_LOAD  = 3'd4;
    localparam [2:0] A_DONE  = 3'd6;

    reg  [2:0]  access_state;
    reg         acc_start;
    reg         acc_we;
    reg         acc_last;
    reg  [31:0] acc_addr;
    reg  [31:0] acc_wdata;
    reg  [1:0]  acc_status;
    reg  [31:0] acc_rdata;
    reg  [7:0]  timer;
    reg  [2:0]  target;
    reg  [5:0]  up_seen;               // tgt_up one cycle late

    wire [2:0]  start_target = acc_addr[30:28];
    wire        start_bad    = acc_addr[31] || acc_addr[30:28] > 3'd5 ||
                               acc_addr[27:16] != 12'd0 || acc_addr[1:0] != 2'd0;
    wire        target_down  = !up_seen[target];
    wire        expired      = (timer == TIMEOUT[7:0]);

    // The request leaves in the first cycle in which the crossing is up and idle.
    wire        issue = (access_state == A_QUEUE) && tgt_up[target] && tgt_idle[target] && !expired;

    assign tgt_start = {5'd0, issue} << target;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            up_seen <= 6'd0;
        else
            up_seen <= tgt_up;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= A_IDLE;
            ld_valid     <= 1'b0;
            ev_timeout   <= 1'b0;
            ev_refused   <= 1'b0;
            timer        <= 8'd0;
            target       <= 3'd0;
            acc_status   <= 2'd0;
        end else begin
            ev_timeout <= 1'b0;
            ev_refused <= 1'b0;
            if (access_state != A_IDLE && access_state != A_DONE)
                timer <= timer + 8'd1;

            case (access_state)
                A_IDLE:
                    if (acc_start) begin
                        timer  <= 8'd0;
                        target <= start_target;
                        if (start_bad) begin
                            acc_status   <= 2'd2;
                            access_state <= A_DONE;
                        end else if (acc_we && start_target == 3'd2 && acc_addr[15:2] == LOAD_WORD) begin
                            ld_valid     <= 1'b1;
                            access_state <= A_LOAD;
                        end else begin
                            access_state <= A_QUEUE;
                        end
                    end

                A_QUEUE:
                    if (expired) begin
                        acc_status   <= 2'd1;
                        ev_refused   <= target_down;
                        ev_timeout   <= ~target_down;
                        access_state <= A_DONE;
                    end else if (issue) begin
                        access_state <= A_WAIT;
                    end

                // The request was lost with the crossing if it went down.
                A_WAIT:
                    if (tgt_done[target]) begin
                        acc_status   <= 2'd0;
                        access_state <= A_DONE;
                    end else if (target_down) begin
                        acc_status   <= 2'd1;
                        ev_refused   <= 1'b1;
                        access_state <= A_DONE;
                    end else if (expired) begin
                        acc_status   <= 2'd1;
                        ev_timeout   <= 1'b1;
                        access_state <= A_DONE;
                    end

                // The load FIFO is not ready while the memory domain is in reset, so the word
                // waits there. It is withdrawn at the time-out, which the FIFO tolerates.
                A_LOAD:
                    if (ld_ready) begin
                        ld_valid     <= 1'b0;
                        acc_status   <= 2'd0;
                        access_state <= A_DONE;
                    end else if (expired) begin
                        ld_valid     <= 1'b0;
                        acc_status   <= 2'd1;
                        ev_refused   <= target_down;
                        ev_timeout   <= ~target_down;
                        access_state <= A_DONE;
                    end

                default:
                    access_state <= A_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (access_state == A_IDLE && acc_start) begin
            tgt_we     <= acc_we;
            tgt_addr   <= acc_addr[15:2];
            tgt_wdata  <= acc_wdata;
            ld_data    <= acc_wdata;
            ld_last    <= acc_last;
            acc_rdata  <= 32'd0;
            ev_address <= acc_addr;
        end
        if (access_state == A_WAIT && tgt_done[target])
            acc_rdata <= tgt_rdata[32*target +: 32];
    end

    // The result stays readable until the next access starts.
    reg acc_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acc_done <= 1'b0;
        else if (acc_start)
            acc_done <= 1'b0;
        else if (access_state == A_DONE)
            acc_done <= 1'b1;
    end

    // RESPONSE BYTES
    reg  [47:0] out_buf;
    reg  [2:0]  out_left;
    reg         out_load;
    reg  [47:0] out_word;
    reg  [2:0]  out_size;
    wire        out_empty = (out_left == 3'd0) & ~out_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_left <= 3'd0;
        else if (out_load)
            out_left <= out_size;
        else if (tx_valid && tx_ready)
            out_left <= out_left - 3'd1;
    end

    always @(posedge clk) begin
        if (out_load)
            out_buf <= out_word;
        else if (tx_valid && tx_ready)
            out_buf <= {out_buf[39:0], 8'd0};
    end

    assign tx_valid = (out_left != 3'd0);
    assign tx_data  = out_buf[47:40];

    // PARSER
    localparam [3:0] P_OP      = 4'd0;
    localparam [3:0] P_ADDR    = 4'd1;
    localparam [3:0] P_DATA    = 4'd2;
    localparam [3:0] P_COUNT   = 4'd3;
    localparam [3:0] P_SINGLE  = 4'd4;
    localparam [3:0] P_REPLY   = 4'd5;
    localparam [3:0] P_BW_DATA = 4'd6;
    localparam [3:0] P_BW_WAIT = 4'd7;
    localparam [3:0] P_BR_NEXT = 4'd8;
    localparam [3:0] P_BR_WAIT = 4'd9;
    localparam [3:0] P_DISCARD = 4'd10;

    localparam [7:0] OP_WRITE = 8'h01;
    localparam [7:0] OP_READ  = 8'h02;
    localparam [7:0] OP_BLOCK_WRITE = 8'h03;
    localparam [7:0] OP_BLOCK_READ  = 8'h04;

    reg  [3:0]  parse_state;
    reg  [7:0]  opcode;
    reg  [1:0]  byte_index;
    reg  [31:0] address;
    reg  [23:0] word;
    reg  [15:0] remaining;
    reg         first_word;
    reg  [1:0]  block_status;
    reg  [5:0]  quiet;

    wire        byte_in  = rx_valid & rx_ready;

    // An empty block read still reports an unmapped address.
    wire [2:0]  start_bad_block = (address[31] || address[30:28] > 3'd5 || address[27:16] != 12'd0 ||
                                   address[1:0] != 2'd0) ? 3'd2 : 3'd0;
    wire [31:0] word_in  = {word[23:0], rx_data};
    wire [31:0] next_address = is_data_port({address[31:28], address[15:2]}) ? address : address + 32'd4;

    assign rx_ready = (parse_state == P_OP) || (parse_state == P_ADDR) || (parse_state == P_DATA) ||
                      (parse_state == P_COUNT) || (parse_state == P_DISCARD) ||
                      (parse_state == P_BW_DATA && remaining != 16'd0 && !acc_start &&
                       access_state == A_IDLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parse_state  <= P_OP;
            byte_index   <= 2'd0;
            acc_start    <= 1'b0;
            out_load     <= 1'b0;
            first_word   <= 1'b0;
            block_status <= 2'd0;
            remaining    <= 16'd0;
            quiet        <= 6'd0;
        end else begin
            acc_start <= 1'b0;
            out_load  <= 1'b0;

            case (parse_state)
                P_OP:
                    if (byte_in) begin
                        opcode     <= rx_data;
                        byte_index <= 2'd0;
                        if (rx_data >= OP_WRITE && rx_data <= OP_BLOCK_READ) begin
                            parse_state <= P_ADDR;
                        end else begin
                            out_word    <= {8'h80, 8'h03, 32'd0};
                            out_size    <= 3'd2;
                            out_load    <= 1'b1;
                            quiet       <= 6'd0;
                            parse_state <= P_DISCARD;
                        end
                    end

                P_ADDR:
                    if (byte_in) begin
                        word       <= word_in[23:0];
                        byte_index <= byte_index + 2'd1;
                        if (byte_index == 2'd3) begin
                            address <= word_in;
                            case (opcode)
                                OP_WRITE: parse_state <= P_DATA;
                                OP_READ: begin
                                    acc_start   <= 1'b1;
                                    acc_we      <= 1'b0;
                                    acc_addr    <= word_in;
                                    parse_state <= P_SINGLE;
                                end
                                default:  parse_state <= P_COUNT;
                            endcase
                        end
                    end

                P_DATA:
                    if (byte_in) begin
                        word       <= word_in[23:0];
                        byte_index <= byte_index + 2'd1;
                        if (byte_index == 2'd3) begin
                            acc_start   <= 1'b1;
                            acc_we      <= 1'b1;
                            acc_last    <= 1'b1;
                            acc_addr    <= address;
                            acc_wdata   <= word_in;
                            parse_state <= P_SINGLE;
                        end
                    end

                P_COUNT:
                    if (byte_in) begin
                        word       <= word_in[23:0];
                        byte_index <= byte_index + 2'd1;
                        if (byte_index == 2'd1) begin
                            remaining    <= word_in[15:0];
                            first_word   <= 1'b1;
                            block_status <= 2'd0;
                            byte_index   <= 2'd0;
                            parse_state  <= (opcode == OP_BLOCK_WRITE) ? P_BW_DATA : P_BR_NEXT;
                        end
                    end

                P_SINGLE:
                    if (acc_done && !acc_start && out_empty) begin
                        out_word    <= (opcode == OP_READ) ?
                                       {8'h82, 6'd0, acc_status, acc_rdata} :
                                       {8'h81, 6'd0, acc_status, 32'd0};
                        out_size    <= (opcode == OP_READ) ? 3'd6 : 3'd2;
                        out_load    <= 1'b1;
                        parse_state <= P_REPLY;
                    end

                P_REPLY:
                    parse_state <= P_OP;

                // BLOCK WRITE
                // Words after a failure are still read from the FIFO but not written.
                P_BW_DATA:
                    if (remaining == 16'd0) begin
                        if (out_empty) begin
                            out_word    <= {8'h83, 6'd0, block_status, 32'd0};
                            out_size    <= 3'd2;
                            out_load    <= 1'b1;
                            parse_state <= P_REPLY;
                        end
                    end else if (byte_in) begin
                        word       <= word_in[23:0];
                        byte_index <= byte_index + 2'd1;
                        if (byte_index == 2'd3) begin
                            remaining <= remaining - 16'd1;
                            if (block_status == 2'd0) begin
                                acc_start   <= 1'b1;
                                acc_we      <= 1'b1;
                                acc_last    <= (remaining == 16'd1);
                                acc_addr    <= address;
                                acc_wdata   <= word_in;
                                parse_state <= P_BW_WAIT;
                            end
                        end
                    end

                P_BW_WAIT:
                    if (acc_done && !acc_start) begin
                        block_status <= acc_status;
                        address      <= next_address;
                        parse_state  <= P_BW_DATA;
                    end

                // BLOCK READ
                // The status byte goes out with the first word. A later failure
                // sends zero words to the end and is kept in the host registers.
                P_BR_NEXT:
                    if (remaining == 16'd0) begin
                        if (first_word && out_empty) begin
                            out_word    <= {8'h84, 5'd0, start_bad_block, 32'd0};
                            out_size    <= 3'd2;
                            out_load    <= 1'b1;
                            parse_state <= P_REPLY;
                        end else if (!first_word) begin
                            parse_state <= P_OP;
                        end
                    end else if (block_status != 2'd0) begin
                        if (out_empty) begin
                            out_word    <= 48'd0;
                            out_size    <= 3'd4;
                            out_load    <= 1'b1;
                            remaining   <= remaining - 16'd1;
                        end
                    end else begin
                        acc_start   <= 1'b1;
                        acc_we      <= 1'b0;
                        acc_addr    <= address;
                        parse_state <= P_BR_WAIT;
                    end

                P_BR_WAIT:
                    if (acc_done && !acc_start && out_empty) begin
                        if (first_word)
                            out_word <= {8'h84, 6'd0, acc_status, acc_rdata};
                        else
                            out_word <= {acc_rdata, 16'd0};
                        out_size     <= first_word ? 3'd6 : 3'd4;
                        out_load     <= 1'b1;
                        first_word   <= 1'b0;
                        block_status <= acc_status;
                        remaining    <= remaining - 16'd1;
                        address      <= next_address;
                        parse_state  <= P_BR_NEXT;
                    end

                // Bytes are dropped until the FIFO has been empty for 32 cycles.
                P_DISCARD:
                    if (byte_in)
                        quiet <= 6'd0;
                    else if (quiet == 6'd32)
                        parse_state <= P_OP;
                    else
                        quiet <= quiet + 6'd1;

                default:
                    parse_state <= P_OP;
            endcase
        end
    end

endmodule
