// Triggered trace of one of eight 72-bit probe buses into a 4,096-entry store.
module trace (
  input              clk,
  input              rst_n,

  // probes from the core top
  input      [575:0] probe_data,
  input      [7:0]   probe_valid,
  output     [2:0]   probe_view,      // bus 7 source: {antenna, part}

  // register slave (target 5)
  input              rb_req,
  input              rb_we,
  input      [13:0]  rb_addr,
  input      [31:0]  rb_wdata,
  output reg         rb_ack,
  output reg [31:0]  rb_rdata
);

  // REGISTER MAP
  localparam [13:0] TRC_CTRL      = 14'h000;
  localparam [13:0] TRC_STATUS    = 14'h001;
  localparam [13:0] TRC_PRE       = 14'h002;
  localparam [13:0] TRC_MASK0     = 14'h003;
  localparam [13:0] TRC_MASK1     = 14'h004;
  localparam [13:0] TRC_MASK2     = 14'h005;
  localparam [13:0] TRC_MATCH0    = 14'h006;
  localparam [13:0] TRC_MATCH1    = 14'h007;
  localparam [13:0] TRC_MATCH2    = 14'h008;
  localparam [13:0] TRC_DATA      = 14'h009;
  localparam [13:0] TRC_ADDR      = 14'h00A;
  localparam [13:0] TRC_START     = 14'h00B;
  localparam [13:0] TRC_COUNT     = 14'h00C;
  localparam [13:0] TRC_TRIG_ADDR = 14'h00D;

  wire write = rb_req & rb_we;
  wire read  = rb_req & ~rb_we;

  // SETTINGS
  reg [2:0]  select;
  reg [2:0]  view;
  reg [11:0] pre_depth;
  reg [71:0] mask;
  reg [71:0] match;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      select    <= 3'd0;
      view      <= 3'd0;
      pre_depth <= 12'd0;
      mask      <= 72'd0;
      match     <= 72'd0;
    end else if (write) begin
      case (rb_addr)
        TRC_CTRL: begin
          select <= rb_wdata[6:4];
          view   <= rb_wdata[10:8];
        end
        TRC_PRE:    pre_depth      <= rb_wdata[11:0];
        TRC_MASK0:  mask[31:0]     <= rb_wdata;
        TRC_MASK1:  mask[63:32]    <= rb_wdata;
        TRC_MASK2:  mask[71:64]    <= rb_wdata[7:0];
        TRC_MATCH0: match[31:0]    <= rb_wdata;
        TRC_MATCH1: match[63:32]   <= rb_wdata;
        TRC_MATCH2: match[71:64]   <= rb_wdata[7:0];
        default: ;
      endcase
    end

  assign probe_view = view;

  wire ctrl_write = write && rb_addr == TRC_CTRL;
  wire arm_write  = ctrl_write && rb_wdata[0];
  wire stop       = ctrl_write && rb_wdata[1];

  // The core applies the bus 7 view one cycle after the bus select takes effect here, so arming
  // waits two cycles for the first stored sample to come from the new bus and view.
  reg  [1:0] arm_delay;
  wire       arm = arm_delay[1];

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      arm_delay <= 2'd0;
    else
      arm_delay <= {arm_delay[0], arm_write};

  // PROBE SELECT
  reg [71:0] sample;
  reg        sample_valid;

  always @(posedge clk)
    sample <= probe_data[72*select +: 72];

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= probe_valid[select];

  // CAPTURE
  localparam [1:0] T_IDLE      = 2'd0;
  localparam [1:0] T_ARMED     = 2'd1;
  localparam [1:0] T_TRIGGERED = 2'd2;
  localparam [1:0] T_DONE      = 2'd3;

  reg  [1:0]  state;
  reg  [11:0] write_addr;
  reg  [12:0] fill;          // valid entries behind write_addr
  reg  [11:0] post_left;     // entries still to store after the trigger
  reg  [11:0] trig_addr;
  reg         triggered;
  wire        capturing = (state == T_ARMED) || (state == T_TRIGGERED);
  // A sample in the cycle of an arm or stop write is dropped. Written to the store, it would land
  // on the oldest entry of a full store without being counted.
  wire        store     = capturing & sample_valid & ~arm_write & ~stop;
  wire        hit       = (((sample ^ match) & mask) == 72'd0);
  wire [12:0] pre_kept  = (fill < {1'b0, pre_depth}) ? fill : {1'b0, pre_depth};

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= T_IDLE;
      write_addr <= 12'd0;
      fill       <= 13'd0;
      post_left  <= 12'd0;
      trig_addr  <= 12'd0;
      triggered  <= 1'b0;
    end else if (arm) begin
      state      <= T_ARMED;
      write_addr <= 12'd0;
      fill       <= 13'd0;
      triggered  <= 1'b0;
    end else if (arm_write) begin
      state      <= T_IDLE;
      triggered  <= 1'b0;
    end else if (stop) begin
      if (capturing)
        state <= T_DONE;
    end else if (store) begin
      write_addr <= write_addr + 12'd1;
      if (state == T_ARMED && hit) begin
        // Entries beyond the pre-trigger depth are given up to the post-trigger part.
        trig_addr <= write_addr;
        triggered <= 1'b1;
        fill      <= pre_kept + 13'd1;
        post_left <= 12'd4095 - pre_depth;
        state     <= (pre_depth == 12'd4095) ? T_DONE : T_TRIGGERED;
      end else if (state == T_ARMED) begin
        if (fill != 13'd4096)
          fill <= fill + 13'd1;
      end else begin
        fill      <= fill + 13'd1;
        post_left <= post_left - 12'd1;
        if (post_left == 12'd1)
          state <= T_DONE;
      end
    end

  wire [11:0] start_addr = write_addr - fill[11:0];

  // STORE
  reg  [11:0] read_addr;
  reg  [1:0]  read_word;
  reg         fetch_retry;
  wire        read_data  = read && rb_addr == TRC_DATA;
  wire        fetch_want = (read_data && read_word == 2'd0) || fetch_retry;

  // The block RAM gives no defined word on a read of the entry it writes in the same cycle. Such
  // a fetch waits one cycle and returns the entry just written.
  wire        collide    = store && write_addr == read_addr;
  wire        fetch      = fetch_want && !collide;
  wire [71:0] entry_q;
  reg  [71:32] entry;
  reg         fetch_pending;

  prach_sram_dp #(.AW(12), .DW(72), .READ_OLD(0)) u_store (
    .clk   (clk),
    .we    (store),
    .waddr (write_addr),
    .wdata (sample),
    .re    (fetch),
    .raddr (read_addr),
    .rdata (entry_q)
  );

  // READ PORT
  // Word 0 fetches the entry and words 1 and 2 come from the copy, so one
  // entry is read whole even while capture runs.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_addr <= 12'd0;
      read_word <= 2'd0;
    end else if (write && rb_addr == TRC_ADDR) begin
      read_addr <= rb_wdata[11:0];
      read_word <= 2'd0;
    end else if (read_data) begin
      if (read_word == 2'd2) begin
        read_word <= 2'd0;
        read_addr <= read_addr + 12'd1;
      end else
        read_word <= read_word + 2'd1;
    end

  always @(posedge clk)
    if (fetch_pending)
      entry <= entry_q[71:32];

  // ACK
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rb_ack        <= 1'b0;
      rb_rdata      <= 32'd0;
      fetch_retry   <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      rb_ack        <= 1'b0;
      rb_rdata      <= 32'd0;
      fetch_retry   <= fetch_want && collide;
      fetch_pending <= fetch;
      if (fetch_pending) begin
        rb_ack   <= 1'b1;
        rb_rdata <= entry_q[31:0];
      end else if (read_data && read_word != 2'd0) begin
        rb_ack   <= 1'b1;
        rb_rdata <= (read_word == 2'd1) ? entry[63:32] : {24'd0, entry[71:64]};
      end else if (rb_req && !read_data) begin
        rb_ack <= 1'b1;
        if (read) begin
          case (rb_addr)
            TRC_CTRL:      rb_rdata <= {21'd0, view, 1'b0, select, 4'd0};
            TRC_STATUS:    rb_rdata <= {29'd0, state == T_DONE, triggered, capturing};
            TRC_PRE:       rb_rdata <= {20'd0, pre_depth};
            TRC_MASK0:     rb_rdata <= mask[31:0];
            TRC_MASK1:     rb_rdata <= mask[63:32];
            TRC_MASK2:     rb_rdata <= {24'd0, mask[71:64]};
            TRC_MATCH0:    rb_rdata <= match[31:0];
            TRC_MATCH1:    rb_rdata <= match[63:32];
            TRC_MATCH2:    rb_rdata <= {24'd0, match[71:64]};
            TRC_ADDR:      rb_rdata <= {18'd0, read_word, read_addr};
            TRC_START:     rb_rdata <= {20'd0, start_addr};
            TRC_COUNT:     rb_rdata <= {19'd0, fill};
            TRC_TRIG_ADDR: rb_rdata <= {20'd0, trig_addr};
            default:       rb_rdata <= 32'd0;
          endcase
        end
      end
    end

endmodule
