// Merge engine unit bench
module btb_merge_tb;

  // Take the bank count from the build, since the macro paths differ
`ifdef TWO_BANKS
  localparam BANKS = 2;
`else
  localparam BANKS = 4;
`endif
  parameter RANDOM_UPDATES = 20000;
  parameter SWEEP_UPDATES = 200;

  localparam SI = (BANKS == 4) ? 8 : 9;
  localparam SETS = 256 * 4 / BANKS;

  // Entry states of the bench queue
  localparam FREE = 0;
  localparam QUEUED = 1;
  localparam IN_FLIGHT = 2;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5 clk = ~clk;

  // Device under test
  reg           lk0_req = 1'b0;
  reg  [SI-1:0] lk0_set = '0;
  reg           lk1_req = 1'b0;
  reg  [SI-1:0] lk1_set = '0;
  wire          lk0_grant;
  wire          lk1_grant;
  wire [383:0]  rdata;
  reg           walk_valid = 1'b0;
  reg  [7:0]    walk_set = 8'd0;
  reg  [3:0]    way_disable = 4'd0;
  reg           disp_valid = 1'b0;
  reg  [3:0]    disp_entry = 4'd0;
  reg  [SI-1:0] disp_set = '0;
  reg  [20:0]   disp_tag = 21'd0;
  reg  [3:0]    disp_offset = 4'd0;
  reg  [3:0]    disp_start = 4'd0;
  reg  [1:0]    disp_type = 2'd0;
  reg           disp_taken = 1'b0;
  reg  [29:0]   disp_target = 30'd0;
  reg  [1:0]    disp_repeat = 2'd0;
  wire          disp_ready;
  wire          done_valid;
  wire [3:0]    done_entry;
  wire          done_requeue;
  wire [15:0]   cancel_mask;
  wire          busy;

  btb_bank #(.BANKS(BANKS)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .lk0_req(lk0_req),
    .lk0_set(lk0_set),
    .lk1_req(lk1_req),
    .lk1_set(lk1_set),
    .lk0_grant(lk0_grant),
    .lk1_grant(lk1_grant),
    .rdata(rdata),
    .walk_valid(walk_valid),
    .walk_set(walk_set),
    .way_disable(way_disable),
    .disp_valid(disp_valid),
    .disp_entry(disp_entry),
    .disp_set(disp_set),
    .disp_tag(disp_tag),
    .disp_offset(disp_offset),
    .disp_start(disp_start),
    .disp_type(disp_type),
    .disp_taken(disp_taken),
    .disp_target(disp_target),
    .disp_repeat(disp_repeat),
    .disp_ready(disp_ready),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_requeue(done_requeue),
    .cancel_mask(cancel_mask),
    .busy(busy)
  );

  // Reach the macro contents directly
  function automatic logic [383:0] read_set(input int s);
`ifdef TWO_BANKS
    if (s >= 256)
      read_set = {dut.u_target.macro_pair.u_ram_hi.mem[s-256],
                  dut.u_way[3].macro_pair.u_ram_hi.mem[s-256],
                  dut.u_way[2].macro_pair.u_ram_hi.mem[s-256],
                  dut.u_way[1].macro_pair.u_ram_hi.mem[s-256],
                  dut.u_way[0].macro_pair.u_ram_hi.mem[s-256]};
    else
      read_set = {dut.u_target.macro_pair.u_ram_lo.mem[s],
                  dut.u_way[3].macro_pair.u_ram_lo.mem[s],
                  dut.u_way[2].macro_pair.u_ram_lo.mem[s],
                  dut.u_way[1].macro_pair.u_ram_lo.mem[s],
                  dut.u_way[0].macro_pair.u_ram_lo.mem[s]};
`else
    read_set = {dut.u_target.one_macro.u_ram.mem[s],
                dut.u_way[3].one_macro.u_ram.mem[s],
                dut.u_way[2].one_macro.u_ram.mem[s],
                dut.u_way[1].one_macro.u_ram.mem[s],
                dut.u_way[0].one_macro.u_ram.mem[s]};
`endif
  endfunction

  task automatic write_set(input int s, input logic [383:0] value);
`ifdef TWO_BANKS
    if (s >= 256) begin
      dut.u_target.macro_pair.u_ram_hi.mem[s-256] = value[383:256];
      dut.u_way[3].macro_pair.u_ram_hi.mem[s-256] = value[255:192];
      dut.u_way[2].macro_pair.u_ram_hi.mem[s-256] = value[191:128];
      dut.u_way[1].macro_pair.u_ram_hi.mem[s-256] = value[127:64];
      dut.u_way[0].macro_pair.u_ram_hi.mem[s-256] = value[63:0];
    end
    else begin
      dut.u_target.macro_pair.u_ram_lo.mem[s] = value[383:256];
      dut.u_way[3].macro_pair.u_ram_lo.mem[s] = value[255:192];
      dut.u_way[2].macro_pair.u_ram_lo.mem[s] = value[191:128];
      dut.u_way[1].macro_pair.u_ram_lo.mem[s] = value[127:64];
      dut.u_way[0].macro_pair.u_ram_lo.mem[s] = value[63:0];
    end
`else
    dut.u_target.one_macro.u_ram.mem[s] = value[383:256];
    dut.u_way[3].one_macro.u_ram.mem[s] = value[255:192];
    dut.u_way[2].one_macro.u_ram.mem[s] = value[191:128];
    dut.u_way[1].one_macro.u_ram.mem[s] = value[127:64];
    dut.u_way[0].one_macro.u_ram.mem[s] = value[63:0];
`endif
  endtask

  // Count checks
  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Build a descriptor with fresh parity
  function automatic logic [63:0] make_desc(input logic [20:0] tag, input logic [3:0] start, input logic [3:0] len,
                                            input int count, input logic [15:0] offsets, input logic [7:0] types,
                                            input logic [1:0] exit_index, input logic [1:0] conf);
    logic [63:0] d;
    d = '0;
    d[63] = 1'b1;
    d[62:42] = tag;
    d[41:38] = start;
    d[37:34] = len;
    for (int k = 0; k < 4; k++) begin
      if (k < count) begin
        d[33-7*k] = 1'b1;
        d[32-7*k -: 4] = offsets[4*k +: 4];
        d[28-7*k -: 2] = types[2*k +: 2];
      end
    end
    d[5:4] = exit_index;
    d[3:2] = conf;
    d[1] = ^d[63:32];
    d[0] = ^d[31:2];
    make_desc = d;
  endfunction

  function automatic logic [30:0] make_entry(input logic [29:0] value);
    make_entry = {^value, value};
  endfunction

  function automatic bit desc_good(input logic [63:0] d);
    desc_good = (^d[63:32] == d[1]) && (^d[31:2] == d[0]);
  endfunction

  function automatic bit entry_good(input logic [383:0] s, input int w);
    entry_good = ~^s[256 + 31*w +: 31];
  endfunction

  // Golden model of one M step, written from the rules
  typedef struct {
    logic [20:0] tag;
    logic [3:0]  offset;
    logic [3:0]  start;
    logic [1:0]  branch_type;
    logic        taken;
    logic [29:0] target;
  } update_t;

  // Follow the PLRU among the enabled ways, to the other pair or the other way of a pair when the pick is disabled
  function automatic int pick_victim(input logic [383:0] s, input logic [3:0] disabled);
    logic [2:0] plru;
    int pair;
    int v;
    plru = s[382:380];
    for (int w = 0; w < 4; w++) begin
      if (!disabled[w] && !(s[64*w+63] && desc_good(s[64*w +: 64]) && entry_good(s, w)))
        return w;
    end
    if (&disabled)
      return -1;
    pair = plru[0] ? 1 : 0;
    if (disabled[2*pair] && disabled[2*pair+1])
      pair = 1 - pair;
    v = (pair == 1) ? (plru[2] ? 3 : 2) : (plru[1] ? 1 : 0);
    if (disabled[v])
      v = v ^ 1;
    return v;
  endfunction

  // Write one way with fresh parity and touch the PLRU
  function automatic void golden_write(inout logic [383:0] s, input int written, input logic [63:0] new_desc,
                                       input logic [29:0] new_target, input bit target_changed);
    logic [2:0] plru;
    for (int w = 0; w < 4; w++) begin
      logic [29:0] value;
      logic        parity;
      value = s[256 + 31*w +: 30];
      parity = s[256 + 31*w + 30];
      if (w == written && target_changed)
        value = new_target;
      if (w == written || entry_good(s, w))
        parity = ^value;
      s[256 + 31*w +: 31] = {parity, value};
    end
    s[64*written +: 64] = {new_desc[63:2], ^new_desc[63:32], ^new_desc[31:2]};
    plru = s[382:380];
    if (written < 2) begin
      plru[0] = 1'b1;
      plru[1] = (written == 0);
    end
    else begin
      plru[0] = 1'b0;
      plru[2] = (written == 2);
    end
    s[383:380] = {^plru, plru};
  endfunction

  // Apply one update, a split writing its head and then installing its tail
  function automatic void golden_step(inout logic [383:0] s, input update_t u, input logic [3:0] disabled,
                                      output bit wrote, output bit did_split);
    logic [63:0] d [4];
    bit          usable [4];
    int          written;
    logic [63:0] new_desc;
    logic [29:0] new_target;
    bit          target_changed;
    logic [3:0]  a;
    int          covering_way;
    logic [63:0] tail_desc;
    wrote = 0;
    did_split = 0;
    written = -1;
    new_desc = '0;
    new_target = '0;
    target_changed = 0;
    tail_desc = '0;
    a = (u.start > u.offset) ? u.offset : u.start;
    for (int w = 0; w < 4; w++) begin
      d[w] = s[64*w +: 64];
      usable[w] = !disabled[w] && d[w][63] && desc_good(d[w]) && entry_good(s, w);
    end
    covering_way = -1;
    for (int w = 3; w >= 0; w--) begin
      if (usable[w] && d[w][62:42] == u.tag && d[w][41:38] <= u.offset && u.offset <= d[w][41:38] + d[w][37:34])
        covering_way = w;
    end
    if (covering_way >= 0) begin
      int start;
      int last;
      int count;
      int offs [5];
      int types [5];
      int exit_index;
      int conf;
      int index;
      bit fetch_covered;
      start = d[covering_way][41:38];
      last = start + d[covering_way][37:34];
      exit_index = d[covering_way][5:4];
      conf = d[covering_way][3:2];
      new_target = s[256 + 31*covering_way +: 30];
      fetch_covered = 0;
      for (int w = 0; w < 4; w++) begin
        if (usable[w] && d[w][62:42] == u.tag && d[w][41:38] <= a && a <= d[w][41:38] + d[w][37:34])
          fetch_covered = 1;
      end
      if (!fetch_covered && start > a)
        start = a;
      count = 0;
      for (int k = 0; k < 4; k++) begin
        if (d[covering_way][33-7*k]) begin
          offs[count] = d[covering_way][32-7*k -: 4];
          types[count] = d[covering_way][28-7*k -: 2];
          count++;
        end
      end
      index = -1;
      for (int k = 0; k < count; k++) begin
        if (offs[k] == u.offset)
          index = k;
      end
      if (index >= 0) begin
        types[index] = u.branch_type;
      end
      else begin
        index = 0;
        while (index < count && offs[index] < u.offset)
          index++;
        for (int k = count; k > index; k--) begin
          offs[k] = offs[k-1];
          types[k] = types[k-1];
        end
        offs[index] = u.offset;
        types[index] = u.branch_type;
        if (exit_index >= index)
          exit_index++;
        count++;
      end
      // One application of the confidence rule
      if (u.taken) begin
        if (exit_index == index) begin
          conf = (conf == 3) ? 3 : conf + 1;
          new_target = u.target;
          target_changed = 1;
        end
        else if (conf < 2) begin
          exit_index = index;
          conf = 2;
          new_target = u.target;
          target_changed = 1;
        end
        else begin
          conf = conf - 1;
        end
      end
      else if (exit_index == index) begin
        conf = (conf == 0) ? 0 : conf - 1;
      end
      if (count <= 4) begin
        new_desc = make_desc(u.tag, start, last - start, count,
                             {offs[3][3:0], offs[2][3:0], offs[1][3:0], offs[0][3:0]},
                             {types[3][1:0], types[2][1:0], types[1][1:0], types[0][1:0]},
                             exit_index, conf);
      end
      else begin
        int head_count;
        int head_last;
        int tail_first;
        int p;
        logic [15:0] tail_offs;
        logic [7:0] tail_types;
        p = index;
        if (p == 4) begin
          head_count = 4;
          head_last = u.offset - 1;
          tail_first = u.offset;
        end
        else begin
          head_count = p + 1;
          head_last = u.offset;
          tail_first = u.offset + 1;
        end
        tail_offs = '0;
        tail_types = '0;
        for (int k = head_count; k < 5; k++) begin
          tail_offs[4*(k-head_count) +: 4] = offs[k];
          tail_types[2*(k-head_count) +: 2] = types[k];
        end
        if (exit_index < head_count) begin
          new_desc = make_desc(u.tag, start, head_last - start, head_count,
                               {offs[3][3:0], offs[2][3:0], offs[1][3:0], offs[0][3:0]},
                               {types[3][1:0], types[2][1:0], types[1][1:0], types[0][1:0]},
                               exit_index, conf);
          tail_desc = make_desc(u.tag, tail_first, last - tail_first, 5 - head_count,
                                tail_offs, tail_types, 2'd0, 2'd0);
        end
        else begin
          new_desc = make_desc(u.tag, start, head_last - start, head_count,
                               {offs[3][3:0], offs[2][3:0], offs[1][3:0], offs[0][3:0]},
                               {types[3][1:0], types[2][1:0], types[1][1:0], types[0][1:0]},
                               2'd0, 2'd0);
          tail_desc = make_desc(u.tag, tail_first, last - tail_first, 5 - head_count,
                                tail_offs, tail_types, exit_index - head_count, conf);
        end
        did_split = 1;
      end
      written = covering_way;
    end
    else if (u.taken) begin
      written = pick_victim(s, disabled);
      new_desc = make_desc(u.tag, a, 4'd15 - a, 1, {12'd0, u.offset}, {6'd0, u.branch_type}, 2'd0, 2'd2);
      new_target = u.target;
      target_changed = 1;
    end
    if (written >= 0) begin
      wrote = 1;
      golden_write(s, written, new_desc, new_target, target_changed);
    end

    // Install the tail in a victim chosen after the head write
    if (did_split)
      golden_write(s, pick_victim(s, disabled), tail_desc, new_target, 1'b1);
  endfunction

  // Bench queue, one bank
  int          q_state [16];
  int          q_age [16];
  logic [SI-1:0] q_set [16];
  update_t     q_update [16];
  logic [1:0]  q_repeat [16];
  int          next_age = 0;
  logic [383:0] golden_mem [SETS];

  // Statistics
  int done_count = 0;
  int split_count = 0;
  int requeue_count = 0;
  int cancel_count = 0;
  int forward_count = 0;
  int lookup_checks = 0;
  int cycle = 0;
  int done_cycles [$];
  int lk0_lost_cycles [$];
  int dispatch_cycles [$];
  bit lookup_random = 0;
  bit lookup_heavy = 0;
  int forced_count = 0;
  bit lookup_stream = 0;
  logic [SI-1:0] stream_set = '0;

  function automatic int queue_free_count();
    int n;
    n = 0;
    for (int i = 0; i < 16; i++) begin
      if (q_state[i] == FREE)
        n++;
    end
    return n;
  endfunction

  function automatic int oldest_busy();
    int best;
    best = -1;
    for (int i = 0; i < 16; i++) begin
      if (q_state[i] != FREE && (best < 0 || q_age[i] < q_age[best]))
        best = i;
    end
    return best;
  endfunction

  function automatic int oldest_dispatchable();
    int best;
    best = -1;
    for (int i = 0; i < 16; i++) begin
      if (q_state[i] == QUEUED && (best < 0 || q_age[i] < q_age[best]))
        best = i;
    end
    return best;
  endfunction

  task automatic push_update(input logic [SI-1:0] set, input logic [20:0] tag, input logic [3:0] offset,
                             input logic [3:0] start, input logic [1:0] branch_type, input logic taken,
                             input logic [29:0] target, input logic [1:0] repeat_count);
    int slot;
    while (queue_free_count() == 0)
      @(posedge clk);
    slot = -1;
    for (int i = 0; i < 16; i++) begin
      if (slot < 0 && q_state[i] == FREE)
        slot = i;
    end
    q_state[slot] = QUEUED;
    q_age[slot] = next_age++;
    q_set[slot] = set;
    q_update[slot].tag = tag;
    q_update[slot].offset = offset;
    q_update[slot].start = start;
    q_update[slot].branch_type = branch_type;
    q_update[slot].taken = taken;
    q_update[slot].target = target;
    q_repeat[slot] = repeat_count;
  endtask

  // Apply one queue entry to the golden memory, one application only when it splits
  task automatic golden_entry(input int e, output bit wrote, output bit did_split);
    update_t u;
    logic [383:0] s;
    bit more_wrote;
    bit more_split;
    u = q_update[e];
    s = golden_mem[q_set[e]];
    golden_step(s, u, way_disable, wrote, did_split);
    if (!did_split) begin
      for (int k = 0; k < q_repeat[e]; k++) begin
        golden_step(s, u, way_disable, more_wrote, more_split);
        if (more_split)
          check(0, "a repeated application split");
        wrote = wrote | more_wrote;
      end
    end
    golden_mem[q_set[e]] = s;
  endtask

  // Reference model as a second golden
  // Bank 0 of the model stands in for the bank under test, and addresses are built so that they land in the bench set.
  btb_model_pkg::btb_model model;
  int model_compares = 0;
  int model_final_compares = 0;
  int model_mismatches = 0;
  int model_skips = 0;
  int model_final_skips = 0;
  int model_updates = 0;

  function automatic logic [383:0] model_set(input int s);
    logic [383:0] v;
    for (int w = 0; w < 4; w++)
      v[64*w +: 64] = model.desc_mem[0][s][w];
    v[383:256] = model.target_mem[0][s];
    return v;
  endfunction

  function automatic void model_load(input int s, input logic [383:0] value);
    for (int w = 0; w < 4; w++)
      model.desc_mem[0][s][w] = value[64*w +: 64];
    model.target_mem[0][s] = value[383:256];
  endfunction

  // Find a descriptor that passes parity but that no merge writes
  // Two bit flips in one word can leave such a descriptor, and the model does not mirror the engine's 4-bit arithmetic on it.
  function automatic bit model_malformed(input int s);
    btb_model_pkg::descriptor_t d;
    int count;
    int last;
    for (int w = 0; w < 4; w++) begin
      d = btb_model_pkg::decode(model.desc_mem[0][s][w]);
      if (d.valid && model.way_good(0, s, w)) begin
        count = btb_model_pkg::slot_count(d);
        last = btb_model_pkg::range_end(d);
        if (count == 0 || last > 15 || int'(d.exit_index) >= count)
          return 1;
        for (int k = 0; k < 4; k++) begin
          if (d.slot_valid[k] != (k < count))
            return 1;
          if (!d.slot_valid[k] && (d.slot_offset[k] != 4'd0 || d.slot_type[k] != 2'd0))
            return 1;
          if (d.slot_valid[k] && (d.slot_offset[k] < d.start || int'(d.slot_offset[k]) > last))
            return 1;
          if (k > 0 && d.slot_valid[k] && d.slot_offset[k] <= d.slot_offset[k-1])
            return 1;
        end
      end
    end
    return 0;
  endfunction

  // Apply one queue entry to the model, stopping after the application that splits
  task automatic model_entry(input int e, output bit did_split);
    logic [47:0] addr;
    int splits_before;
    did_split = 0;
    addr = model.address(0, int'(q_set[e]), {11'd0, q_update[e].tag}, int'(q_update[e].offset));
    check(model.bank_of(addr) == 0 && model.set_of(addr) == int'(q_set[e]) && model.tag_of(addr) == q_update[e].tag,
          $sformatf("model: address of entry %0d lands in set %0d", e, q_set[e]));
    model.way_disable = way_disable;
    splits_before = model.splits;
    for (int k = 0; k <= int'(q_repeat[e]); k++) begin
      model.apply_update(addr, q_update[e].start, q_update[e].branch_type, q_update[e].taken,
                         {16'd0, q_update[e].target, 2'b00});
      model_updates++;
      if (model.splits != splits_before) begin
        did_split = 1;
        return;
      end
    end
  endtask

  // Compare one stored set with the model, field by field
  task automatic model_compare(input int s, input logic [383:0] stored, input string what);
    logic [383:0] expected;
    expected = model_set(s);
    check(stored === expected, $sformatf("model: %s of set %0d", what, s));
    if (stored !== expected) begin
      model_mismatches++;
      for (int w = 0; w < 4; w++) begin
        if (stored[64*w +: 64] !== expected[64*w +: 64])
          $display("  way %0d descriptor got %h, model %h", w, stored[64*w +: 64], expected[64*w +: 64]);
        if (stored[256 + 31*w +: 31] !== expected[256 + 31*w +: 31])
          $display("  way %0d target entry got %h, model %h", w, stored[256 + 31*w +: 31], expected[256 + 31*w +: 31]);
      end
      if (stored[383:380] !== expected[383:380])
        $display("  PLRU got %b, model %b", stored[383:380], expected[383:380]);

      // Take the stored set, so that one fault is reported once
      model_load(s, stored);
    end
  endtask

  // Drive dispatch and lookups between edges
  always @(negedge clk) begin
    int e;
    e = oldest_dispatchable();
    if (!rst && e >= 0) begin
      disp_valid <= 1'b1;
      disp_entry <= e[3:0];
      disp_set <= q_set[e];
      disp_tag <= q_update[e].tag;
      disp_offset <= q_update[e].offset;
      disp_start <= q_update[e].start;
      disp_type <= q_update[e].branch_type;
      disp_taken <= q_update[e].taken;
      disp_target <= q_update[e].target;
      disp_repeat <= q_repeat[e];
    end
    else begin
      disp_valid <= 1'b0;
    end
    if (lookup_stream) begin
      lk0_req <= 1'b1;
      lk0_set <= stream_set;
      lk1_req <= 1'b0;
    end
    else if (lookup_random) begin
      lk0_req <= lookup_heavy ? ($urandom_range(0, 15) != 0) : ($urandom_range(0, 3) == 0);
      lk0_set <= $urandom_range(0, 7);
      lk1_req <= lookup_heavy ? ($urandom_range(0, 1) == 0) : ($urandom_range(0, 3) == 0);
      lk1_set <= $urandom_range(0, 7);
    end
    else begin
      lk0_req <= 1'b0;
      lk1_req <= 1'b0;
    end
  end

  // Check completions, cancels, dispatches and lookup reads at each edge
  bit           memory_check_pending = 0;
  int           memory_check_set = 0;
  bit           model_check_pending = 0;
  bit           model_skip_pending = 0;
  bit           read_check_pending [2];
  int           read_check_set [2];

  always @(posedge clk) begin
    logic [383:0] stored;
    cycle++;
    if (!rst) begin
      if ($isunknown({lk0_grant, lk1_grant, disp_ready, done_valid, cancel_mask, busy}))
        check(0, "unknown control output");
      if (done_valid && $isunknown({done_entry, done_requeue}))
        check(0, "unknown completion");
      for (int p = 0; p < 2; p++) begin
        if (read_check_pending[p]) begin
          stored = read_set(read_check_set[p]);
          check(rdata === stored, $sformatf("lookup %0d read of set %0d", p, read_check_set[p]));
          lookup_checks++;
          read_check_pending[p] = 0;
        end
      end
      if (memory_check_pending) begin
        stored = read_set(memory_check_set);
        check(stored === golden_mem[memory_check_set], $sformatf("memory of set %0d after a write", memory_check_set));
        if (stored !== golden_mem[memory_check_set]) begin
          $display("  got    %h", stored);
          $display("  golden %h", golden_mem[memory_check_set]);
        end
        memory_check_pending = 0;
        if (model_skip_pending) begin
          model_skips++;
          model_load(memory_check_set, stored);
        end
        else if (model_check_pending) begin
          model_compare(memory_check_set, stored, "memory after a write");
          model_compares++;
        end
        model_check_pending = 0;
        model_skip_pending = 0;
      end
      if (lk0_grant) begin
        read_check_pending[0] = 1;
        read_check_set[0] = lk0_set;
      end
      if (lk1_grant && !lk0_grant) begin
        read_check_pending[1] = 1;
        read_check_set[1] = lk1_set;
      end
      if (lk1_grant && lk0_grant)
        check(lk0_set == lk1_set, "both lookups granted for two sets");
      if (lk0_req && !lk0_grant)
        lk0_lost_cycles.push_back(cycle);
      if (dut.p1_valid && dut.forward)
        forward_count++;
      if (dut.forced)
        forced_count++;
      if (done_valid) begin
        int e;
        bit wrote;
        bit did_split;
        e = done_entry;
        check(q_state[e] == IN_FLIGHT, $sformatf("done for entry %0d that is not in flight", e));
        check(e == oldest_busy(), $sformatf("done for entry %0d out of order", e));
        if (e != oldest_busy())
          $display("  oldest %0d state %0d age %0d, done age %0d", oldest_busy(), q_state[oldest_busy()], q_age[oldest_busy()], q_age[e]);
        golden_entry(e, wrote, did_split);
        check(done_requeue == (did_split && q_repeat[e] != 2'd0), $sformatf("requeue flag of entry %0d", e));

        // Apply the entry to the model
        if (model_malformed(q_set[e])) begin
          model_skip_pending = 1;
        end
        else begin
          bit model_split;
          model_entry(e, model_split);
          check(done_requeue == (model_split && q_repeat[e] != 2'd0), $sformatf("model: requeue flag of entry %0d", e));
          model_check_pending = 1;
        end
        done_count++;
        done_cycles.push_back(cycle);
        memory_check_pending = 1;
        memory_check_set = q_set[e];
        if (did_split)
          split_count++;
        if (did_split && q_repeat[e] != 2'd0) begin
          q_repeat[e] = q_repeat[e] - 2'd1;
          q_state[e] = QUEUED;
          requeue_count++;
        end
        else begin
          q_state[e] = FREE;
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (cancel_mask[i]) begin
          check(q_state[i] == IN_FLIGHT, $sformatf("cancel of entry %0d that is not in flight", i));
          q_state[i] = QUEUED;
          cancel_count++;
        end
      end
      if (disp_valid && disp_ready) begin
        check(q_state[disp_entry] == QUEUED, "dispatch of a busy entry");
        q_state[disp_entry] = IN_FLIGHT;
        dispatch_cycles.push_back(cycle);
      end
    end
  end

  // Wait until the bench queue and the bank are idle
  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((oldest_busy() >= 0 || busy || memory_check_pending) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 20000, "bank did not drain");
    @(posedge clk);
  endtask

  // Load one set into the macros and the golden memory
  task automatic load_set(input int s, input logic [383:0] value);
    write_set(s, value);
    golden_mem[s] = value;
    model_load(s, value);
  endtask

  function automatic logic [63:0] way_desc(input int s, input int w);
    logic [383:0] v;
    v = read_set(s);
    way_desc = v[64*w +: 64];
  endfunction

  function automatic logic [30:0] stored_entry(input int s, input int w);
    logic [383:0] v;
    v = read_set(s);
    stored_entry = v[256 + 31*w +: 31];
  endfunction

  function automatic logic [29:0] way_target(input int s, input int w);
    logic [383:0] v;
    v = read_set(s);
    way_target = v[256 + 31*w +: 30];
  endfunction

  // Check slot offsets of one way
  task automatic expect_slots(input int s, input int w, input int count, input logic [15:0] offsets, input string what);
    logic [63:0] d;
    d = way_desc(s, w);
    for (int k = 0; k < 4; k++) begin
      check(d[33-7*k] == (k < count), $sformatf("%s: slot %0d valid", what, k));
      if (k < count)
        check(d[32-7*k -: 4] == offsets[4*k +: 4], $sformatf("%s: slot %0d offset %0d, expected %0d", what, k, d[32-7*k -: 4], offsets[4*k +: 4]));
    end
  endtask

  task automatic expect_range(input int s, input int w, input int start, input int len, input string what);
    logic [63:0] d;
    d = way_desc(s, w);
    check(d[63] == 1'b1, $sformatf("%s: valid", what));
    check(d[41:38] == start, $sformatf("%s: start %0d, expected %0d", what, d[41:38], start));
    check(d[37:34] == len, $sformatf("%s: len %0d, expected %0d", what, d[37:34], len));
    check(desc_good(d), $sformatf("%s: parity", what));
  endtask

  task automatic expect_exit(input int s, input int w, input int exit_index, input int conf, input string what);
    logic [63:0] d;
    d = way_desc(s, w);
    check(d[5:4] == exit_index, $sformatf("%s: exit %0d, expected %0d", what, d[5:4], exit_index));
    check(d[3:2] == conf, $sformatf("%s: confidence %0d, expected %0d", what, d[3:2], conf));
  endtask

  // Build a full descriptor 0..15 with branches 4, 6, 8 and 10
  task automatic build_full(input int s, input logic [20:0] tag, input logic [29:0] target);
    push_update(s, tag, 4'd4, 4'd0, 2'd0, 1'b1, target, 2'd0);
    push_update(s, tag, 4'd6, 4'd0, 2'd0, 1'b0, 30'd0, 2'd0);
    push_update(s, tag, 4'd8, 4'd0, 2'd0, 1'b0, 30'd0, 2'd0);
    push_update(s, tag, 4'd10, 4'd0, 2'd0, 1'b0, 30'd0, 2'd0);
    wait_idle();
    expect_range(s, 0, 0, 15, "full descriptor");
    expect_slots(s, 0, 4, {4'd10, 4'd8, 4'd6, 4'd4}, "full descriptor");
  endtask

  initial begin
    int failures_before;
    for (int i = 0; i < 16; i++)
      q_state[i] = FREE;
    read_check_pending[0] = 0;
    read_check_pending[1] = 0;

    // Reset
    $display("merge unit bench, %0d banks", BANKS);
    model = new(BANKS);
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Walk over random contents
    $display("test walk");
    for (int s = 0; s < SETS; s++)
      write_set(s, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                             $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    for (int i = 0; i < 256; i++) begin
      walk_valid = 1'b1;
      walk_set = i[7:0];
      @(negedge clk);
    end
    walk_valid = 1'b0;
    @(negedge clk);
    failures_before = failures;
    for (int s = 0; s < SETS; s++) begin
      golden_mem[s] = '0;
      if (read_set(s) !== 384'd0)
        check(0, $sformatf("set %0d not cleared by the walk", s));
    end
    model.clear();
    check(failures == failures_before, "walk clears every set");

    // Insert in offset order
    $display("test insert order");
    push_update(5, 21'h1234, 4'd9, 4'd0, 2'd1, 1'b1, 30'h1111, 2'd0);
    push_update(5, 21'h1234, 4'd3, 4'd0, 2'd0, 1'b0, 30'd0, 2'd0);
    push_update(5, 21'h1234, 4'd12, 4'd0, 2'd2, 1'b1, 30'h2222, 2'd0);
    push_update(5, 21'h1234, 4'd6, 4'd0, 2'd0, 1'b0, 30'd0, 2'd0);
    wait_idle();
    expect_range(5, 0, 0, 15, "insert order");
    expect_slots(5, 0, 4, {4'd12, 4'd9, 4'd6, 4'd3}, "insert order");
    expect_exit(5, 0, 2, 1, "insert order");
    check(way_target(5, 0) == 30'h1111, "insert order: target kept");
    push_update(5, 21'h1234, 4'd12, 4'd0, 2'd2, 1'b1, 30'h2222, 2'd0);
    wait_idle();
    expect_exit(5, 0, 3, 2, "exit moves to a taken branch");
    check(way_target(5, 0) == 30'h2222, "exit moves: new target");

    // Lower the start
    $display("test start lowering");
    push_update(9, 21'h0abc, 4'd10, 4'd8, 2'd0, 1'b1, 30'h3333, 2'd0);
    wait_idle();
    expect_range(9, 0, 8, 7, "descriptor 8..15");
    push_update(9, 21'h0abc, 4'd10, 4'd4, 2'd0, 1'b1, 30'h3333, 2'd0);
    wait_idle();
    expect_range(9, 0, 4, 11, "lowered to word 4");
    expect_slots(9, 0, 1, {12'd0, 4'd10}, "lowered to word 4");
    expect_exit(9, 0, 0, 3, "lowered to word 4");

    // Split at word 0
    $display("test split at word 0");
    build_full(20, 21'h0f0f, 30'h4444);
    begin
      int done_before;
      int cancel_before;
      done_before = done_cycles.size();
      cancel_before = cancel_count;
      push_update(20, 21'h0f0f, 4'd0, 4'd0, 2'd3, 1'b1, 30'h5555, 2'd0);
      wait_idle();
      check(done_cycles.size() - done_before == 1 && cancel_count == cancel_before,
            "split at 0: head and tail in one write, nothing cancelled");
    end
    expect_range(20, 0, 0, 0, "split at 0: head");
    expect_slots(20, 0, 1, {12'd0, 4'd0}, "split at 0: head");
    expect_exit(20, 0, 0, 0, "split at 0: head");
    expect_range(20, 1, 1, 14, "split at 0: tail");
    expect_slots(20, 1, 4, {4'd10, 4'd8, 4'd6, 4'd4}, "split at 0: tail");
    expect_exit(20, 1, 0, 1, "split at 0: tail");
    check(way_target(20, 0) == 30'h4444 && way_target(20, 1) == 30'h4444, "split at 0: targets");

    // Split at word 12, two applications
    $display("test split at word 12");
    build_full(21, 21'h0f0f, 30'h4444);
    begin
      int requeue_before;
      requeue_before = requeue_count;
      push_update(21, 21'h0f0f, 4'd12, 4'd0, 2'd1, 1'b1, 30'h6666, 2'd1);
      wait_idle();
      check(requeue_count - requeue_before == 1, "split at 12: entry requeued once for its second application");
    end
    expect_range(21, 0, 0, 11, "split at 12: head");
    expect_slots(21, 0, 4, {4'd10, 4'd8, 4'd6, 4'd4}, "split at 12: head");
    expect_exit(21, 0, 0, 1, "split at 12: head");
    expect_range(21, 1, 12, 3, "split at 12: tail");
    expect_slots(21, 1, 1, {12'd0, 4'd12}, "split at 12: tail");
    expect_exit(21, 1, 0, 1, "split at 12: tail after the second application");
    check(way_target(21, 1) == 30'h6666, "split at 12: second application retargets the tail");

    // Split with only way 0 enabled, so that the tail replaces the head
    $display("test split into its own way");
    build_full(22, 21'h0f0f, 30'h4444);
    way_disable = 4'b1110;
    push_update(22, 21'h0f0f, 4'd12, 4'd0, 2'd1, 1'b0, 30'h6666, 2'd0);
    wait_idle();
    way_disable = 4'b0000;
    expect_range(22, 0, 12, 3, "own way: tail in way 0");
    expect_slots(22, 0, 1, {12'd0, 4'd12}, "own way: tail in way 0");
    check(read_set(22) === golden_mem[22], "own way: whole set");
    check(read_set(22) >> 380 == 4'b0011, "own way: PLRU touched with way 0");

    // Split with every way full, so that the tail goes to the PLRU victim of the other pair
    $display("test split into the PLRU victim");
    begin
      logic [383:0] s;
      s = '0;
      for (int w = 0; w < 4; w++) begin
        s[64*w +: 64] = make_desc(21'h0a00 + w, 4'd0, 4'd15, 4, {4'd10, 4'd8, 4'd6, 4'd4}, 8'd0, 2'd0, 2'd2);
        s[256 + 31*w +: 31] = make_entry(30'h500 + w);
      end
      // Point the PLRU at way 2 before the head, so that the tail victim differs from it
      s[383:380] = {1'b1, 3'b001};
      load_set(23, s);
      push_update(23, 21'h0a03, 4'd5, 4'd0, 2'd2, 1'b1, 30'h777, 2'd0);
      wait_idle();
      expect_range(23, 3, 0, 5, "PLRU victim: head in way 3");
      expect_range(23, 0, 6, 9, "PLRU victim: tail in way 0");
      check(way_target(23, 0) == way_target(23, 3), "PLRU victim: both pieces share the target");
      check(read_set(23) === golden_mem[23], "PLRU victim: whole set");
    end

    // Allocate with way 3 disabled, so that the PLRU passes from way 3 to way 2
    $display("test allocation with way 3 disabled");
    begin
      int expected_way [8];
      int replaced [4];
      expected_way = '{0, 1, 2, 0, 2, 1, 2, 0};
      replaced = '{0, 0, 0, 0};
      way_disable = 4'b1000;
      for (int i = 0; i < 8; i++) begin
        logic [63:0] d;
        int found;
        push_update(24, 21'h0c00 + i, 4'd4, 4'd0, 2'd0, 1'b1, 30'h800 + i, 2'd0);
        wait_idle();
        found = -1;
        for (int w = 0; w < 4; w++) begin
          d = way_desc(24, w);
          if (d[63] && d[62:42] == 21'h0c00 + i)
            found = w;
        end
        check(found == expected_way[i], $sformatf("way 3 disabled: tag %0d written to way %0d, expected %0d", i, found, expected_way[i]));
        if (i >= 3 && found >= 0)
          replaced[found]++;
      end
      way_disable = 4'b0000;
      check(replaced[0] > 0 && replaced[1] > 0 && replaced[2] > 0, "way 3 disabled: every enabled way replaced");
      check(way_desc(24, 3) == 64'd0, "way 3 disabled: way 3 never written");
      check(read_set(24) === golden_mem[24], "way 3 disabled: whole set");
    end

    // Split with ways 2 and 3 disabled, so that the tail takes the other way of the covering pair
    $display("test split with ways 2 and 3 disabled");
    way_disable = 4'b1100;
    push_update(25, 21'h0d0d, 4'd2, 4'd0, 2'd0, 1'b1, 30'h901, 2'd0);
    push_update(25, 21'h0d0d, 4'd5, 4'd0, 2'd0, 1'b1, 30'h902, 2'd0);
    push_update(25, 21'h0d0d, 4'd8, 4'd0, 2'd0, 1'b1, 30'h903, 2'd0);
    push_update(25, 21'h0d0d, 4'd11, 4'd0, 2'd0, 1'b1, 30'h904, 2'd0);
    wait_idle();
    expect_range(25, 0, 0, 15, "ways 2 and 3 disabled: full descriptor");
    expect_slots(25, 0, 4, {4'd11, 4'd8, 4'd5, 4'd2}, "ways 2 and 3 disabled: full descriptor");
    push_update(25, 21'h0e0e, 4'd3, 4'd0, 2'd0, 1'b1, 30'h905, 2'd0);
    wait_idle();
    expect_range(25, 1, 0, 15, "ways 2 and 3 disabled: second tag in way 1");
    push_update(25, 21'h0d0d, 4'd6, 4'd0, 2'd0, 1'b1, 30'h906, 2'd0);
    wait_idle();
    way_disable = 4'b0000;
    expect_range(25, 0, 0, 6, "ways 2 and 3 disabled: head in way 0");
    expect_slots(25, 0, 3, {4'd0, 4'd6, 4'd5, 4'd2}, "ways 2 and 3 disabled: head in way 0");
    expect_exit(25, 0, 2, 2, "ways 2 and 3 disabled: head in way 0");
    expect_range(25, 1, 7, 8, "ways 2 and 3 disabled: tail in way 1");
    expect_slots(25, 1, 2, {8'd0, 4'd11, 4'd8}, "ways 2 and 3 disabled: tail in way 1");
    check(way_desc(25, 1) >> 42 == {1'b1, 21'h0d0d}, "ways 2 and 3 disabled: tail tag in way 1");
    check(way_target(25, 0) == 30'h906 && way_target(25, 1) == 30'h906, "ways 2 and 3 disabled: both pieces share the target");
    check(way_desc(25, 2) == 64'd0 && way_desc(25, 3) == 64'd0, "ways 2 and 3 disabled: disabled ways never written");
    check(read_set(25) >> 380 == 4'b1001, "ways 2 and 3 disabled: PLRU touched with way 0, then way 1");
    check(read_set(25) === golden_mem[25], "ways 2 and 3 disabled: whole set");

    // Drop every update with all ways disabled
    $display("test every way disabled");
    begin
      logic [383:0] s;
      int done_before;
      s = '0;
      s[63:0] = make_desc(21'h0f1f, 4'd0, 4'd15, 1, {12'd0, 4'd3}, 8'd0, 2'd0, 2'd2);
      s[256 +: 31] = make_entry(30'h0a1);
      s[383:380] = {1'b1, 3'b001};
      load_set(26, s);
      done_before = done_count;
      way_disable = 4'b1111;
      push_update(26, 21'h0f1f, 4'd3, 4'd0, 2'd0, 1'b1, 30'h0a2, 2'd0);
      push_update(26, 21'h0f2f, 4'd7, 4'd0, 2'd0, 1'b1, 30'h0a3, 2'd0);
      push_update(27, 21'h0f3f, 4'd9, 4'd2, 2'd1, 1'b1, 30'h0a4, 2'd0);
      wait_idle();
      way_disable = 4'b0000;
      check(done_count - done_before == 3, "every way disabled: three updates completed");
      check(read_set(26) === s, "every way disabled: loaded set unchanged");
      check(read_set(27) === 384'd0, "every way disabled: empty set unchanged");
    end

    // Corrupt parity
    $display("test parity errors");
    begin
      logic [383:0] s;
      logic [63:0] bad_length;
      logic [63:0] bad_tag;
      s = '0;
      bad_length = make_desc(21'h0777, 4'd8, 4'd3, 1, {12'd0, 4'd10}, 8'd0, 2'd0, 2'd2);
      bad_length[36] = ~bad_length[36];
      bad_tag = make_desc(21'h0555, 4'd0, 4'd15, 1, {12'd0, 4'd2}, 8'd0, 2'd0, 2'd2);
      bad_tag[50] = ~bad_tag[50];
      s[63:0] = bad_length;
      s[191:128] = bad_tag;
      s[256 +: 31] = make_entry(30'h0a0a);
      s[256 + 62 +: 31] = make_entry(30'h0b0b);
      s[256 + 93 +: 31] = make_entry(30'h0c0c) ^ 31'h4;
      s[383:380] = 4'd0;
      load_set(30, s);
      push_update(30, 21'h0777, 4'd12, 4'd8, 2'd0, 1'b1, 30'h7777, 2'd0);
      wait_idle();
      expect_range(30, 0, 8, 7, "bad length: way 0 replaced");
      expect_slots(30, 0, 1, {12'd0, 4'd12}, "bad length: way 0 replaced");
      check(way_target(30, 0) == 30'h7777, "bad length: new target");
      check(way_desc(30, 2) === bad_tag, "bad tag: way 2 left as stored");
      check(stored_entry(30, 3) === (make_entry(30'h0c0c) ^ 31'h4), "bad target entry 3 keeps its bad parity");
      push_update(30, 21'h0999, 4'd5, 4'd0, 2'd0, 1'b1, 30'h0d0d, 2'd0);
      wait_idle();
      expect_range(30, 1, 0, 15, "later merge: way 1 allocated");
      check(way_desc(30, 2) === bad_tag, "later merge: way 2 still as stored");
      check(stored_entry(30, 3) === (make_entry(30'h0c0c) ^ 31'h4), "later merge: target entry 3 still bad");
      check(entry_good(read_set(30), 0) && entry_good(read_set(30), 1) && entry_good(read_set(30), 2),
            "later merge: good target entries keep good parity");
    end

    // Forward the merged set back to back
    $display("test same-set forwarding");
    begin
      logic [383:0] s;
      int forwards_before;
      s = '0;
      s[63:0] = make_desc(21'h0100, 4'd0, 4'd15, 1, {12'd0, 4'd1}, 8'd0, 2'd0, 2'd3);
      s[127:64] = make_desc(21'h0101, 4'd0, 4'd15, 2, {8'd0, 4'd9, 4'd5}, 8'd0, 2'd0, 2'd3);
      s[191:128] = make_desc(21'h0102, 4'd0, 4'd15, 1, {12'd0, 4'd7}, 8'd0, 2'd0, 2'd3);
      s[255:192] = make_desc(21'h0103, 4'd0, 4'd15, 1, {12'd0, 4'd2}, 8'd0, 2'd0, 2'd3);
      s[256 +: 31] = make_entry(30'h10);
      s[256 + 31 +: 31] = make_entry(30'h11);
      s[256 + 62 +: 31] = make_entry(30'h12);
      s[256 + 93 +: 31] = make_entry(30'h13);
      load_set(40, s);
      forwards_before = forward_count;
      push_update(40, 21'h0101, 4'd5, 4'd0, 2'd0, 1'b1, 30'h15, 2'd0);
      push_update(40, 21'h0102, 4'd11, 4'd0, 2'd0, 1'b0, 30'd0, 2'd0);
      wait_idle();
      check(^30'h15 != ^30'h11, "forwarding: way 1 parity flips");
      check(way_target(40, 1) == 30'h15 && entry_good(read_set(40), 1), "forwarding: way 1 target and parity");
      expect_slots(40, 2, 2, {8'd0, 4'd11, 4'd7}, "forwarding: way 2 insert");
      check(forward_count > forwards_before, "forwarding: second merge used the merged set");
    end

    // Throughput without lookups
    $display("test throughput");
    begin
      int first;
      int gaps_ok;
      first = done_cycles.size();
      for (int i = 0; i < 12; i++)
        push_update(60 + i, 21'h0200 + i, 4'd3, 4'd0, 2'd0, 1'b1, 30'h100 + i, 2'd0);
      wait_idle();
      gaps_ok = 1;
      for (int i = first + 1; i < done_cycles.size(); i++) begin
        if (done_cycles[i] - done_cycles[i-1] != 2) begin
          gaps_ok = 0;
          $display("  done gap %0d at %0d", done_cycles[i] - done_cycles[i-1], i);
        end
      end
      check(gaps_ok && done_cycles.size() - first == 12, "one update per two cycles, different sets");

      // Split every update of a run of full descriptors
      for (int i = 0; i < 12; i++) begin
        logic [383:0] s;
        s = '0;
        s[63:0] = make_desc(21'h0600 + i, 4'd0, 4'd15, 4, {4'd10, 4'd8, 4'd6, 4'd4}, 8'd0, 2'd0, 2'd2);
        s[256 +: 31] = make_entry(30'h600 + i);
        load_set(100 + i, s);
      end
      first = done_cycles.size();
      for (int i = 0; i < 12; i++)
        push_update(100 + i, 21'h0600 + i, 4'd12, 4'd0, 2'd0, 1'b1, 30'h700 + i, 2'd0);
      wait_idle();
      gaps_ok = 1;
      for (int i = first + 1; i < done_cycles.size(); i++) begin
        if (done_cycles[i] - done_cycles[i-1] != 2) begin
          gaps_ok = 0;
          $display("  done gap %0d at %0d", done_cycles[i] - done_cycles[i-1], i);
        end
      end
      check(gaps_ok && done_cycles.size() - first == 12, "one update per two cycles, every update splits");
      for (int i = 0; i < 12; i++)
        expect_range(100 + i, 1, 12, 3, "split run: tail");

      first = done_cycles.size();
      for (int i = 0; i < 12; i++)
        push_update(80, 21'h0300 + i, 4'd2 + i, 4'd0, 2'd0, 1'b1, 30'h200 + i, 2'd0);
      wait_idle();
      gaps_ok = 1;
      for (int i = first + 1; i < done_cycles.size(); i++) begin
        if (done_cycles[i] - done_cycles[i-1] != 2) begin
          gaps_ok = 0;
          $display("  done gap %0d at %0d", done_cycles[i] - done_cycles[i-1], i);
        end
      end
      check(gaps_ok && done_cycles.size() - first == 12, "one update per two cycles, one set");
    end

    // Walk again while the merged set still holds set 80
    $display("test walk after merges");
    check(dut.ms_forward && dut.ms_set == 80, "merged set holds set 80 before the walk");
    @(negedge clk);
    for (int i = 0; i < 256; i++) begin
      walk_valid = 1'b1;
      walk_set = i[7:0];
      @(negedge clk);
    end
    walk_valid = 1'b0;
    for (int s = 0; s < SETS; s++)
      golden_mem[s] = '0;
    model.clear();
    push_update(80, 21'h0300, 4'd2, 4'd0, 2'd0, 1'b1, 30'h0abc, 2'd0);
    wait_idle();
    expect_range(80, 0, 0, 15, "walk after merges: fresh descriptor");
    check(way_desc(80, 1) == 64'd0, "walk after merges: other ways stay clear");

    // Force the engine after eight cycles of lookups
    $display("test forced access");
    begin
      int lost_before;
      int dispatch_index;
      int start_cycle;
      stream_set = 100;
      lookup_stream = 1;
      repeat (4) @(posedge clk);
      lost_before = lk0_lost_cycles.size();
      dispatch_index = dispatch_cycles.size();
      push_update(90, 21'h0400, 4'd7, 4'd0, 2'd0, 1'b1, 30'h400, 2'd0);
      wait_idle();
      lookup_stream = 0;
      start_cycle = dispatch_cycles[dispatch_index];
      check(lk0_lost_cycles.size() - lost_before == 2, $sformatf("forced: port 0 lost %0d cycles, expected 2", lk0_lost_cycles.size() - lost_before));
      if (lk0_lost_cycles.size() - lost_before == 2) begin
        check(lk0_lost_cycles[lost_before] - start_cycle == 9, "forced read after 8 waiting cycles");
        check(lk0_lost_cycles[lost_before + 1] - start_cycle == 20, "forced write after 8 waiting cycles");
      end
    end

    // Sweep every way-disable value against both goldens
    // Three quarters of the updates go to two tags, so that their descriptors fill and split, and the rest to six
    // more, so that the PLRU picks among valid ways.
    $display("test way-disable sweep");
    begin
      int pair_off_splits;
      pair_off_splits = 0;
      // Start from every way disabled, so that disabled ways are still empty when the first ways are filled
      for (int mask = 15; mask >= 0; mask--) begin
        int splits_before;
        int done_before;
        splits_before = split_count;
        done_before = done_count;
        way_disable = mask[3:0];
        for (int i = 0; i < SWEEP_UPDATES; i++) begin
          logic [20:0] tag;
          tag = ($urandom_range(0, 1) != 0) ? 21'd0 : (($urandom_range(0, 1) != 0) ? 21'd1 : $urandom_range(2, 7));
          push_update(8 + $urandom_range(0, 1), tag, $urandom_range(0, 15), $urandom_range(0, 15),
                      $urandom_range(0, 3), $urandom_range(0, 1) != 0, $urandom_range(0, 7), $urandom_range(0, 1));
        end
        wait_idle();
        $display("  way disable %b: %0d updates done, %0d splits", mask[3:0], done_count - done_before,
                 split_count - splits_before);
        if ((mask[1:0] == 2'b11 || mask[3:2] == 2'b11) && mask != 15)
          pair_off_splits += split_count - splits_before;
        if (mask == 15)
          check(read_set(8) === 384'd0 && read_set(9) === 384'd0, "sweep wrote nothing with every way disabled");
      end
      way_disable = 4'b0000;
      check(pair_off_splits > 20, $sformatf("sweep split %0d times with a pair disabled", pair_off_splits));
    end

    // Random traffic against the golden model
    $display("test random traffic");
    lookup_random = 1;
    for (int i = 0; i < RANDOM_UPDATES; i++) begin
      logic [3:0] start;
      logic [3:0] offset;
      lookup_heavy = ((i / 1000) % 2 == 1);
      if (i % 500 == 250) begin
        wait_idle();
        way_disable = $urandom_range(0, 15);
        if (way_disable == 4'hf)
          way_disable = 4'h0;
      end
      if (i % 300 == 150) begin
        logic [383:0] s;
        int victim_set;
        int flip_bit;
        wait_idle();

        // Pause lookups, so that no read is in flight while the contents change
        lookup_random = 0;
        repeat (3) @(negedge clk);
        victim_set = $urandom_range(0, 7);
        if (dut.ms_forward && dut.ms_set == victim_set)
          victim_set = (victim_set + 1) % 8;
        s = read_set(victim_set);
        flip_bit = $urandom_range(0, 383);
        s[flip_bit] = ~s[flip_bit];
        load_set(victim_set, s);
        lookup_random = 1;
      end
      offset = $urandom_range(0, 15);
      start = $urandom_range(0, 15);
      push_update($urandom_range(0, 7), $urandom_range(0, 2), offset, start, $urandom_range(0, 3),
                  $urandom_range(0, 2) != 0, $urandom_range(0, 7), $urandom_range(0, 3));
    end
    wait_idle();
    lookup_random = 0;
    way_disable = 4'd0;
    for (int s = 0; s < SETS; s++) begin
      if (read_set(s) !== golden_mem[s])
        check(0, $sformatf("final contents of set %0d", s));
    end

    // Compare every set with the model
    for (int s = 0; s < SETS; s++) begin
      if (model_malformed(s)) begin
        model_final_skips++;
      end
      else begin
        model_compare(s, read_set(s), "final contents");
        model_final_compares++;
      end
    end
    check(split_count > 20, $sformatf("random traffic split %0d times", split_count));
    check(cancel_count > 5, $sformatf("random traffic cancelled %0d entries", cancel_count));
    check(requeue_count > 5, $sformatf("random traffic requeued %0d entries", requeue_count));
    check(forward_count > 100, $sformatf("random traffic forwarded %0d times", forward_count));
    check(forced_count > 100, $sformatf("random traffic forced %0d accesses", forced_count));

    $display("updates done %0d, splits %0d, requeues %0d, cancels %0d, forwards %0d, forced accesses %0d, lookup reads checked %0d",
             done_count, split_count, requeue_count, cancel_count, forward_count, forced_count, lookup_checks);
    $display("model comparisons %0d after writes and %0d of final sets, %0d mismatches",
             model_compares, model_final_compares, model_mismatches);
    $display("model comparisons skipped %0d after writes and %0d of final sets, on a descriptor that passes parity but no merge writes",
             model_skips, model_final_skips);
    $display("model applied %0d updates: %0d allocations, %0d insertions, %0d splits, %0d lowered starts, %0d dropped",
             model_updates, model.allocations, model.insertions, model.splits, model.lowered_starts, model.dropped);
    check(model_compares > 0 && model_compares + model_skips == done_count,
          $sformatf("model compared %0d of %0d completions", model_compares, done_count));
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "merge unit bench failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $fatal(1, "merge unit bench timed out");
  end

endmodule
