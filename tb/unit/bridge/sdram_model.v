`timescale 1ns/1ps
// Behavioural 16M x 32 SDR SDRAM with timing and protocol checks (test only, rows 0-511 stored).
module sdram_model #(
  parameter real T_RCD = 21.0, T_RP = 21.0, T_RC = 70.0, T_RAS = 45.0, T_WR = 15.0, T_MRD = 16.0,
  parameter real T_AC = 6.0, T_OH = 2.5, T_INIT = 15000.0, T_REFI = 7800.0,
  parameter NAME = "A"
) (
  input clk, input cke, input cs_n, input ras_n, input cas_n, input we_n,
  input [1:0] ba, input [12:0] a, input [3:0] dqm, inout [31:0] dq
);
  reg [31:0] mem [0:(1<<20)-1];
  integer errors = 0, refreshes = 0, acts = 0, reads = 0, writes = 0;
  reg [12:0] row [0:3]; reg active [0:3];
  realtime t_act [0:3], t_pre [0:3], t_wdata [0:3];
  realtime t_ref_last = 0.0, t_ref = -1000.0, t_mrs = -1000.0, t_first = -1.0, max_ref_gap = 0.0;
  reg allow_gap = 0;
  reg init_pre = 0, init_mrs = 0; integer init_refs = 0;
  reg [12:0] mode = 0;
  // burst
  reg bursting = 0, bwrite = 0; reg [1:0] bbank; reg [8:0] bcol;
  reg [31:0] pipe0, pipe1, pipe2; reg pv0 = 0, pv1 = 0, pv2 = 0;
  reg [31:0] dq_drive; reg dq_en = 0;
  assign dq = dq_en ? dq_drive : 32'bz;
  integer i;
  initial for (i = 0; i < 4; i = i + 1) begin active[i] = 0; t_act[i] = -1000; t_pre[i] = -1000; t_wdata[i] = -1000; end
  task err(input [8*64-1:0] what); begin errors = errors + 1;
    if (errors < 20) $display("%t SDRAM %s ERROR: %0s", $realtime, NAME, what); end endtask
  wire [3:0] cmd = {cs_n, ras_n, cas_n, we_n};
  wire [19:0] waddr = {bbank, row[bbank][8:0], bcol};
  always @(posedge clk) begin : edge_blk
    reg fetch; reg [31:0] word;
    fetch = 0;
    // data phase of a running burst (before the new command takes effect)
    if (bursting && bwrite) begin
      if (cmd == 4'b0110 || cmd == 4'b0010 && a[10] == 0 && ba == bbank || cmd == 4'b0010 && a[10]) begin
        bursting = 0;  // BST / PRE: data on this edge ignored
        if (cmd == 4'b0010) err("write burst cut by PRECHARGE");
      end else if (!(cmd == 4'b0100 || cmd == 4'b0101)) begin
        if (^dq === 1'bx) err("write data X");
        if (dqm == 0) mem[waddr] = dq;
        t_wdata[bbank] = $realtime; bcol = bcol + 1;
      end
    end else if (bursting && !bwrite) begin
      if (cmd == 4'b0110 || cmd == 4'b0010) bursting = 0;
      else if (!(cmd == 4'b0100 || cmd == 4'b0101)) begin fetch = 1; word = mem[waddr]; bcol = bcol + 1; end
    end
    if (cke !== 1'b1) begin end
    else case (cmd)
      4'b1111, 4'b1110, 4'b1101, 4'b1100, 4'b1011, 4'b1010, 4'b1001, 4'b1000, 4'b0111: ;
      4'b0011: begin // ACT
        acts = acts + 1;
        if (!init_mrs) err("ACT before init");
        if (active[ba]) err("ACT on active bank");
        if ($realtime - t_act[ba] < T_RC) err("tRC");
        if ($realtime - t_pre[ba] < T_RP) err("tRP before ACT");
        if ($realtime - t_ref < T_RC) err("tRFC before ACT");
        if (a[12:9] != 0) err("row outside test model");
        active[ba] = 1; row[ba] = a; t_act[ba] = $realtime;
        if ($test$plusargs("trace") && NAME == "A") $display("%t %s ACT bank %0d row %0d", $realtime, NAME, ba, a);
      end
      4'b0101, 4'b0100: begin // READ / WRITE
        if (!active[ba]) err("RD/WR on idle bank");
        if ($realtime - t_act[ba] < T_RCD) err("tRCD");
        if (a[10]) err("auto precharge not expected");
        bursting = 1; bwrite = (cmd == 4'b0100); bbank = ba; bcol = a[8:0];
        if ($test$plusargs("trace") && NAME == "A") $display("%t %s %s bank %0d col %0d", $realtime, NAME, cmd == 4'b0100 ? "WR" : "RD", ba, a[8:0]);
        if (bwrite) begin
          writes = writes + 1;
          if (^dq === 1'bx) err("write data X");
          if (dqm == 0) mem[{ba, row[ba][8:0], a[8:0]}] = dq;
          t_wdata[ba] = $realtime; bcol = bcol + 1;
        end else begin
          reads = reads + 1; fetch = 1; word = mem[{ba, row[ba][8:0], a[8:0]}]; bcol = bcol + 1;
        end
      end
      4'b0110: ; // BST handled above
      4'b0010: begin // PRE
        for (i = 0; i < 4; i = i + 1) if (a[10] || ba == i) begin
          if (active[i] && $realtime - t_act[i] < T_RAS) err("tRAS");
          if (active[i] && $realtime - t_wdata[i] < T_WR) err("tWR");
          if (active[i] || a[10]) t_pre[i] = $realtime;
          active[i] = 0;
        end
        if (a[10] && !init_pre) init_pre = 1;
      end
      4'b0001: begin // REF
        if (active[0] || active[1] || active[2] || active[3]) err("REF with open bank");
        for (i = 0; i < 4; i = i + 1) if ($realtime - t_pre[i] < T_RP) err("tRP before REF");
        if ($realtime - t_ref < T_RC) err("tRFC");
        if (init_mrs && !allow_gap && $realtime - t_ref_last > max_ref_gap) max_ref_gap = $realtime - t_ref_last;
        if (!init_pre) err("REF before PRE ALL");
        if (!init_mrs) init_refs = init_refs + 1;
        refreshes = refreshes + 1; t_ref = $realtime; t_ref_last = $realtime;
      end
      4'b0000: begin // MRS
        if (init_refs < 2) err("MRS before two refreshes");
        if (a != 13'h037 || ba != 0) err("mode register value");
        mode = a; init_mrs = 1; t_mrs = $realtime; allow_gap = 0; t_ref_last = $realtime;
      end
      default: ;
    endcase
    if (cmd[3] == 0 && cmd != 4'b0111 && t_first < 0) begin
      t_first = $realtime;
      if (t_first < T_INIT) err("command before the power-up wait");
    end
    if (init_mrs && $realtime - t_ref_last > 2.0 * T_REFI && !allow_gap) begin
      err("refresh overdue"); t_ref_last = $realtime;
    end
    // CL 3 output pipeline
    pipe2 = pipe1; pv2 = pv1; pipe1 = pipe0; pv1 = pv0; pipe0 = word; pv0 = fetch;
    if (dq_en) dq_drive <= #(T_OH) 32'bx;
    if (pv2) begin dq_en <= #(T_OH) 1'b1; dq_drive <= #(T_AC) pipe2; end
    else dq_en <= #(T_OH) 1'b0;
  end
  // contention: both sides drive
  always @(dq) if (dq_en && ^dq === 1'bx && dq_drive !== 32'bx) err("DQ contention");
endmodule
