// Bank with macros, arbiter and merge engine
module btb_bank (
  clk,
  rst,
  scan_en,
  lk0_req,
  lk0_set,
  lk1_req,
  lk1_set,
  lk0_grant,
  lk1_grant,
  rdata,
  walk_valid,
  walk_set,
  way_disable,
  disp_valid,
  disp_entry,
  disp_set,
  disp_tag,
  disp_offset,
  disp_start,
  disp_type,
  disp_taken,
  disp_target,
  disp_repeat,
  disp_ready,
  done_valid,
  done_entry,
  done_requeue,
  done_write,
  cancel_mask,
  busy
);

  parameter BANKS = 4;

  localparam SI = (BANKS == 4) ? 8 : 9;
  localparam SETS = 256 * 4 / BANKS;

  input  wire          clk;
  input  wire          rst;
  input  wire          scan_en;
  input  wire          lk0_req;
  input  wire [SI-1:0] lk0_set;
  input  wire          lk1_req;
  input  wire [SI-1:0] lk1_set;
  output wire          lk0_grant;
  output wire          lk1_grant;
  output wire [383:0]  rdata;
  input  wire          walk_valid;
  input  wire [7:0]    walk_set;
  input  wire [3:0]    way_disable;
  input  wire          disp_valid;
  input  wire [3:0]    disp_entry;
  input  wire [SI-1:0] disp_set;
  input  wire [20:0]   disp_tag;
  input  wire [3:0]    disp_offset;
  input  wire [3:0]    disp_start;
  input  wire [1:0]    disp_type;
  input  wire          disp_taken;
  input  wire [29:0]   disp_target;
  input  wire [1:0]    disp_repeat;
  output wire          disp_ready;
  output wire          done_valid;
  output wire [3:0]    done_entry;
  output wire          done_requeue;
  output wire          done_write;
  output wire [15:0]   cancel_mask;
  output wire          busy;

  // Track the pipeline flags
  reg          d_valid;
  reg          p1_valid;
  reg          rd_valid;
  reg          ms_pending;
  reg          ms_forward;
  reg          requeue_hold;
  reg          cancel_now;
  reg  [3:0]   write_wait;
  reg  [3:0]   read_wait;

  // Keep the dispatched entry through P1
  reg  [3:0]   d_entry;
  reg  [SI-1:0] d_set;
  reg  [20:0]  d_tag;
  reg  [3:0]   d_offset;
  reg  [3:0]   d_start;
  reg  [1:0]   d_type;
  reg          d_taken;
  reg  [29:0]  d_target;
  reg  [1:0]   d_repeat;

  // Keep the read data stage
  reg  [3:0]   rd_entry;
  reg  [SI-1:0] rd_set;
  reg  [20:0]  rd_tag;
  reg  [3:0]   rd_offset;
  reg  [3:0]   rd_start;
  reg  [1:0]   rd_type;
  reg          rd_taken;
  reg  [29:0]  rd_target;
  reg  [1:0]   rd_repeat;
  reg  [383:0] rd_data;
  reg  [8:0]   rd_good;

  // Keep the merged set
  reg  [383:0] ms_data;
  reg  [8:0]   ms_good;
  reg  [3:0]   ms_way;
  reg  [SI-1:0] ms_set;
  reg  [3:0]   ms_entry;
  reg          ms_requeue;

  // Request the bank
  wire write_req;
  wire read_req;
  wire write_forced;
  wire read_forced;
  wire forced;
  wire lookup_any;
  wire write_grant;
  wire read_grant;

  assign write_req = ms_pending;
  assign read_req = d_valid & ~cancel_now & (~rd_valid | ~ms_pending);
  assign write_forced = write_req & write_wait[3];
  assign read_forced = read_req & read_wait[3] & ~write_forced;
  assign forced = ~walk_valid & (write_forced | read_forced);
  assign lookup_any = lk0_req | lk1_req;

  // Grant in priority order
  assign lk0_grant = lk0_req & ~walk_valid & ~forced;
  assign lk1_grant = lk1_req & ~walk_valid & ~forced & (~lk0_req | (lk0_set == lk1_set));
  assign write_grant = ~walk_valid & write_req & (write_forced | (~read_forced & ~lookup_any));
  assign read_grant = ~walk_valid & read_req & (read_forced | (~write_forced & ~lookup_any & ~write_req));

  // Merge the read data
  wire [383:0] merged_data;
  wire [8:0]   merged_good;
  wire [3:0]   merged_way;
  wire         merged_write;
  wire         merged_split;

  btb_merge u_merge (
    .set_data(rd_data),
    .good(rd_good),
    .way_disable(way_disable),
    .tag(rd_tag),
    .offset(rd_offset),
    .start(rd_start),
    .branch_type(rd_type),
    .taken(rd_taken),
    .target(rd_target),
    .repeat_count(rd_repeat),
    .merged_data(merged_data),
    .merged_good(merged_good),
    .write_way(merged_way),
    .write(merged_write),
    .split(merged_split)
  );

  // Fire M when the merged set register is free
  wire merge_fire;
  wire merge_write;
  wire merge_empty;
  wire merged_requeue;
  wire requeue_load;

  // An M step with nothing to write waits while the merged set is written, so two completions never meet in one cycle.
  assign merge_fire = rd_valid & ~cancel_now & (~ms_pending | (write_grant & merged_write));
  assign merge_write = merge_fire & merged_write;
  assign merge_empty = merge_fire & ~merged_write;
  assign merged_requeue = merged_split & (rd_repeat != 2'd0);
  assign requeue_load = merge_fire & merged_requeue;

  // Report completion and cancels
  wire [15:0] front_mask;
  wire [15:0] read_mask;

  assign done_valid = write_grant | merge_empty;
  assign done_entry = ms_pending ? ms_entry : rd_entry;
  assign done_requeue = write_grant & ms_requeue;
  assign done_write = write_grant & ~ms_requeue;
  assign front_mask = (d_valid | p1_valid) ? (16'd1 << d_entry) : 16'd0;
  assign read_mask = rd_valid ? (16'd1 << rd_entry) : 16'd0;
  assign cancel_mask = cancel_now ? (front_mask | read_mask) : 16'd0;
  assign busy = d_valid | p1_valid | rd_valid | ms_pending;
  assign disp_ready = ~rst & ~d_valid & ~requeue_hold;

  // Count waiting cycles
  wire read_counting;

  assign read_counting = d_valid & ~cancel_now & (~rd_valid | merge_fire);

  // Step the pipeline flags
  // A split that still owes repeats sends its entry back to the queue, so younger entries of the bank are cancelled and dispatch waits for its write.
  wire dispatch_accept;

  assign dispatch_accept = disp_valid & disp_ready;

  always @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      p1_valid <= 1'b0;
      rd_valid <= 1'b0;
      ms_pending <= 1'b0;
      ms_forward <= 1'b0;
      requeue_hold <= 1'b0;
      cancel_now <= 1'b0;
      write_wait <= 4'd0;
      read_wait <= 4'd0;
    end
    else begin
      d_valid <= dispatch_accept | (d_valid & ~read_grant & ~cancel_now);
      p1_valid <= read_grant;
      rd_valid <= ~cancel_now & (p1_valid | (rd_valid & ~merge_fire));
      ms_pending <= merge_write | (ms_pending & ~write_grant);
      ms_forward <= ~walk_valid & (merge_write | ms_forward);
      requeue_hold <= requeue_load | (requeue_hold & ~done_requeue);
      cancel_now <= requeue_load;
      write_wait <= (write_req & ~write_grant) ? (write_wait + {3'd0, ~write_wait[3]}) : 4'd0;
      read_wait <= (read_counting & ~read_grant) ? (read_wait + {3'd0, ~read_wait[3]}) : 4'd0;
    end
  end

  // Load the dispatched entry
  wire dispatch_clk;

  btb_clock_gate u_gate_dispatch (
    .clk(clk),
    .enable(rst | dispatch_accept),
    .test_enable(scan_en),
    .gated_clk(dispatch_clk)
  );

  always @(posedge dispatch_clk) begin
    d_entry <= rst ? 4'd0 : disp_entry;
    d_set <= disp_set;
    d_tag <= disp_tag;
    d_offset <= disp_offset;
    d_start <= disp_start;
    d_type <= disp_type;
    d_taken <= disp_taken;
    d_target <= disp_target;
    d_repeat <= disp_repeat;
  end

  // Check parity of the read data
  wire [8:0] read_good;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : check
      assign read_good[w] = ~(^rdata[64*w+32 +: 32] ^ rdata[64*w+1]) & ~(^rdata[64*w+2 +: 30] ^ rdata[64*w]);
      assign read_good[4+w] = ~^rdata[256 + 31*w +: 31];
    end
  endgenerate

  assign read_good[8] = ~^rdata[383:380];

  // Capture read data after P1, or the merged set when it holds the same set
  // The merged set cannot change in the P1 cycle, because RD is empty then, so taking it here keeps the forward mux out of the merge loop.
  wire read_clk;
  wire forward;

  assign forward = ms_forward & (d_set == ms_set);

  btb_clock_gate u_gate_read (
    .clk(clk),
    .enable(rst | p1_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    rd_entry <= rst ? 4'd0 : d_entry;
    rd_set <= d_set;
    rd_tag <= d_tag;
    rd_offset <= d_offset;
    rd_start <= d_start;
    rd_type <= d_type;
    rd_taken <= d_taken;
    rd_target <= d_target;
    rd_repeat <= d_repeat;
    rd_data <= forward ? ms_data : rdata;
    rd_good <= forward ? ms_good : read_good;
  end

  // Hold the merged set until its write
  wire merged_clk;

  btb_clock_gate u_gate_merged (
    .clk(clk),
    .enable(rst | merge_write),
    .test_enable(scan_en),
    .gated_clk(merged_clk)
  );

  always @(posedge merged_clk) begin
    ms_way <= rst ? 4'd0 : merged_way;
    ms_entry <= rst ? 4'd0 : rd_entry;
    ms_requeue <= ~rst & merged_requeue;
    ms_set <= rd_set;
    ms_data <= merged_data;
    ms_good <= merged_good;
  end

  // Generate fresh parity for the write
  wire [255:0] write_desc;
  wire [127:0] write_target;

  generate
    for (w = 0; w < 4; w = w + 1) begin : fresh
      assign write_desc[64*w+2 +: 62] = ms_data[64*w+2 +: 62];
      assign write_desc[64*w+1] = ^ms_data[64*w+32 +: 32];
      assign write_desc[64*w] = ^ms_data[64*w+2 +: 30];
      assign write_target[31*w +: 30] = ms_data[256 + 31*w +: 30];

      // Keep the stored parity of a bad entry
      assign write_target[31*w+30] = ms_good[4+w] ? (^ms_data[256 + 31*w +: 30]) : ms_data[256 + 31*w + 30];
    end
  endgenerate

  assign write_target[126:124] = ms_data[382:380];
  assign write_target[127] = ^ms_data[382:380];

  // Steer the macro address
  wire [8:0]    walk_wide;
  wire [SI-1:0] walk_addr;
  wire [SI-1:0] engine_addr;
  wire [SI-1:0] lookup_addr;
  wire [SI-1:0] access_addr;
  wire          engine_first;

  assign walk_wide = {1'b0, walk_set};
  assign walk_addr = walk_wide[SI-1:0];
  assign engine_addr = walk_valid ? walk_addr : ((write_forced | (~read_forced & write_req)) ? ms_set : d_set);
  assign lookup_addr = lk0_req ? lk0_set : lk1_set;
  assign engine_first = walk_valid | forced | ~lookup_any;
  assign access_addr = engine_first ? engine_addr : lookup_addr;

  // Enable the macros
  wire         access;
  wire         write_enable;
  wire [3:0]   way_ce;
  wire [255:0] desc_wdata;
  wire [127:0] target_wdata;

  // An engine write enables only the written ways (two after a split), so the other descriptor macros are left alone.
  assign access = walk_valid | lookup_any | write_req | read_req;
  assign write_enable = walk_valid | write_grant;
  assign way_ce = {4{access}} & (~{4{write_grant}} | ms_way);
  assign desc_wdata = walk_valid ? 256'd0 : write_desc;
  assign target_wdata = walk_valid ? 128'd0 : write_target;

  // Instantiate the way and target macros
  btb_sram_desc #(.SETS(SETS)) u_way [3:0] (
    .clk(clk),
    .ce(way_ce),
    .we(write_enable),
    .addr(access_addr),
    .wdata(desc_wdata),
    .clear_all(walk_valid),
    .rdata(rdata[255:0])
  );

  btb_sram_target #(.SETS(SETS)) u_target (
    .clk(clk),
    .ce(access),
    .we(write_enable),
    .addr(access_addr),
    .wdata(target_wdata),
    .clear_all(walk_valid),
    .rdata(rdata[383:256])
  );

endmodule
