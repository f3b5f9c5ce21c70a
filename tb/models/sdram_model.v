// SDR SDRAM, 16M x 32 in four banks, with command, timing, refresh and initialization checks.
`timescale 1ns/1ps

module sdram_model #(
    parameter NAME = "sdram",
    parameter integer CHIP = 0,          // index for the fault plusargs, 0 for A and 1 for B
    // assumed datasheet figures (ns unless named in cycles)
    parameter real T_CK_MIN = 7.5,
    parameter real T_AC = 6.0,           // CL 3
    parameter real T_OH = 2.5,
    parameter real T_IS = 1.5,
    parameter real T_IH = 0.8,
    parameter real BOARD_SKEW = 0.0,     // pin and trace skew charged to setup and hold
    parameter real T_RCD = 21.0,
    parameter real T_RP = 21.0,
    parameter real T_RC = 70.0,
    parameter real T_RAS = 45.0,
    parameter real T_RAS_MAX = 100000.0,
    parameter real T_RRD = 12.0,
    parameter real T_WR = 15.0,
    parameter real T_RFC = 70.0,
    parameter integer T_MRD_CYCLES = 2,
    parameter real T_REFI = 7812.5,      // 64 ms / 8192 rows
    parameter integer REF_POSTPONE = 8,  // refreshes that may be owed at any time
    parameter real T_INIT = 100000.0,
    parameter integer INIT_REFS = 2,
    parameter integer SLOTS = 1024,      // 512-word pages held at the start, 2^19 words
    parameter integer ERROR_PRINTS = 20
) (
    input        clk,
    input        cke,
    input        cs_n,
    input        ras_n,
    input        cas_n,
    input        we_n,
    input  [1:0] ba,
    input [12:0] a,
    inout [31:0] dq,
    input  [3:0] dqm
);

    localparam real TOLERANCE = 0.001;
    localparam [3:0] CMD_MRS = 4'b0000;
    localparam [3:0] CMD_REF = 4'b0001;
    localparam [3:0] CMD_PRE = 4'b0010;
    localparam [3:0] CMD_ACT = 4'b0011;
    localparam [3:0] CMD_WRITE = 4'b0100;
    localparam [3:0] CMD_READ = 4'b0101;
    localparam [3:0] CMD_BST = 4'b0110;
    localparam [3:0] CMD_NOP = 4'b0111;
    localparam [3:0] CMD_DESELECT = 4'b1000;

    // ERRORS
    integer error_count = 0;

    task report;
        input [8*48-1:0] message;
        begin
            error_count = error_count + 1;
            if (error_count <= ERROR_PRINTS)
                $display("SDRAM-ERROR %0s at %0.3f ns: %0s", NAME, $realtime, message);
        end
    endtask

    // A command, write or read outside its setup and hold stops the run, unless +sdram_tolerate asks
    // for the violations to be counted. The word involved is then corrupted.
    integer timing_faults = 0;
    reg     tolerate = 1'b0;

    task timing_fault;
        input [8*48-1:0] message;
        begin
            if (tolerate) begin
                timing_faults = timing_faults + 1;
                if (timing_faults <= ERROR_PRINTS)
                    $display("SDRAM-NOTE %0s at %0.3f ns: %0s, counted", NAME, $realtime, message);
            end else begin
                report(message);
                $display("SDRAM-ERROR %0s: run stopped on a timing violation", NAME);
                $finish;
            end
        end
    endtask

    task check_gap;
        input real since;
        input real minimum;
        input [8*48-1:0] message;
        begin
            if ($realtime - since < minimum - TOLERANCE)
                report(message);
        end
    endtask

    // SETTINGS
    real    init_time;
    real    refresh_interval;
    real    access_time;

    initial begin
        if (!$value$plusargs("sdram_init_us=%f", init_time))
            init_time = T_INIT / 1000.0;
        init_time = init_time * 1000.0;
        if (!$value$plusargs("sdram_refi_ns=%f", refresh_interval))
            refresh_interval = T_REFI;
        if (!$value$plusargs("sdram_tac_ns=%f", access_time))
            access_time = T_AC;
        tolerate = $test$plusargs("sdram_tolerate");
    end

    // FAULT PLANTS
    // A data pin of one chip stuck at a level, an address or bank line of one chip stuck at a level,
    // and two lines of one chip shorted together, which both then read as the AND of the two. Lines
    // 0 to 12 are A0 to A12, and lines 13 and 14 are BA0 and BA1.
    integer stuck_chip;
    integer stuck_bit;
    integer stuck_value;
    integer line_chip;
    integer line_stuck;
    integer line_value;
    integer short_chip;
    integer short_low;
    integer short_high;
    reg [31:0] stuck_mask = 32'd0;
    reg [31:0] stuck_level = 32'd0;
    reg [14:0] line_mask = 15'd0;
    reg [14:0] line_level = 15'd0;
    reg [14:0] short_mask = 15'd0;

    initial begin
        if ($value$plusargs("sdram_stuck_chip=%d", stuck_chip) && stuck_chip == CHIP) begin
            if (!$value$plusargs("sdram_stuck_bit=%d", stuck_bit))
                stuck_bit = 0;
            if (!$value$plusargs("sdram_stuck_value=%d", stuck_value))
                stuck_value = 0;
            stuck_mask = 32'd1 << stuck_bit;
            stuck_level = stuck_value ? stuck_mask : 32'd0;
            $display("SDRAM-NOTE %0s: DQ%0d planted stuck at %0d", NAME, stuck_bit, stuck_value);
        end
        if ($value$plusargs("sdram_line_stuck_chip=%d", line_chip) && line_chip == CHIP) begin
            if (!$value$plusargs("sdram_line_stuck=%d", line_stuck))
                line_stuck = 0;
            if (!$value$plusargs("sdram_line_stuck_value=%d", line_value))
                line_value = 0;
            if (line_stuck < 0 || line_stuck > 14)
                report("no such address or bank line");
            line_mask = 15'd1 << line_stuck;
            line_level = line_value ? line_mask : 15'd0;
            $display("SDRAM-NOTE %0s: %0s%0d planted stuck at %0d", NAME, line_stuck < 13 ? "A" : "BA",
                     line_stuck % 13, line_value);
        end
        if ($value$plusargs("sdram_short_chip=%d", short_chip) && short_chip == CHIP) begin
            if (!$value$plusargs("sdram_short_low=%d", short_low))
                short_low = 0;
            if (!$value$plusargs("sdram_short_high=%d", short_high))
                short_high = 1;
            if (short_low < 0 || short_low > 14 || short_high < 0 || short_high > 14 || short_low == short_high)
                report("no such pair of lines to short");
            short_mask = (15'd1 << short_low) | (15'd1 << short_high);
            $display("SDRAM-NOTE %0s: %0s%0d and %0s%0d planted shorted", NAME, short_low < 13 ? "A" : "BA",
                     short_low % 13, short_high < 13 ? "A" : "BA", short_high % 13);
        end
    end

    function [31:0] stuck;
        input [31:0] data;
        begin
            stuck = (data & ~stuck_mask) | stuck_level;
        end
    endfunction

    // A stuck line wins over a short on the same chip.
    function [14:0] faulted;
        input [14:0] lines;
        reg   [14:0] shorted;
        begin
            shorted = ((lines & short_mask) == short_mask) ? lines : lines & ~short_mask;
            faulted = (shorted & ~line_mask) | line_level;
        end
    endfunction

    // SPARSE STORAGE
    // A 512-word page is allocated on the first write to a bank and row, so every row written is
    // held apart. Under Verilator the store doubles when it is full, up to all 32,768 pages of the
    // chip. Icarus keeps SLOTS pages and reports a write beyond them.
`ifdef VERILATOR
    reg [31:0] store [];
    reg        written [];
`else
    reg [31:0] store [0:SLOTS*512-1];
    reg        written [0:SLOTS*512-1];
`endif
    integer    page_slot [0:32767];
    integer    slots = SLOTS;
    integer    slots_used = 0;
    integer    unwritten_reads = 0;
    integer    index;

    initial begin
        #0;
`ifdef VERILATOR
        store = new[slots * 512];
        written = new[slots * 512];
`endif
        for (index = 0; index < 32768; index = index + 1)
            page_slot[index] = -1;
        for (index = 0; index < slots * 512; index = index + 1)
            written[index] = 1'b0;
    end

    function [31:0] word_address;
        input [1:0] bank;
        input [12:0] row;
        input [8:0] column;
        begin
            word_address = {7'd0, row, bank, column};
        end
    endfunction

    task write_word;
        input [1:0] bank;
        input [12:0] row;
        input [8:0] column;
        input [31:0] data;
        input [3:0] mask;
        integer page;
        integer location;
        integer lane;
        integer fill;
        begin
            page = {row, bank};
`ifdef VERILATOR
            if (page_slot[page] < 0 && slots_used == slots && slots < 32768) begin
                slots = 2 * slots < 32768 ? 2 * slots : 32768;
                store = new[slots * 512](store);
                written = new[slots * 512](written);
                for (fill = slots_used * 512; fill < slots * 512; fill = fill + 1)
                    written[fill] = 1'b0;
            end
`endif
            if (page_slot[page] < 0) begin
                if (slots_used == slots)
                    report("storage full, raise SLOTS");
                else begin
                    page_slot[page] = slots_used;
                    slots_used = slots_used + 1;
                end
            end
            if (page_slot[page] >= 0) begin
                location = page_slot[page] * 512 + column;
                for (lane = 0; lane < 4; lane = lane + 1)
                    if (!mask[lane])
                        store[location][8 * lane +: 8] = stuck(data) >> (8 * lane);
                written[location] = 1'b1;
            end
        end
    endtask

    function [31:0] read_word;
        input [1:0] bank;
        input [12:0] row;
        input [8:0] column;
        integer page;
        begin
            page = {row, bank};
            if (page_slot[page] >= 0 && written[page_slot[page] * 512 + column])
                read_word = store[page_slot[page] * 512 + column];
            else
                read_word = 32'hdead0000 ^ word_address(bank, row, column);
        end
    endfunction

    function is_written;
        input [1:0] bank;
        input [12:0] row;
        input [8:0] column;
        begin
            is_written = page_slot[{row, bank}] >= 0 && written[page_slot[{row, bank}] * 512 + column];
        end
    endfunction

    // MODE
    reg [3:0] burst_length = 4'd0;      // 0 full page
    reg       burst_single_write = 1'b0;
    integer   cas_latency = 3;
    reg       mode_set = 1'b0;

    // BANKS
    reg        bank_active [0:3];
    reg [12:0] bank_row [0:3];
    real       act_time [0:3];
    real       pre_time [0:3];
    real       write_end [0:3];
    real       write_unmasked [0:3];    // last write beat with a byte enabled
    real       last_act;
    real       last_ref;
    real       last_mrs_edge;
    real       previous_edge;
    integer    mrs_cycles;

    initial begin
        for (index = 0; index < 4; index = index + 1) begin
            bank_active[index] = 1'b0;
            act_time[index] = -1.0e9;
            pre_time[index] = -1.0e9;
            write_end[index] = -1.0e9;
            write_unmasked[index] = -1.0e9;
        end
        last_act = -1.0e9;
        last_ref = -1.0e9;
        previous_edge = -1.0;
        mrs_cycles = 1000;
    end

    // INITIALIZATION
    real    first_edge = -1.0;
    reg     init_precharged = 1'b0;
    integer init_refreshes = 0;
    reg     init_done = 1'b0;
    real    init_end;
    integer refreshes = 0;              // counted after initialization
    integer refresh_owed = 0;
    reg     refresh_late = 1'b0;
    integer contents_lost = 0;

    // BURST
    reg        burst_active = 1'b0;
    reg        burst_write = 1'b0;
    reg        burst_auto_precharge = 1'b0;
    reg [1:0]  burst_bank;
    reg [8:0]  burst_start;
    integer    burst_count;
    integer    burst_beats;

    // read beats by the edge that samples them, with the DQM seen two edges earlier
    reg        slot_valid [0:7];
    reg [31:0] slot_data [0:7];
    reg [3:0]  slot_mask [0:7];
    integer    edge_count = 0;
    integer    reads = 0;
    integer    writes = 0;

    initial
        for (index = 0; index < 8; index = index + 1) begin
            slot_valid[index] = 1'b0;
            slot_mask[index] = 4'd0;
        end

    function [8:0] burst_column;
        input [8:0] start;
        input integer count;
        begin
            case (burst_length)
                4'd1: burst_column = start;
                4'd2: burst_column = {start[8:1], start[0] ^ count[0]};
                4'd4: burst_column = {start[8:2], start[1:0] + count[1:0]};
                4'd8: burst_column = {start[8:3], start[2:0] + count[2:0]};
                default: burst_column = start + count[8:0];
            endcase
        end
    endfunction

    // end a burst early (BST, PRE, or another READ or WRITE)
    // Write recovery runs from the last beat that DQM left enabled, because masked beats may cover tWR.
    task stop_burst;
        begin
            if (burst_active && burst_auto_precharge)
                report("burst with auto precharge interrupted");
            if (burst_active && burst_write && burst_count > 0)
                write_end[burst_bank] = write_unmasked[burst_bank];
            burst_active = 1'b0;
        end
    endtask

    reg [31:0] dq_out = 32'd0;
    reg [3:0]  dq_drive = 4'd0;

    // INPUT SAMPLING
    // Inputs are read 1 ps late, so a pin that changes in the same time step as the clock is seen
    // with its old value, as the board delays would have it. Setup and hold are judged against tIS
    // and tIH with the board skew added.
    localparam real SAMPLE_DELAY = 0.001;
    localparam real SETUP = T_IS + BOARD_SKEW;
    localparam real HOLD = T_IH + BOARD_SKEW;

    reg        cke_d = 1'b0;
    reg [3:0]  control_d = 4'hf;
    reg [1:0]  ba_d = 2'd0;
    reg [12:0] a_d = 13'd0;
    reg [31:0] dq_d = 32'd0;
    reg [3:0]  dqm_d = 4'd0;
    real       control_change = -1.0e9;
    real       data_change = -1.0e9;
    real       command_edge = -1.0e9;   // last edge that took a command
    real       write_edge = -1.0e9;     // last edge that took a write beat
    reg [1:0]  write_bank;
    reg [12:0] write_row;
    reg [8:0]  write_column;

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a) begin
        cke_d <= #(SAMPLE_DELAY) cke;
        control_d <= #(SAMPLE_DELAY) {cs_n, ras_n, cas_n, we_n};
        ba_d <= #(SAMPLE_DELAY) ba;
        a_d <= #(SAMPLE_DELAY) a;
    end

    always @(dq or dqm) begin
        dq_d <= #(SAMPLE_DELAY) dq;
        dqm_d <= #(SAMPLE_DELAY) dqm;
    end

    always @(cke_d or control_d or ba_d or a_d) begin
        control_change = $realtime;
        if (control_change - SAMPLE_DELAY - command_edge < HOLD - TOLERANCE)
            timing_fault("command or address inside tIH");
    end

    // a write beat whose hold is broken is stored corrupted
    always @(dqm_d or (dq_d & {32{dq_drive == 4'd0}})) begin
        data_change = $realtime;
        if (data_change - SAMPLE_DELAY - write_edge < HOLD - TOLERANCE) begin
            timing_fault("write data inside tIH");
            write_word(write_bank, write_row, write_column, $random, 4'd0);
        end
    end

    // COMMANDS
    // A planted line fault moves the row, bank and column of an access. The mode register and A10
    // as the precharge all and auto precharge bit are taken from the pins, because a fault there
    // changes the burst mode or the command, which the memory test expectations do not follow.
    reg [3:0]  command;
    reg [31:0] dq_in;
    reg [1:0]  access_bank;
    reg [12:0] access_address;
    reg        busy_refresh;
    event      edge_done;

    always @(posedge clk) begin
        command = control_d[3] ? CMD_DESELECT : {1'b0, control_d[2:0]};
        {access_bank, access_address} = faulted({ba_d, a_d});
        dq_in = dq_d;
        if ($realtime - control_change < SETUP - TOLERANCE && command != CMD_DESELECT)
            timing_fault("command or address inside tIS");
        if (command != CMD_DESELECT)
            command_edge = $realtime;
        edge_count = edge_count + 1;
        if (first_edge < 0.0)
            first_edge = $realtime;
        if (previous_edge >= 0.0 && $realtime - previous_edge < T_CK_MIN - TOLERANCE)
            report("clock period below tCK");

        if (!cke_d && init_done)
            report("CKE low (power down is not modelled)");

        busy_refresh = $realtime - last_ref < T_RFC - TOLERANCE;
        if (busy_refresh && command != CMD_NOP && command != CMD_DESELECT)
            report("command inside tRFC");
        if (mrs_cycles < T_MRD_CYCLES && command != CMD_NOP && command != CMD_DESELECT)
            report("command inside tMRD");
        mrs_cycles = mrs_cycles + 1;

        // A missed refresh is an error unless the controller initializes the chip again before
        // it uses it, as it does after its own reset.
        if (refresh_late && (command == CMD_ACT || command == CMD_READ || command == CMD_WRITE)) begin
            report("refresh overdue");
            refresh_late = 1'b0;
            init_end = $realtime;
            refreshes = 0;
        end

        // initialization order
        if (!init_done && command != CMD_NOP && command != CMD_DESELECT) begin
            if ($realtime - first_edge < init_time - TOLERANCE)
                report("command before the power-up wait");
            if (command == CMD_PRE && a_d[10])
                init_precharged = 1'b1;
            else if (!init_precharged)
                report("first command is not PALL");
            if (command == CMD_ACT || command == CMD_READ || command == CMD_WRITE || command == CMD_BST)
                report("access before initialization");
        end

        // burst ending at this edge by its length
        if (burst_active && burst_beats > 0 && burst_count >= burst_beats) begin
            if (burst_write)
                write_end[burst_bank] = previous_edge;
            if (burst_auto_precharge) begin
                bank_active[burst_bank] = 1'b0;
                pre_time[burst_bank] = burst_write ? previous_edge + T_WR : $realtime;
            end
            burst_active = 1'b0;
        end

        case (command)
            CMD_MRS: begin
                if (bank_active[0] || bank_active[1] || bank_active[2] || bank_active[3])
                    report("MRS with a bank open");
                for (index = 0; index < 4; index = index + 1)
                    check_gap(pre_time[index], T_RP, "MRS inside tRP");
                if (ba_d != 2'd0 || a_d[12:10] != 3'd0 || a_d[8:7] != 2'd0)
                    report("MRS reserved bits set");
                if (a_d[3])
                    report("interleaved bursts are not modelled");
                case (a_d[2:0])
                    3'd0: burst_length = 4'd1;
                    3'd1: burst_length = 4'd2;
                    3'd2: burst_length = 4'd4;
                    3'd3: burst_length = 4'd8;
                    3'd7: burst_length = 4'd0;
                    default: report("MRS burst length reserved");
                endcase
                if (a_d[6:4] == 3'd2 || a_d[6:4] == 3'd3)
                    cas_latency = a_d[6:4];
                else
                    report("MRS CAS latency reserved");
                burst_single_write = a_d[9];
                mode_set = 1'b1;
                mrs_cycles = 0;
                if (!init_done && init_precharged && init_refreshes >= INIT_REFS) begin
                    init_done = 1'b1;
                    init_end = $realtime;
                end
                // a controller that restarts after losing the contents initializes the chip again
                if (refresh_late) begin
                    init_end = $realtime;
                    refreshes = 0;
                    refresh_late = 1'b0;
                end
            end

            CMD_REF: begin
                if (!cke_d)
                    report("self refresh is not modelled");
                if (bank_active[0] || bank_active[1] || bank_active[2] || bank_active[3])
                    report("REF with a bank open");
                for (index = 0; index < 4; index = index + 1)
                    check_gap(pre_time[index], T_RP, "REF inside tRP");
                last_ref = $realtime;
                if (init_done && refresh_owed > -REF_POSTPONE)
                    refreshes = refreshes + 1;
                if (!init_done && init_precharged) begin
                    init_refreshes = init_refreshes + 1;
                    if (mode_set && init_refreshes >= INIT_REFS) begin
                        init_done = 1'b1;
                        init_end = $realtime;
                    end
                end
            end

            CMD_PRE: begin
                for (index = 0; index < 4; index = index + 1)
                    if (a_d[10] || index == access_bank) begin
                        if (burst_active && burst_bank == index)
                            stop_burst;
                        if (bank_active[index]) begin
                            check_gap(act_time[index], T_RAS, "PRE inside tRAS");
                            if ($realtime - act_time[index] > T_RAS_MAX)
                                report("row open longer than tRAS max");
                            check_gap(write_end[index], T_WR, "PRE inside tWR");
                            pre_time[index] = $realtime;
                        end
                        bank_active[index] = 1'b0;
                    end
            end

            CMD_ACT: begin
                if (bank_active[access_bank])
                    report("ACT to an open bank");
                check_gap(act_time[access_bank], T_RC, "ACT inside tRC");
                check_gap(pre_time[access_bank], T_RP, "ACT inside tRP");
                check_gap(last_act, T_RRD, "ACT inside tRRD");
                bank_active[access_bank] = 1'b1;
                bank_row[access_bank] = access_address;
                act_time[access_bank] = $realtime;
                last_act = $realtime;
            end

            CMD_READ, CMD_WRITE: begin
                if (!bank_active[access_bank])
                    report("READ or WRITE to a closed bank");
                check_gap(act_time[access_bank], T_RCD, "READ or WRITE inside tRCD");
                if (a_d[10] && burst_length == 4'd0)
                    report("auto precharge with a full-page burst");
                stop_burst;
                burst_active = bank_active[access_bank];
                burst_write = command == CMD_WRITE;
                burst_auto_precharge = a_d[10];
                burst_bank = access_bank;
                burst_start = access_address[8:0];
                burst_count = 0;
                burst_beats = (burst_write && burst_single_write) ? 1 : burst_length;

                // a WRITE takes the bus, so read beats still due must be masked
                if (burst_write) begin
                    if ((slot_valid[edge_count % 8] && slot_mask[edge_count % 8] != 4'hf) ||
                        (slot_valid[(edge_count + 1) % 8] && slot_mask[(edge_count + 1) % 8] != 4'hf))
                        report("WRITE while read data is driven");
                    for (index = 0; index < 8; index = index + 1)
                        if (index != (edge_count + 7) % 8)
                            slot_valid[index] = 1'b0;
                end
            end

            CMD_BST: begin
                if (burst_active && burst_auto_precharge)
                    report("BST on a burst with auto precharge");
                if (burst_active && burst_write && burst_count > 0)
                    write_end[burst_bank] = write_unmasked[burst_bank];
                burst_active = 1'b0;
            end

            default: ;
        endcase

        // one beat per edge
        if (burst_active) begin
            if (burst_write) begin
                if ($realtime - data_change < SETUP - TOLERANCE) begin
                    timing_fault("write data inside tIS");
                    dq_in = $random;
                end
                if (^(dq_in & {{8{!dqm_d[3]}}, {8{!dqm_d[2]}}, {8{!dqm_d[1]}}, {8{!dqm_d[0]}}}) === 1'bx)
                    report("write data unknown");
                write_word(burst_bank, bank_row[burst_bank], burst_column(burst_start, burst_count),
                           dq_in, dqm_d);
                write_edge = $realtime;
                write_bank = burst_bank;
                write_row = bank_row[burst_bank];
                write_column = burst_column(burst_start, burst_count);
                if (dqm_d != 4'hf)
                    write_unmasked[burst_bank] = $realtime;
                writes = writes + 1;
            end else begin
                slot_valid[(edge_count + cas_latency) % 8] = 1'b1;
                slot_mask[(edge_count + cas_latency) % 8] = 4'd0;
                slot_data[(edge_count + cas_latency) % 8] =
                    read_word(burst_bank, bank_row[burst_bank], burst_column(burst_start, burst_count));
                if (!is_written(burst_bank, bank_row[burst_bank], burst_column(burst_start, burst_count)))
                    unwritten_reads = unwritten_reads + 1;
                reads = reads + 1;
            end
            burst_count = burst_count + 1;
        end

        // DQM masks read data two edges later
        slot_mask[(edge_count + 2) % 8] = dqm_d;

        // refresh owed since initialization
        // A chip left without refresh loses its contents, so the stored words are forgotten.
        if (init_done && !refresh_late) begin
            refresh_owed = $rtoi(($realtime - init_end) / refresh_interval) - refreshes;
            if (refresh_owed > REF_POSTPONE) begin
                $display("SDRAM-NOTE %0s at %0.3f ns: refresh overdue, contents lost", NAME, $realtime);
                for (index = 0; index < slots * 512; index = index + 1)
                    written[index] = 1'b0;
                contents_lost = contents_lost + 1;
                refresh_late = 1'b1;
            end
        end

        previous_edge = $realtime;
        -> edge_done;
    end

    // READ DATA
    // A beat is driven tAC after the edge before the one that samples it and held until tOH after
    // that edge. In between the outputs carry the inverted next word, so a late or early capture
    // reads wrong data. beat_driven marks the valid part for the board model's capture check.
    integer    this_edge;
    integer    next_slot;
    reg        beat_driven = 1'b0;

    always @(edge_done) begin
        this_edge = edge_count;
        next_slot = (this_edge + 1) % 8;
        #(T_OH);
        slot_valid[this_edge % 8] = 1'b0;
        beat_driven = 1'b0;
        if (slot_valid[next_slot]) begin
            dq_out = ~stuck(slot_data[next_slot]);
            dq_drive = 4'hf;
        end else
            dq_drive = 4'd0;
        #(access_time - T_OH);
        if (slot_valid[next_slot]) begin
            dq_out = stuck(slot_data[next_slot]);
            dq_drive = ~slot_mask[next_slot];
            beat_driven = slot_mask[next_slot] != 4'hf;
        end else
            dq_drive = 4'd0;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_dq
            assign dq[8 * lane +: 8] = dq_drive[lane] ? dq_out[8 * lane +: 8] : 8'bz;
        end
    endgenerate

endmodule


// One SDRAM on the board: the chip, its traces and the FPGA's read capture window.
module sdram_board #(
    parameter NAME = "sdram",
    parameter integer CHIP = 0,
    parameter real CLOCK_TO_PAD = 4.5,   // assumed, +sdram_tco_ns for the corners
    parameter real FLIGHT = 0.5,
    parameter real BOARD_SKEW = 0.8,
    parameter real PATH_MAX = 1.055,     // DQ pad to capture register, speed grade 7
    parameter real PATH_MIN = 0.956,
    parameter real CAPTURE_SETUP = 0.378,
    parameter real CAPTURE_HOLD = 0.285,
    parameter integer DQ_TAPS = 42       // input delay in front of the capture register
) (
    input         clk,
    input         cke,
    input         cs_n,
    input         ras_n,
    input         cas_n,
    input         we_n,
    input  [1:0]  ba,
    input  [12:0] a,
    input  [3:0]  dqm,
    inout  [31:0] dq,
    input         dq_oe,                 // the FPGA drives DQ
    input         capture                // rising edge at the DQ capture register
);

    // SETTINGS
    // The I/O cell models switch with no delay, so clock, commands and write data reach the chip
    // together, as they would 5 ns later on the board. The whole round trip (clock to pad and two
    // flights) is placed on the read data, with the longer input path and the register setup. The
    // register then samples the chip's output at the start of its window, and the window's length
    // is judged below.
    real clock_to_pad;
    real return_delay;
    real in_delay;
    real window;

    initial begin
        if (!$value$plusargs("sdram_tco_ns=%f", clock_to_pad))
            clock_to_pad = CLOCK_TO_PAD;
        return_delay = clock_to_pad + 2.0 * FLIGHT + PATH_MAX + CAPTURE_SETUP;
        in_delay = DQ_TAPS * 0.025;
        window = PATH_MAX + CAPTURE_SETUP - PATH_MIN + CAPTURE_HOLD;
        #0;
        $display("SDRAM-NOTE %0s: clock to pad %0.2f ns, tAC %0.2f ns, DQ input delay %0d taps, timing violations %0s",
                 NAME, clock_to_pad, chip.access_time, DQ_TAPS, chip.tolerate ? "counted" : "stop the run");
    end

    // CHIP
    wire [31:0] chip_dq;
    reg  [31:0] dq_copy = 32'd0;

    sdram_model #(.NAME(NAME), .CHIP(CHIP), .BOARD_SKEW(BOARD_SKEW)) chip (
        .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a),
        .dq(chip_dq), .dqm(dqm)
    );

    // write data goes straight through, copied so that neither bus is read inside the other's driver
    always @(dq)
        dq_copy <= dq;

    assign chip_dq = dq_oe ? dq_copy : 32'bz;

    // READ RETURN
    // Changes queue with their due times and one process plays them out, because an
    // intra-assignment delay reads its right-hand side only when it has run out under Verilator.
    localparam integer DEPTH = 16;

    reg [31:0] queue_value [0:DEPTH-1];
    real       queue_due [0:DEPTH-1];
    integer    head = 0;
    integer    tail = 0;
    reg [31:0] returned = 32'd0;
    reg        garbage_on = 1'b0;
    reg [31:0] garbage = 32'd0;

    always @(chip_dq) begin
        queue_value[tail] = chip_dq;
        queue_due[tail] = $realtime + return_delay;
        tail = (tail + 1) % DEPTH;
        if (tail == head)
            $display("SDRAM-ERROR %0s: more than %0d read changes in flight", NAME, DEPTH);
    end

    always begin
        wait (head != tail);
        if (queue_due[head] > $realtime)
            #(queue_due[head] - $realtime);
        returned = queue_value[head];
        head = (head + 1) % DEPTH;
    end

    assign dq = dq_oe ? 32'bz : garbage_on ? garbage : returned;

    // CAPTURE WINDOW
    // The chip's output history is kept as segments, each marked as a valid beat or as the filler
    // between beats. A capture whose window meets either without lying inside one valid beat is a
    // violation. A window on a released bus is no capture of read data. The check runs
    // ahead of the predicted capture edge, because a corrupted word must be on the pad before the
    // input delay. The corruption is held for longer than that delay, since the delay cell model
    // under Verilator drops pulses shorter than its delay.
    localparam integer SEGMENTS = 16;
    localparam real LEAD = 0.05;

    real    segment_start [0:SEGMENTS-1];
    reg     segment_valid [0:SEGMENTS-1];
    reg     segment_driven [0:SEGMENTS-1];
    integer newest = 0;
    integer segment;
    real    last_capture = -1.0;
    real    period = 0.0;
    real    judge_at;
    real    window_start;
    real    segment_end;
    integer read_faults = 0;
    integer captures_judged = 0;
    reg     straddled;
    event   judge;
    event   corrupted;

    initial
        for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin
            segment_start[segment] = -1.0e9;
            segment_valid[segment] = 1'b0;
            segment_driven[segment] = 1'b0;
        end

    always @(chip.dq_out or chip.dq_drive or chip.beat_driven) begin
        newest = (newest + 1) % SEGMENTS;
        segment_start[newest] = $realtime;
        segment_valid[newest] = chip.beat_driven;
        segment_driven[newest] = chip.dq_drive != 4'd0;
    end

    always @(posedge capture) begin
        if (last_capture >= 0.0)
            period = $realtime - last_capture;
        last_capture = $realtime;
        if (period > in_delay + LEAD) begin
            judge_at = $realtime + period - in_delay - LEAD;
            -> judge;
        end
    end

    always @(judge) begin
        #(judge_at - $realtime);
        window_start = judge_at + LEAD - return_delay;
        straddled = 1'b0;
        for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin
            segment_end = (segment == newest) ? $realtime : segment_start[(segment + 1) % SEGMENTS];
            if (segment_driven[segment] && segment_end > segment_start[segment] &&
                segment_start[segment] < window_start + window && segment_end > window_start &&
                (!segment_valid[segment] || segment_start[segment] > window_start ||
                 segment_end < window_start + window))
                straddled = 1'b1;
        end
        captures_judged = captures_judged + 1;
        if (straddled) begin
            read_faults = read_faults + 1;
            chip.timing_fault("read capture outside the data window");
            garbage = $random;
            garbage_on = 1'b1;
            -> corrupted;
        end
    end

    // a separate process, so that the next judgement is not missed while the word is held
    always @(corrupted) begin
        #(in_delay + 2.0 * LEAD);
        garbage_on = 1'b0;
    end
endmodule
