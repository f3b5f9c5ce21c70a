// Behavioural models of the ECP5 clock, gearing, delay and I/O cells used by the top level.
`timescale 1ns/1ps

// PLL
// Outputs are generated from the measured input period and re-anchored to CLKI every few input
// cycles, so an input with a frequency offset is followed exactly on average.
module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter integer LOCK_CYCLES = 64      // input cycles from start or reset to LOCK
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // DIVIDERS AND PHASES
    function integer output_div;
        input integer index;
        begin
            case (index)
                0: output_div = CLKOP_DIV;
                1: output_div = CLKOS_DIV;
                2: output_div = CLKOS2_DIV;
                default: output_div = CLKOS3_DIV;
            endcase
        end
    endfunction

    function integer output_enabled;
        input integer index;
        begin
            case (index)
                0: output_enabled = CLKOP_ENABLE == "ENABLED";
                1: output_enabled = CLKOS_ENABLE == "ENABLED";
                2: output_enabled = CLKOS2_ENABLE == "ENABLED";
                default: output_enabled = CLKOS3_ENABLE == "ENABLED";
            endcase
        end
    endfunction

    // phase in eighths of a VCO cycle, zero when CPHASE is DIV - 1
    function integer output_phase;
        input integer index;
        begin
            case (index)
                0: output_phase = 8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE;
                1: output_phase = 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE;
                2: output_phase = 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE;
                default: output_phase = 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE;
            endcase
        end
    endfunction

    function integer feedback_index;
        input integer dummy;
        begin
            if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
                feedback_index = 1;
            else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
                feedback_index = 2;
            else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
                feedback_index = 3;
            else
                feedback_index = 0;
        end
    endfunction

    // input cycles between edges that CLKI and an output share
    function integer anchor_cycles;
        input integer div;
        integer n;
        begin
            anchor_cycles = CLKI_DIV * div;
            for (n = CLKI_DIV * div; n >= 1; n = n - 1)
                if ((n * CLKFB_DIV * output_div(feedback_index(0))) % (CLKI_DIV * div) == 0 &&
                    n % CLKI_DIV == 0)
                    anchor_cycles = n;
        end
    endfunction

    function integer round_real;
        input real value;
        begin
            if (value >= 0.0)
                round_real = $rtoi(value + 0.5);
            else
                round_real = -$rtoi(0.5 - value);
        end
    endfunction

    localparam integer FB_INDEX = feedback_index(0);
    localparam integer FB_DIV = output_div(FB_INDEX);

    // LOCK
    integer lock_count = 0;
    reg     locked = 1'bx;

    // LOCK is unknown until configuration ends. Its fall after that gives every reset synchronizer
    // the falling edge that an event simulator needs to assert the reset at power-up.
    initial
        #0.5 locked = 1'b0;

    always @(posedge CLKI or posedge RST or posedge STDBY)
        if (RST || STDBY) begin
            locked = 1'b0;
            lock_count = 0;
        end else begin
            if (lock_count < LOCK_CYCLES)
                lock_count = lock_count + 1;
            locked = lock_count >= LOCK_CYCLES;
        end

    // LOST INPUT
    // LOCK falls once CLKI has been still for four of its periods. The gap itself is not taken as a
    // period, so the watch keeps its pace when the input returns.
    real clki_last = -1.0;
    real clki_period = 0.0;

    always @(posedge CLKI) begin
        if (clki_last >= 0.0 && (clki_period == 0.0 || $realtime - clki_last < 2.0 * clki_period))
            clki_period = $realtime - clki_last;
        clki_last = $realtime;
    end

    always begin
        if (clki_period == 0.0)
            #100;
        else
            #(4.0 * clki_period);
        if (locked && clki_period > 0.0 && $realtime - clki_last > 4.0 * clki_period) begin
            locked = 1'b0;
            lock_count = 0;
        end
    end

    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;

    // OUTPUTS
    reg [3:0] clk_out = 4'd0;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_output
            localparam integer DIV = output_div(i);
            localparam integer ANCHOR = anchor_cycles(DIV);
            localparam integer PHASE = output_phase(i) - output_phase(FB_INDEX);

            integer count = 0;
            integer edge_number;
            real    anchor_time = -1.0;
            real    half_period = 0.0;
            real    offset;
            real    next_edge;

            // anchors every ANCHOR input cycles, period averaged over them
            always @(posedge CLKI)
                if (!locked) begin
                    count = 0;
                    anchor_time = -1.0;
                end else begin
                    if (count % ANCHOR == 0) begin
                        if (anchor_time >= 0.0)
                            half_period = ($realtime - anchor_time) * CLKI_DIV /
                                          (ANCHOR * CLKFB_DIV * FB_DIV) * DIV / 2.0;
                        anchor_time = $realtime;
                        offset = PHASE / 8.0 * 2.0 * half_period / DIV;
                    end
                    count = count + 1;
                end

            always begin
                if (!output_enabled(i) || !locked || half_period == 0.0) begin
                    clk_out[i] = 1'b0;
                    @(posedge CLKI);
                end else begin
                    edge_number = round_real(($realtime - anchor_time - offset) / half_period) + 1;
                    next_edge = anchor_time + offset + edge_number * half_period;
                    #(next_edge - $realtime);
                    if (locked)
                        clk_out[i] = (edge_number & 1) == 0;
                end
            end
        end
    endgenerate

    assign CLKOP = clk_out[0];
    assign CLKOS = clk_out[1];
    assign CLKOS2 = clk_out[2];
    assign CLKOS3 = clk_out[3];
    assign CLKINTFB = clk_out[FB_INDEX];

endmodule

// EDGE CLOCK SYNC
// STOP is sampled on the falling edge, so the edge clock stops and restarts without a runt pulse.
module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);
    reg running = 1'b1;

    always @(negedge ECLKI)
        running <= !STOP;

    assign ECLKO = ECLKI & running;
endmodule

// CLOCK DIVIDER
// The output is a blocking assignment so that it rises in the same delta as the edge clock, and
// cells clocked by both see each other's registers before their update.
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input      CLKI,
    input      RST,
    input      ALIGNWD,
    output reg CDIVX
);
    localparam integer HALF = (DIV == "4.0") ? 2 : 1;

    integer count = 0;

    initial begin
        CDIVX = 1'b0;
        if (DIV != "2.0" && DIV != "4.0")
            $display("CLKDIVF: DIV %s is not modelled", DIV);
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX = 1'b0;
            count = 0;
        end else if (ALIGNWD) begin
            count = count;
        end else begin
            count = count + 1;
            if (count == HALF) begin
                CDIVX = !CDIVX;
                count = 0;
            end
        end
    end
endmodule

// INPUT DDR, X2 GEARING
// Q0 holds the oldest of the four bits. A high ALIGNWD at an SCLK edge holds the bit counter for
// one edge, which delays the word boundary by one bit.
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SCLK,
    input      ECLK,
    input      RST,
    input      ALIGNWD,
    output reg Q3,
    output reg Q2,
    output reg Q1,
    output reg Q0
);
    reg [4:0] shift = 5'd0;
    reg       skip = 1'b0;

    always @(posedge ECLK or negedge ECLK)
        shift <= {shift[3:0], D};

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            {Q0, Q1, Q2, Q3} <= 4'd0;
            skip <= 1'b0;
        end else begin
            skip <= ALIGNWD ? !skip : skip;
            if (skip)
                {Q0, Q1, Q2, Q3} <= shift[4:1];
            else
                {Q0, Q1, Q2, Q3} <= shift[3:0];
        end
    end
endmodule

// INPUT DDR, X1
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SCLK,
    input      RST,
    output reg Q0,
    output reg Q1
);
    reg rise = 1'b0;
    reg fall = 1'b0;

    always @(negedge SCLK)
        fall <= D;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
            rise <= 1'b0;
        end else begin
            Q0 <= rise;
            Q1 <= fall;
            rise <= D;
        end
    end
endmodule

// OUTPUT DDR, X1
// D0 leaves on the high phase and D1 on the low phase of the same SCLK cycle.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input      SCLK,
    input      RST,
    input      D0,
    input      D1,
    output reg Q
);
    reg low = 1'b0;

    initial Q = 1'b0;

    // One block drives Q, because Verilator schedules a reg driven from two clocked blocks wrongly
    // and put the low phase on the high one.
    always @(posedge SCLK or negedge SCLK or posedge RST) begin
        if (RST) begin
            Q <= 1'b0;
            low <= 1'b0;
        end else if (SCLK) begin
            Q <= D0;
            low <= D1;
        end else
            Q <= low;
    end
endmodule

// INPUT DELAY, FIXED
// One tap is taken as 25 ps. Modes other than USER_DEFINED are modelled as zero delay.
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input      A,
    output reg Z
);
    localparam real DELAY = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * 0.025 : 0.0;

    initial Z = 1'b0;

    // Changes queue with their due times, because an intra-assignment delay in Verilator reads
    // its right-hand side only when it has run out, which loses pulses shorter than the delay.
    reg     value [0:31];
    real    due [0:31];
    integer head = 0;
    integer tail = 0;

    always @(A) begin
        value[tail] = A;
        due[tail] = $realtime + DELAY;
        tail = (tail + 1) % 32;
    end

    always begin
        wait (head != tail);
        if (due[head] > $realtime)
            #(due[head] - $realtime);
        Z = value[head];
        head = (head + 1) % 32;
    end
endmodule

// INPUT DELAY, DYNAMIC
// LOADN low reloads DEL_VALUE. Each rising edge of MOVE steps one tap, down when DIRECTION is
// high, up when it is low. CFLAG is high at either end of the 0 to 127 range.
module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input      A,
    input      LOADN,
    input      MOVE,
    input      DIRECTION,
    output reg Z,
    output     CFLAG
);
    integer taps = DEL_VALUE;

    initial Z = 1'b0;

    always @(negedge LOADN)
        taps = DEL_VALUE;

    always @(posedge MOVE)
        if (LOADN) begin
            if (DIRECTION && taps > 0)
                taps = taps - 1;
            else if (!DIRECTION && taps < 127)
                taps = taps + 1;
        end

    assign CFLAG = (taps == 0) || (taps == 127);

    // transport delay, queued as in DELAYG
    reg     value [0:31];
    real    due [0:31];
    integer head = 0;
    integer tail = 0;

    always @(A) begin
        value[tail] = A;
        due[tail] = $realtime + taps * 0.025;
        tail = (tail + 1) % 32;
    end

    always begin
        wait (head != tail);
        if (due[head] > $realtime)
            #(due[head] - $realtime);
        Z = value[head];
        head = (head + 1) % 32;
    end
endmodule

// I/O REGISTERS
module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input      PD,
    input      D,
    input      SP,
    input      SCLK,
    output reg Q
);
    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD)
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
endmodule

module IFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input      PD,
    input      D,
    input      SP,
    input      SCLK,
    output reg Q
);
    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD)
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
endmodule

module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input      CD,
    input      D,
    input      SP,
    input      SCLK,
    output reg Q
);
    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
endmodule

module IFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input      CD,
    input      D,
    input      SP,
    input      SCLK,
    output reg Q
);
    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
endmodule

// BIDIRECTIONAL BUFFER
// T high releases the pad.
module BB (
    input  I,
    input  T,
    output O,
    inout  B
);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule
