// Grid packetizer: three UDP/IPv4 frames per antenna grid, GMII bytes out.
module eth_tx (
    input              clk,
    input              rst_n,

    // settings, taken at the start of each frame
    input              enable,
    input      [47:0]  dst_mac,
    input      [47:0]  src_mac,
    input      [31:0]  src_ip,
    input      [31:0]  dst_ip,
    input      [15:0]  src_port,
    input      [15:0]  dst_port,

    // grid crossing
    input              eth_up,
    input              tone_valid,
    output             tone_ready,
    input      [31:0]  tone_data,
    input              head_valid,
    output             head_ready,
    input      [134:0] head_data,

    // GMII
    output reg [7:0]   gmii_d,
    output reg         gmii_en,
    output             gmii_er,

    // events and status
    output reg         ev_frame,
    output reg         ev_grid,
    output reg         ev_drop,
    output reg         ev_cut,
    output             busy
);

    assign gmii_er = 1'b0;

    localparam [9:0] TONES = 10'd839;

    // GRID SEQUENCE
    localparam [2:0] S_IDLE  = 3'd0;
    localparam [2:0] S_WAIT  = 3'd1;
    localparam [2:0] S_FRAME = 3'd2;
    localparam [2:0] S_NEXT  = 3'd3;
    localparam [2:0] S_DRAIN = 3'd4;

    reg  [2:0]   state;
    reg  [134:0] head;
    reg  [1:0]   part;
    reg  [9:0]   drain_left;
    reg          lost;           // the crossing was reset during this grid
    reg          cut;            // this frame ran out of tones
    reg  [3:0]   gap;            // idle bytes still owed after a frame
    reg          frame_end;

    wire [9:0]   part_tones = (part == 2'd2) ? 10'd279 : 10'd280;

    wire [9:0]   part_first = (part == 2'd0) ? 10'd0 : (part == 2'd1) ? 10'd280 : 10'd560;

    // The crossing state is registered first, so the route from the FIFO reset synchronizers
    // ends in a flop. A grid is taken only once the copy is up, to keep head and tones in step.
    reg          up;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            up <= 1'b0;
        else
            up <= eth_up;
    end

    assign head_ready = (state == S_IDLE) && up;
    assign busy       = (state != S_IDLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= S_IDLE;
            part       <= 2'd0;
            drain_left <= 10'd0;
            lost       <= 1'b0;
            ev_grid    <= 1'b0;
            ev_drop    <= 1'b0;
            ev_cut     <= 1'b0;
        end else begin
            ev_grid <= 1'b0;
            ev_drop <= 1'b0;
            ev_cut  <= 1'b0;
            if (state != S_IDLE && !up)
                lost <= 1'b1;

            case (state)
                S_IDLE:
                    if (head_valid && up) begin
                        part       <= 2'd0;
                        lost       <= 1'b0;
                        drain_left <= TONES;
                        state      <= enable ? S_WAIT : S_DRAIN;
                    end

                S_WAIT:
                    if (lost || !up) begin
                        ev_cut <= 1'b1;
                        state  <= S_IDLE;
                    end else if (gap == 4'd0) begin
                        state <= S_FRAME;
                    end

                S_FRAME:
                    if (frame_end)
                        state <= S_NEXT;

                S_NEXT:
                    if (lost || cut) begin
                        ev_cut <= 1'b1;
                        state  <= S_IDLE;
                    end else if (part == 2'd2) begin
                        ev_grid <= 1'b1;
                        state   <= S_IDLE;
                    end else begin
                        part  <= part + 2'd1;
                        state <= S_WAIT;
                    end

                // Output disabled: the grid is read and thrown away.
                S_DRAIN:
                    if (lost || !up) begin
                        ev_cut <= 1'b1;
                        state  <= S_IDLE;
                    end else if (tone_valid) begin
                        drain_left <= drain_left - 10'd1;
                        if (drain_left == 10'd1) begin
                            ev_drop <= 1'b1;
                            state   <= S_IDLE;
                        end
                    end

                default: state <= S_IDLE;
            endcase
        end
    end

    always @(posedge clk)
        if (state == S_IDLE && head_valid)
            head <= head_data;

    // FRAME SETTINGS
    reg  [47:0] f_dst_mac;
    reg  [47:0] f_src_mac;
    reg  [31:0] f_src_ip;
    reg  [31:0] f_dst_ip;
    reg  [15:0] f_src_port;
    reg  [15:0] f_dst_port;
    reg  [15:0] f_ip_len;
    reg  [15:0] f_udp_len;
    reg  [9:0]  f_first;
    reg  [9:0]  f_tones;
    wire        frame_start = (state == S_WAIT) && !lost && up && gap == 4'd0;

    always @(posedge clk)
        if (frame_start) begin
            f_dst_mac  <= dst_mac;
            f_src_mac  <= src_mac;
            f_src_ip   <= src_ip;
            f_dst_ip   <= dst_ip;
            f_src_port <= src_port;
            f_dst_port <= dst_port;
            f_ip_len   <= 16'd60 + {4'd0, part_tones, 2'd0};
            f_udp_len  <= 16'd40 + {4'd0, part_tones, 2'd0};
            f_first    <= part_first;
            f_tones    <= part_tones;
        end

    // IPV4 HEADER CHECKSUM
    // Summed one word per cycle under the preamble, folded before byte 24 is due.
    reg [19:0] sum;
    reg [15:0] ip_check;
    reg [3:0]  step;

    always @(posedge clk)
        if (frame_start)
            step <= 4'd0;
        else if (step != 4'd15)
            step <= step + 4'd1;

    // One adder, its operand chosen a cycle ahead.
    reg [15:0] addend;

    always @(posedge clk) begin
        case (step)
            4'd0:    addend <= 16'h4011;              // TTL, protocol
            4'd1:    addend <= f_ip_len;
            4'd2:    addend <= f_src_ip[31:16];
            4'd3:    addend <= f_src_ip[15:0];
            4'd4:    addend <= f_dst_ip[31:16];
            4'd5:    addend <= f_dst_ip[15:0];
            default: addend <= 16'd0;
        endcase

        if (step == 4'd0)
            sum <= 20'h0_8500;                        // 0x4500 + flags 0x4000
        else if (step <= 4'd6)
            sum <= sum + {4'd0, addend};
        else if (step == 4'd7)
            sum <= {4'd0, sum[15:0]} + {16'd0, sum[19:16]};

        if (step == 4'd8)
            ip_check <= ~(sum[15:0] + {12'd0, sum[19:16]});
    end

    // BYTE GENERATION
    localparam [1:0] F_PRE  = 2'd0;
    localparam [1:0] F_HDR  = 2'd1;
    localparam [1:0] F_TONE = 2'd2;
    localparam [1:0] F_FCS  = 2'd3;

    localparam [1:0] K_PLAIN = 2'd0;   // preamble and SFD, outside the CRC
    localparam [1:0] K_DATA  = 2'd1;
    localparam [1:0] K_FCS   = 2'd2;

    reg  [1:0]  phase;
    reg  [2:0]  pre_count;
    reg  [6:0]  hdr_index;
    reg  [7:0]  hdr_byte;
    reg  [9:0]  tones_left;
    reg  [1:0]  tone_byte;
    reg  [23:0] tone_rest;
    reg  [1:0]  fcs_index;
    reg  [7:0]  s1_byte;
    reg         s1_en;
    reg  [1:0]  s1_kind;
    reg  [1:0]  s1_fcs_index;
    wire        running   = (state == S_FRAME) && !frame_end;

    // TONE PREFETCH
    // Up to two tones are held ahead in a small buffer, so the FIFO's block
    // RAM output only drives a register and its read enable comes straight
    // from the register fetch_ok. The grid is whole in the FIFO before it starts.
    reg  [31:0] buffer0;
    reg  [31:0] buffer1;
    reg         buffer_write;
    reg         buffer_read;
    reg  [1:0]  held;
    reg  [9:0]  fetched;
    reg         fetching;   // the grid of head is being read
    reg         fetch_ok;
    wire        fetch      = fetch_ok & tone_valid;
    wire        use_word   = running && phase == F_TONE && tone_byte == 2'd0 && held != 2'd0 && !cut;
    wire        grid_start = (state == S_IDLE) && head_valid && up && enable;
    wire        grid_end   = ((state == S_WAIT) && (lost || !up)) ||
                             ((state == S_NEXT) && (lost || cut || part == 2'd2));
    wire [1:0]  held_next  = grid_start ? 2'd0 : held + {1'b0, fetch} - {1'b0, use_word};
    reg         fetched_last;   // one tone of the grid is still to fetch
    reg         fetched_all;
    wire        fetched_all_next = !grid_start && (fetched_all || (fetched_last && fetch));

    assign tone_ready = fetch_ok || (state == S_DRAIN);

    always @(posedge clk) begin
        if (fetch && !buffer_write)
            buffer0 <= tone_data;
        if (fetch && buffer_write)
            buffer1 <= tone_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 1'b0;
            buffer_read  <= 1'b0;
            held         <= 2'd0;
            fetched      <= 10'd0;
            fetched_last <= 1'b0;
            fetched_all  <= 1'b0;
            fetching     <= 1'b0;
            fetch_ok     <= 1'b0;
        end else begin
            held        <= held_next;
            fetched_all <= fetched_all_next;
            if (grid_start) begin
                fetched      <= 10'd0;
                fetched_last <= 1'b0;
                fetching     <= 1'b1;
            end else begin
                fetched      <= fetched + {9'd0, fetch};
                fetched_last <= fetch ? (fetched == TONES - 10'd2) : (fetched == TONES - 10'd1);
                if (grid_end)
                    fetching <= 1'b0;
            end
            // Starts a cycle after the grid does. The grid's end needs no
            // early stop, because by then every tone was fetched or the
            // crossing was reset.
            fetch_ok <= fetching && up && !lost && !fetched_all_next && held_next != 2'd2;
            if (grid_start) begin
                buffer_write <= 1'b0;
                buffer_read  <= 1'b0;
            end else begin
                if (fetch)
                    buffer_write <= ~buffer_write;
                if (use_word)
                    buffer_read <= ~buffer_read;
            end
        end
    end

    wire [31:0] word = buffer_read ? buffer1 : buffer0;

    // HEADER BYTES
    wire [15:0] band = {{5{head[42]}}, head[42:32]};

    // Looked up in two registered steps, eight bytes of every group and then
    // the group, so hdr_index runs two cycles ahead of the byte on s1.
    wire [7:0] header_bytes [0:79];

    assign header_bytes[0] = f_dst_mac[47:40];
    assign header_bytes[1] = f_dst_mac[39:32];
    assign header_bytes[2] = f_dst_mac[31:24];
    assign header_bytes[3] = f_dst_mac[23:16];
    assign header_bytes[4] = f_dst_mac[15:8];
    assign header_bytes[5] = f_dst_mac[7:0];
    assign header_bytes[6] = f_src_mac[47:40];
    assign header_bytes[7] = f_src_mac[39:32];
    assign header_bytes[8] = f_src_mac[31:24];
    assign header_bytes[9] = f_src_mac[23:16];
    assign header_bytes[10] = f_src_mac[15:8];
    assign header_bytes[11] = f_src_mac[7:0];
    assign header_bytes[12] = 8'h08;
    assign header_bytes[13] = 8'h00;
    // IPv4
    assign header_bytes[14] = 8'h45;
    assign header_bytes[15] = 8'h00;
    assign header_bytes[16] = f_ip_len[15:8];
    assign header_bytes[17] = f_ip_len[7:0];
    assign header_bytes[18] = 8'h00;
    assign header_bytes[19] = 8'h00;
    assign header_bytes[20] = 8'h40;
    assign header_bytes[21] = 8'h00;
    assign header_bytes[22] = 8'd64;
    assign header_bytes[23] = 8'd17;
    assign header_bytes[24] = ip_check[15:8];
    assign header_bytes[25] = ip_check[7:0];
    assign header_bytes[26] = f_src_ip[31:24];
    assign header_bytes[27] = f_src_ip[23:16];
    assign header_bytes[28] = f_src_ip[15:8];
    assign header_bytes[29] = f_src_ip[7:0];
    assign header_bytes[30] = f_dst_ip[31:24];
    assign header_bytes[31] = f_dst_ip[23:16];
    assign header_bytes[32] = f_dst_ip[15:8];
    assign header_bytes[33] = f_dst_ip[7:0];
    // UDP, checksum 0
    assign header_bytes[34] = f_src_port[15:8];
    assign header_bytes[35] = f_src_port[7:0];
    assign header_bytes[36] = f_dst_port[15:8];
    assign header_bytes[37] = f_dst_port[7:0];
    assign header_bytes[38] = f_udp_len[15:8];
    assign header_bytes[39] = f_udp_len[7:0];
    assign header_bytes[40] = 8'h00;
    assign header_bytes[41] = 8'h00;
    // grid header
    assign header_bytes[42] = 8'h50;
    assign header_bytes[43] = 8'h47;
    assign header_bytes[44] = 8'h01;
    assign header_bytes[45] = {6'd0, part};
    assign header_bytes[46] = head[116:109];
    assign header_bytes[47] = head[108:101];
    assign header_bytes[48] = head[100:93];
    assign header_bytes[49] = head[92:85];
    assign header_bytes[50] = {6'd0, head[84:83]};
    assign header_bytes[51] = head[82:75];
    assign header_bytes[52] = {4'd0, head[74:71]};
    assign header_bytes[53] = {6'd0, head[70:69]};
    assign header_bytes[54] = {6'd0, head[68:67]};
    assign header_bytes[55] = head[66:59];
    assign header_bytes[56] = head[58:51];
    assign header_bytes[57] = head[50:43];
    assign header_bytes[58] = {6'd0, f_first[9:8]};
    assign header_bytes[59] = f_first[7:0];
    assign header_bytes[60] = {6'd0, f_tones[9:8]};
    assign header_bytes[61] = f_tones[7:0];
    assign header_bytes[62] = band[15:8];
    assign header_bytes[63] = band[7:0];
    assign header_bytes[64] = head[15:8];
    assign header_bytes[65] = head[7:0];
    assign header_bytes[66] = head[31:24];
    assign header_bytes[67] = head[23:16];
    assign header_bytes[68] = {{3{head[129]}}, head[129:125]};
    assign header_bytes[69] = head[124:117];
    assign header_bytes[70] = {5'd0, head[132:130]};
    assign header_bytes[71] = {6'd0, head[134:133]};
    assign header_bytes[72] = 8'h00;
    assign header_bytes[73] = 8'h00;
    assign header_bytes[74] = 8'h00;
    assign header_bytes[75] = 8'h00;
    assign header_bytes[76] = 8'h00;
    assign header_bytes[77] = 8'h00;
    assign header_bytes[78] = 8'h00;
    assign header_bytes[79] = 8'h00;

    reg [7:0] group_bytes [0:9];
    reg [3:0] group;
    integer   g;

    always @(posedge clk) begin
        for (g = 0; g < 10; g = g + 1)
            group_bytes[g] <= header_bytes[{g[3:0], hdr_index[2:0]}];
        group    <= hdr_index[6:3];
        hdr_byte <= group_bytes[group];
    end


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= F_PRE;
            pre_count    <= 3'd0;
            hdr_index    <= 7'd0;
            tones_left   <= 10'd0;
            tone_byte    <= 2'd0;
            fcs_index    <= 2'd0;
            frame_end    <= 1'b0;
            s1_en        <= 1'b0;
            s1_kind      <= K_PLAIN;
            s1_fcs_index <= 2'd0;
            cut          <= 1'b0;
            gap          <= 4'd0;
            ev_frame     <= 1'b0;
        end else begin
            ev_frame  <= 1'b0;
            frame_end <= 1'b0;
            s1_en     <= 1'b0;
            s1_kind   <= K_PLAIN;
            if (gap != 4'd0 && state != S_FRAME)
                gap <= gap - 4'd1;

            if (frame_start) begin
                phase      <= F_PRE;
                pre_count  <= 3'd0;
                hdr_index  <= 7'd0;
                tones_left <= part_tones;
                tone_byte  <= 2'd0;
                fcs_index  <= 2'd0;
                cut        <= 1'b0;
            end else if (running) begin
                s1_en <= 1'b1;
                case (phase)
                    F_PRE: begin
                        s1_byte   <= (pre_count == 3'd7) ? 8'hD5 : 8'h55;
                        pre_count <= pre_count + 3'd1;
                        if (pre_count >= 3'd6)
                            hdr_index <= hdr_index + 7'd1;
                        if (pre_count == 3'd7)
                            phase <= F_HDR;
                    end

                    F_HDR: begin
                        s1_byte   <= hdr_byte;
                        s1_kind   <= K_DATA;
                        hdr_index <= hdr_index + 7'd1;
                        if (hdr_index == 7'd75)
                            phase <= F_TONE;
                    end

                    F_TONE: begin
                        s1_kind   <= K_DATA;
                        tone_byte <= tone_byte + 2'd1;
                        if (tone_byte == 2'd0) begin
                            if (cut || held == 2'd0) begin
                                cut       <= 1'b1;
                                s1_byte   <= 8'h00;
                                tone_rest <= 24'd0;
                            end else begin
                                s1_byte   <= word[31:24];
                                tone_rest <= word[23:0];
                            end
                        end else begin
                            s1_byte   <= tone_rest[23:16];
                            tone_rest <= {tone_rest[15:0], 8'd0};
                        end
                        if (tone_byte == 2'd3) begin
                            tones_left <= tones_left - 10'd1;
                            if (tones_left == 10'd1)
                                phase <= F_FCS;
                        end
                    end

                    default: begin
                        s1_kind      <= K_FCS;
                        s1_fcs_index <= fcs_index;
                        fcs_index    <= fcs_index + 2'd1;
                        if (fcs_index == 2'd3) begin
                            frame_end <= 1'b1;
                            ev_frame  <= 1'b1;
                            gap       <= 4'd10;
                        end
                    end
                endcase
            end
        end
    end

    // CRC AND OUTPUT
    // A frame cut short goes out with its FCS inverted, so every receiver drops it.
    reg  [31:0] crc;
    wire [31:0] crc_next;
    wire [31:0] fcs = crc ^ {32{~cut}};

    eth_crc32 u_crc (.crc(crc), .data(s1_byte), .next(crc_next));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc     <= 32'hFFFF_FFFF;
            gmii_en <= 1'b0;
            gmii_d  <= 8'h00;
        end else begin
            gmii_en <= s1_en;
            if (s1_en && s1_kind == K_PLAIN)
                crc <= 32'hFFFF_FFFF;
            else if (s1_en && s1_kind == K_DATA)
                crc <= crc_next;

            if (!s1_en)
                gmii_d <= 8'h00;
            else if (s1_kind == K_FCS)
                gmii_d <= fcs[8*s1_fcs_index +: 8];
            else
                gmii_d <= s1_byte;
        end
    end

endmodule
