// Robin-BTB top-level testbench
`timescale 1ns / 1ps

module btb_tb;
  import btb_model_pkg::*;

  typedef struct packed {
    bit        kind;
    bit [47:0] addr;
    bit [3:0]  start;
    bit [1:0]  btype;
    bit        taken;
    bit [47:0] target;
  } update_t;

  typedef struct {
    bit        kind;
    int        seq;
    bit        seen;
    bit [47:0] lookup_addr;
    longint    accept_edge;
    longint    ready_edge;
    bit        exact;
    bit        allow_disabled;
    bit        must_disable;
    response_t expected;
  } expected_t;

  typedef struct {
    int       seq;
    int       port;
    bit [1:0] opcode;
    bit       slotted;
  } packet_t;

  // Run options
  string test_name = "basic";
  int unsigned run_seed = 1;
  int bank_count = 4;
  real period_ns = 0.90909;
  longint edge_limit = 12000;

  // Clock, reset and scan
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;

  // Lookup and prediction ports
  logic [1:0] lookup_valid = 2'b0;
  logic [47:0] lookup0_addr = 48'b0;
  logic [47:0] lookup1_addr = 48'b0;
  logic [1:0] predict_ready = 2'b0;
  wire lookup0_ready;
  wire lookup1_ready;
  wire predict0_valid;
  wire [47:0] predict0_addr;
  wire predict0_hit;
  wire predict0_taken;
  wire [1:0] predict0_slot;
  wire [1:0] predict0_type;
  wire [1:0] predict0_conf;
  wire [1:0] predict0_status;
  wire predict0_kind;
  wire predict1_valid;
  wire [47:0] predict1_addr;
  wire predict1_hit;
  wire predict1_taken;
  wire [1:0] predict1_slot;
  wire [1:0] predict1_type;
  wire [1:0] predict1_conf;
  wire [1:0] predict1_status;
  wire predict1_kind;

  // Update and flush ports
  logic [1:0] update_valid = 2'b0;
  update_t update0_item = '0;
  update_t update1_item = '0;
  wire update0_ready;
  wire update1_ready;
  logic flush_valid = 1'b0;
  wire flush_ready;

  btb dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lookup0_valid(lookup_valid[0]),
    .lookup0_addr(lookup0_addr),
    .lookup0_ready(lookup0_ready),
    .lookup1_valid(lookup_valid[1]),
    .lookup1_addr(lookup1_addr),
    .lookup1_ready(lookup1_ready),
    .predict0_valid(predict0_valid),
    .predict0_ready(predict_ready[0]),
    .predict0_addr(predict0_addr),
    .predict0_hit(predict0_hit),
    .predict0_taken(predict0_taken),
    .predict0_slot(predict0_slot),
    .predict0_type(predict0_type),
    .predict0_conf(predict0_conf),
    .predict0_status(predict0_status),
    .predict0_kind(predict0_kind),
    .predict1_valid(predict1_valid),
    .predict1_ready(predict_ready[1]),
    .predict1_addr(predict1_addr),
    .predict1_hit(predict1_hit),
    .predict1_taken(predict1_taken),
    .predict1_slot(predict1_slot),
    .predict1_type(predict1_type),
    .predict1_conf(predict1_conf),
    .predict1_status(predict1_status),
    .predict1_kind(predict1_kind),
    .update0_valid(update_valid[0]),
    .update0_ready(update0_ready),
    .update0_kind(update0_item.kind),
    .update0_addr(update0_item.addr),
    .update0_start(update0_item.start),
    .update0_type(update0_item.btype),
    .update0_taken(update0_item.taken),
    .update0_target(update0_item.target),
    .update1_valid(update_valid[1]),
    .update1_ready(update1_ready),
    .update1_kind(update1_item.kind),
    .update1_addr(update1_item.addr),
    .update1_start(update1_item.start),
    .update1_type(update1_item.btype),
    .update1_taken(update1_item.taken),
    .update1_target(update1_item.target),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready)
  );

  // Random numbers from the run's seed
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    int unsigned value;
    if (limit <= 1)
      return 0;
    value = random_word();
    return int'(value % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [47:0] random_address();
    return {random_word(), random_word()};
  endfunction

  // Model and scoreboard
  btb_model model;
  expected_t expected_queue [2][$];
  packet_t packets [$];
  bit [47:0] lookup_queue [2][$];
  update_t update_queue [2][$];

  int lookup_idle_pct [2] = '{0, 0};
  int update_idle_pct = 0;
  int predict_ready_pct [2] = '{100, 100};
  int flush_pct = 0;
  int flush_requests = 0;
  int reset_remaining = 0;

  longint edge_count = 0;
  bit rst_sampled = 1'b0;
  bit rst_sampled_before = 1'b1;
  bit reset_seen = 1'b1;
  bit logic_reset_seen = 1'b0;
  bit ready_ok = 1'b0;
  longint reset_done_edge = -1000;
  int reset_length = 1;

  bit quiet = 1'b1;
  bit walk_possible = 1'b1;
  int item_seq = 0;
  int last_update_seq = 0;
  int acked_seq = 0;
  bit [1:0] ack_enter = 2'b0;
  int ack_enter_seq [2] = '{0, 0};
  bit [1:0] ack_enter_opcode [2] = '{2'b0, 2'b0};

  // Sampled outputs and handshakes of the coming edge
  bit [1:0] seen_lookup_ready = 2'b0;
  bit [1:0] seen_update_ready = 2'b0;
  bit seen_flush_ready = 1'b0;
  bit [1:0] seen_predict_valid = 2'b0;
  response_t seen_response [2];
  bit [1:0] lookup_fire = 2'b0;
  bit [1:0] predict_fire = 2'b0;
  bit [1:0] update_fire = 2'b0;
  bit flush_fire = 1'b0;
  bit [1:0] lookup_held = 2'b0;
  bit [1:0] update_held = 2'b0;
  bit flush_held = 1'b0;

  // Statistics
  int errors = 0;
  int exact_checks = 0;
  int loose_checks = 0;
  int ack_count = 0;
  int kill_count = 0;
  int flush_count = 0;
  int conflict_count = 0;
  int hit_count = 0;
  int lookups_accepted [2] = '{0, 0};
  int updates_accepted = 0;
  int packets_accepted = 0;
  int update_ready_low = 0;

  event cycle_done;

  // Error report
  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", edge_count, test_name, message);
  endfunction

  function automatic string show(response_t r);
    return $sformatf("kind %0d status %0d addr %h hit %0d taken %0d slot %0d type %0d conf %0d",
                     r.kind, r.status, r.addr, r.hit, r.taken, r.slot, r.btype, r.conf);
  endfunction

  // Sample the outputs after an edge
  function automatic response_t predict_response(int port);
    response_t r;
    if (port == 0)
      r = {predict0_kind, predict0_status, predict0_addr, predict0_hit, predict0_taken,
           predict0_slot, predict0_type, predict0_conf};
    else
      r = {predict1_kind, predict1_status, predict1_addr, predict1_hit, predict1_taken,
           predict1_slot, predict1_type, predict1_conf};
    return r;
  endfunction

  function automatic void sample_outputs();
    seen_lookup_ready = {lookup1_ready, lookup0_ready};
    seen_update_ready = {update1_ready, update0_ready};
    seen_flush_ready = flush_ready;
    seen_predict_valid = {predict1_valid, predict0_valid};
    seen_response[0] = predict_response(0);
    seen_response[1] = predict_response(1);
  endfunction

  // Check control outputs for unknown values
  function automatic void check_known();
    if ($isunknown({lookup1_ready, lookup0_ready, update1_ready, update0_ready, flush_ready,
                    predict1_valid, predict0_valid, predict1_status, predict0_status,
                    predict1_kind, predict0_kind}))
      fail("unknown value on a control output after reset");
  endfunction

  // Retire a packet whose acknowledgement is on the port
  function automatic void retire_packet(int seq);
    int index;
    index = -1;
    foreach (packets[i])
      if (packets[i].seq == seq)
        index = i;
    if (index < 0) begin
      fail($sformatf("acknowledgement of packet %0d that is not pending", seq));
      return;
    end
    packets.delete(index);
    if (seq > acked_seq)
      acked_seq = seq;
    ack_count++;
    if (packets.size() == 0 && last_update_seq < seq) begin
      quiet = 1'b1;
      walk_possible = 1'b0;
    end
  endfunction

  // Check a presented response against the oldest expected one
  function automatic void check_response(int port, response_t seen);
    expected_t head;
    bit [45:0] word;
    bit [45:0] region_word;
    bit [45:0] seen_word;
    head = expected_queue[port][0];

    if (head.kind) begin
      if (seen != ack_response(head.expected.btype))
        fail($sformatf("port %0d acknowledgement: expected %s, seen %s", port,
                       show(ack_response(head.expected.btype)), show(seen)));
      if (!head.seen) begin
        expected_queue[port][0].seen = 1'b1;
        retire_packet(head.seq);
      end
      return;
    end

    // Structural rules
    if (seen.kind)
      fail($sformatf("port %0d: acknowledgement seen where lookup %h was expected", port,
                     head.lookup_addr));
    if (seen.status != STATUS_HIT) begin
      if (seen != blocked_response(head.lookup_addr, seen.status))
        fail($sformatf("port %0d lookup %h: status %0d needs zero fields and the next region, seen %s",
                       port, head.lookup_addr, seen.status, show(seen)));
    end
    else begin
      word = head.lookup_addr[47:2];
      region_word = {head.lookup_addr[47:6], 4'b0};
      seen_word = seen.addr[47:2];
      if (!seen.hit || seen.addr[1:0] != 2'b0)
        fail($sformatf("port %0d lookup %h: malformed hit %s", port, head.lookup_addr, show(seen)));
      if (seen.taken && (seen.conf < 2 || seen.addr[47:32] != head.lookup_addr[47:32]))
        fail($sformatf("port %0d lookup %h: malformed taken hit %s", port, head.lookup_addr,
                       show(seen)));
      if (!seen.taken && (seen_word <= word || seen_word > region_word + 46'd16))
        fail($sformatf("port %0d lookup %h: fall-through outside the region %s", port,
                       head.lookup_addr, show(seen)));
    end
    if (seen.status == STATUS_DISABLED && !head.allow_disabled && !head.must_disable)
      fail($sformatf("port %0d lookup %h: disabled status while enabled", port, head.lookup_addr));
    if (head.must_disable && seen.status != STATUS_DISABLED)
      fail($sformatf("port %0d lookup %h accepted during the walk: expected disabled, seen %s",
                     port, head.lookup_addr, show(seen)));

    // Exact comparison
    if (!head.seen) begin
      expected_queue[port][0].seen = 1'b1;
      if (seen.status == STATUS_CONFLICT)
        conflict_count++;
      if (seen.status == STATUS_HIT)
        hit_count++;
      if (head.exact && !(head.allow_disabled && seen.status == STATUS_DISABLED &&
                          head.expected.status != STATUS_DISABLED)) begin
        exact_checks++;
        if (seen != head.expected)
          fail($sformatf("port %0d lookup %h accepted at edge %0d: expected %s, seen %s", port,
                         head.lookup_addr, head.accept_edge, show(head.expected), show(seen)));
      end
      else begin
        loose_checks++;
      end
    end
  endfunction

  // Check the state after an edge
  function automatic void check_state();
    bit expect_valid;
    int free_bound;

    if (reset_seen) begin
      if (!ready_ok) begin
        if (seen_lookup_ready != 2'b0 || seen_update_ready != 2'b0 || seen_flush_ready)
          fail($sformatf("ready high in reset: lookup %b update %b flush %b", seen_lookup_ready,
                         seen_update_ready, seen_flush_ready));
      end
      else begin
        check_known();
        if (!seen_flush_ready)
          fail("flush_ready low out of reset");
        if (seen_update_ready[0] != seen_update_ready[1])
          fail($sformatf("update readies differ: %b", seen_update_ready));
        if (!seen_update_ready[0])
          update_ready_low++;
        free_bound = item_seq - acked_seq;
        if (free_bound <= 11 && !seen_update_ready[0])
          fail($sformatf("update ready low with at most %0d entries in use", free_bound));
        if (edge_count == reset_done_edge && seen_update_ready != 2'b11)
          fail("update readies low in the first cycle after reset");
        for (int p = 0; p < 2; p++) begin
          if (seen_lookup_ready[p] && expected_queue[p].size() > 5)
            fail($sformatf("lookup%0d_ready high with %0d responses owed", p,
                           expected_queue[p].size()));
          if (!seen_lookup_ready[p] && expected_queue[p].size() <= 5) begin
            int index;
            index = -1;
            foreach (packets[i])
              if (index < 0 && !packets[i].slotted)
                index = i;
            if (edge_count == reset_done_edge)
              fail($sformatf("lookup%0d_ready low in the first cycle after reset", p));
            else if (index < 0 || packets[index].port != p)
              fail($sformatf("lookup%0d_ready low with %0d responses owed and no acknowledgement due",
                             p, expected_queue[p].size()));
            else begin
              packets[index].slotted = 1'b1;
              ack_enter[p] = 1'b1;
              ack_enter_seq[p] = packets[index].seq;
              ack_enter_opcode[p] = packets[index].opcode;
            end
          end
        end
      end
    end

    if (logic_reset_seen && !(!rst_sampled && rst_sampled_before)) begin
      for (int p = 0; p < 2; p++) begin
        expect_valid = expected_queue[p].size() > 0 &&
                       expected_queue[p][0].ready_edge <= edge_count;
        if (seen_predict_valid[p] && !expect_valid) begin
          if (expected_queue[p].size() == 0)
            fail($sformatf("predict%0d_valid with no response owed: %s", p,
                           show(seen_response[p])));
          else
            fail($sformatf("predict%0d_valid early or out of order: %s, oldest owed lookup %h accepted at edge %0d",
                           p, show(seen_response[p]), expected_queue[p][0].lookup_addr,
                           expected_queue[p][0].accept_edge));
        end
        else if (!seen_predict_valid[p] && expect_valid) begin
          fail($sformatf("predict%0d_valid low: response of %s %h accepted at edge %0d is due since edge %0d",
                         p, expected_queue[p][0].kind ? "acknowledgement" : "lookup",
                         expected_queue[p][0].lookup_addr, expected_queue[p][0].accept_edge,
                         expected_queue[p][0].ready_edge));
        end
        else if (expect_valid) begin
          check_response(p, seen_response[p]);
        end
      end
    end
  endfunction

  // Drive the inputs for the coming edge
  function automatic void drive_inputs();
    if (reset_remaining > 0) begin
      rst_n = 1'b0;
      reset_remaining--;
    end
    else begin
      rst_n = 1'b1;
    end

    if (lookup_queue[0].size() > 0 && (lookup_held[0] || !chance(lookup_idle_pct[0]))) begin
      lookup_valid[0] = 1'b1;
      lookup0_addr = lookup_queue[0][0];
    end
    else begin
      lookup_valid[0] = 1'b0;
    end
    if (lookup_queue[1].size() > 0 && (lookup_held[1] || !chance(lookup_idle_pct[1]))) begin
      lookup_valid[1] = 1'b1;
      lookup1_addr = lookup_queue[1][0];
    end
    else begin
      lookup_valid[1] = 1'b0;
    end

    if (update_queue[0].size() > 0 && (update_held[0] || !chance(update_idle_pct))) begin
      update_valid[0] = 1'b1;
      update0_item = update_queue[0][0];
    end
    else begin
      update_valid[0] = 1'b0;
    end
    if (update_queue[1].size() > 0 && (update_held[1] || !chance(update_idle_pct))) begin
      update_valid[1] = 1'b1;
      update1_item = update_queue[1][0];
    end
    else begin
      update_valid[1] = 1'b0;
    end

    predict_ready[0] = chance(predict_ready_pct[0]);
    predict_ready[1] = chance(predict_ready_pct[1]);
    flush_valid = flush_held || flush_requests > 0 || chance(flush_pct);
  endfunction

  // Expected response of a lookup accepted at this edge
  function automatic expected_t expect_lookup(int port, bit [47:0] addr);
    expected_t entry;
    bit [47:0] other;
    entry.kind = 1'b0;
    entry.seq = 0;
    entry.seen = 1'b0;
    entry.lookup_addr = addr;
    entry.accept_edge = edge_count;
    entry.ready_edge = edge_count + 4;
    entry.exact = quiet;
    entry.allow_disabled = walk_possible || packets.size() > 0 || !model.enable;
    entry.must_disable = edge_count <= reset_done_edge + 240;
    other = lookup0_addr;
    if (!model.enable)
      entry.expected = blocked_response(addr, STATUS_DISABLED);
    else if (port == 1 && lookup_fire[0] && model.bank_of(other) == model.bank_of(addr) &&
             model.set_of(other) != model.set_of(addr))
      entry.expected = blocked_response(addr, STATUS_CONFLICT);
    else
      entry.expected = model.lookup(addr);
    return entry;
  endfunction

  // Clear everything that a reset discards
  function automatic void reset_scoreboard();
    expected_queue[0].delete();
    expected_queue[1].delete();
    packets.delete();
    ack_enter = 2'b0;
    model.reset();
    quiet = 1'b1;
    walk_possible = 1'b1;
    acked_seq = item_seq;
    last_update_seq = item_seq;
  endfunction

  // Apply the handshakes of an edge
  function automatic void process_edge();
    update_t item;
    expected_t entry;
    bit ready_next;

    rst_sampled_before = rst_sampled;
    rst_sampled = rst_n;
    if (!rst_sampled)
      reset_length = rst_sampled_before ? 1 : reset_length + 1;
    if (!rst_sampled)
      reset_seen = 1'b1;
    if (!rst_sampled_before)
      logic_reset_seen = 1'b1;
    ready_next = rst_sampled && rst_sampled_before;
    if (ready_next && !ready_ok)
      reset_done_edge = edge_count;
    ready_ok = ready_next;

    // Responses taken by the consumer
    for (int p = 0; p < 2; p++)
      if (predict_fire[p] && expected_queue[p].size() > 0)
        void'(expected_queue[p].pop_front());

    // Acknowledgements entering L0
    for (int p = 0; p < 2; p++)
      if (ack_enter[p]) begin
        entry.kind = 1'b1;
        entry.seq = ack_enter_seq[p];
        entry.seen = 1'b0;
        entry.lookup_addr = '0;
        entry.accept_edge = edge_count;
        entry.ready_edge = edge_count + 4;
        entry.exact = 1'b1;
        entry.allow_disabled = 1'b0;
        entry.must_disable = 1'b0;
        entry.expected = ack_response(ack_enter_opcode[p]);
        expected_queue[p].push_back(entry);
        ack_enter[p] = 1'b0;
      end

    // Accepted lookups
    for (int p = 0; p < 2; p++)
      if (lookup_fire[p]) begin
        entry = expect_lookup(p, p == 0 ? lookup0_addr : lookup1_addr);
        expected_queue[p].push_back(entry);
        lookups_accepted[p]++;
        void'(lookup_queue[p].pop_front());
      end
    lookup_held = lookup_valid & ~lookup_fire;

    // Flush kills every lookup accepted so far
    if (flush_fire) begin
      flush_count++;
      for (int p = 0; p < 2; p++)
        for (int i = expected_queue[p].size() - 1; i >= 0; i--)
          if (!expected_queue[p][i].kind) begin
            expected_queue[p].delete(i);
            kill_count++;
          end
      if (flush_requests > 0)
        flush_requests--;
    end
    flush_held = flush_valid && !flush_fire && flush_requests > 0;

    // Accepted updates and packets, update0 first
    for (int p = 0; p < 2; p++)
      if (update_fire[p]) begin
        item = (p == 0) ? update0_item : update1_item;
        item_seq++;
        quiet = 1'b0;
        if (item.kind) begin
          model.apply_packet(item.btype, item.taken, item.target);
          packets.push_back('{seq: item_seq, port: p, opcode: item.btype, slotted: 1'b0});
          packets_accepted++;
        end
        else begin
          model.apply_update(item.addr, item.start, item.btype, item.taken, item.target);
          last_update_seq = item_seq;
          updates_accepted++;
        end
        void'(update_queue[p].pop_front());
      end
    update_held = update_valid & ~update_fire;

    if (!rst_sampled || !rst_sampled_before)
      reset_scoreboard();
  endfunction

  // One cycle: check, drive, and account for the coming edge
  always @(negedge clk) begin
    sample_outputs();
    if (edge_count > 0)
      check_state();
    drive_inputs();
    lookup_fire = lookup_valid & seen_lookup_ready;
    predict_fire = seen_predict_valid & predict_ready;
    update_fire = update_valid & seen_update_ready;
    flush_fire = flush_valid && seen_flush_ready;
    edge_count++;
    process_edge();
    if (edge_count > edge_limit) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    if (errors >= 20) begin
      $display("too many errors, stopping");
      finish_run();
    end
    ->cycle_done;
  end

  // End the run with its verdict
  function automatic void finish_run();
    note($sformatf("%0d lookups (%0d exact, %0d structural), %0d hits, %0d conflicts",
                   lookups_accepted[0] + lookups_accepted[1], exact_checks, loose_checks,
                   hit_count, conflict_count));
    note($sformatf("%0d updates, %0d packets, %0d acknowledgements, %0d flushes killing %0d lookups",
                   updates_accepted, packets_accepted, ack_count, flush_count, kill_count));
    note($sformatf("model: %0d writes, %0d allocations, %0d insertions, %0d splits, %0d lowered starts, %0d dropped",
                   model.writes, model.allocations, model.insertions, model.splits,
                   model.lowered_starts, model.dropped));
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // Clock from the period option
  initial begin
    real half_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.90909;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns) clk = 1'b1;
      #(half_ns) clk = 1'b0;
    end
  end

  // Test steps

  task automatic tick(int cycles = 1);
    repeat (cycles) @(cycle_done);
  endtask

  // Hold reset low for a number of sampling edges; rst_n starts low, so the
  // first edge of the run counts as one.
  task automatic apply_reset(int cycles);
    reset_remaining = (edge_count == 0) ? cycles - 1 : cycles;
    tick(1);
    while (!ready_ok)
      tick(1);
    note($sformatf("reset of %0d cycles done", reset_length));
  endtask

  function automatic void push_lookup(int port, bit [47:0] addr);
    lookup_queue[port].push_back(addr);
  endfunction

  function automatic void push_update(int port, bit [47:0] addr, int start, int btype, bit taken,
                                      bit [47:0] target);
    update_t item;
    item.kind = 1'b0;
    item.addr = addr;
    item.start = 4'(start);
    item.btype = 2'(btype);
    item.taken = taken;
    item.target = target;
    update_queue[port].push_back(item);
  endfunction

  function automatic void push_packet(int port, int opcode, bit taken, bit [47:0] operand);
    update_t item;
    item.kind = 1'b1;
    item.addr = random_address();
    item.start = 4'(random_below(16));
    item.btype = 2'(opcode);
    item.taken = taken;
    item.target = operand;
    update_queue[port].push_back(item);
  endfunction

  task automatic wait_until_sent(int limit = 2000);
    int waited;
    waited = 0;
    while (update_queue[0].size() > 0 || update_queue[1].size() > 0) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail("updates not accepted within the limit");
        return;
      end
    end
  endtask

  // Wait for every packet to be acknowledged
  task automatic wait_acks(int limit = 2000);
    int waited;
    waited = 0;
    wait_until_sent(limit);
    while (packets.size() > 0) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("acknowledgement of packet %0d not seen within %0d cycles", packets[0].seq,
                       limit));
        return;
      end
    end
  endtask

  // Send a packet that changes nothing and wait for its acknowledgement
  int fence_count = 0;
  int fence_cycles = 0;

  task automatic fence(int port = 0, int limit = 2000);
    longint start;
    wait_until_sent(limit);
    start = edge_count;
    case (fence_count % 3)
      0: push_packet(port, OP_ENABLE, model.enable, random_address());
      1: push_packet(port, OP_WAYS, random_below(2), {random_address() & 48'hffff_ffff_fff0, model.way_disable});
      default: push_packet(port, OP_SEED, random_below(2), {random_address() & 48'hffff_ffff_ff00, model.seed});
    endcase
    fence_count++;
    wait_acks(limit);
    fence_cycles = int'(edge_count - start);
  endtask

  // Wait until every lookup is answered
  task automatic drain(int limit = 3000);
    int waited;
    waited = 0;
    while (lookup_queue[0].size() > 0 || lookup_queue[1].size() > 0 ||
           expected_queue[0].size() > 0 || expected_queue[1].size() > 0) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail("lookups not answered within the limit");
        return;
      end
    end
  endtask

  // Look up every word of a region, spread over both ports
  function automatic void sweep(bit [47:0] region);
    for (int w = 0; w < 16; w++)
      push_lookup(w % 2, {region[47:6], 4'(w), 2'(random_below(4))});
  endfunction

  bit [47:0] regions [$];

  function automatic void remember(bit [47:0] region);
    foreach (regions[i])
      if (regions[i][47:6] == region[47:6])
        return;
    regions.push_back({region[47:6], 6'b0});
  endfunction

  task automatic sweep_all();
    foreach (regions[i])
      sweep(regions[i]);
    drain();
  endtask

  // Region of a bank and set with a tag from the upper part
  function automatic bit [47:0] region_at(int bank, int set, int unsigned upper);
    bit [47:0] region;
    region = model.address(bank, set, upper, 0);
    remember(region);
    return region;
  endfunction

  function automatic bit [47:0] branch(bit [47:0] region, int word);
    return {region[47:6], 4'(word), 2'(random_below(4))};
  endfunction

  function automatic bit [47:0] target_for(bit [47:0] region, int word);
    return {random_word(), random_word()} ^ {region[31:0], 4'(word), 12'h0};
  endfunction

  function automatic bit [47:0] fixed_target(bit [47:0] region, int word);
    return {region[15:0] ^ 16'h5a3c, region[47:18], 2'(word)} + 48'(word * 4096);
  endfunction

  // Fence, then check every region
  task automatic settle_and_check();
    fence(random_below(2));
    sweep_all();
  endtask

  // Fill a descriptor 0..15 with branches at the given words
  task automatic build_full(bit [47:0] region, int first, int second, int third, int fourth);
    push_update(0, branch(region, first), 0, 0, 1'b1, target_for(region, first));
    wait_until_sent();
    push_update(0, branch(region, second), 0, 1, 1'b0, target_for(region, second));
    push_update(1, branch(region, third), 0, 2, 1'b0, target_for(region, third));
    wait_until_sent();
    push_update(0, branch(region, fourth), 0, 3, 1'b0, target_for(region, fourth));
    wait_until_sent();
  endtask

  // Start a run: reset, walk, first fence
  task automatic start_run(int reset_cycles = 10);
    note($sformatf("start, seed %0d, %0d banks, period %0.5f ns", run_seed, bank_count, period_ns));
    apply_reset(reset_cycles);
    fence(0, 1500);
    note($sformatf("walk done after reset (fence took %0d cycles)", fence_cycles));
  endtask

  // Hold the update queue behind a packet whose acknowledgement finds the
  // response buffer of its port full, so that later entries wait undispatched.
  // Leading updates that cover nothing finish at once and leave the lowest
  // entries free ahead of the packet.
  task automatic hold_queue(int port, int lead = 0);
    predict_ready_pct[port] = 0;
    for (int k = 0; k < 6; k++)
      push_lookup(port, model.address(random_below(bank_count), random_below(256), 32'h00f0_0000, k));
    while (lookup_queue[port].size() > 0)
      tick(1);
    for (int k = 0; k < lead; k++)
      push_update(k % 2, model.address(random_below(bank_count), random_below(256),
                                       32'h00f2_0000 + 32'(k), k), 0, 0, 1'b0, 48'h0);
    wait_until_sent();
    push_packet(port, OP_ENABLE, model.enable, random_address());
    wait_until_sent();
    if (lead > 0)
      tick(12);
  endtask

  task automatic release_queue(int port);
    predict_ready_pct[port] = 100;
  endtask

  // Push copies of one update on alternating ports, so that pairs meet in one cycle
  task automatic push_copies(bit [47:0] addr, int start, int btype, bit taken, bit [47:0] target,
                             int copies);
    for (int k = 0; k < copies; k++)
      push_update(k % 2, addr, start, btype, taken, target);
    wait_until_sent();
  endtask

  // Tests

  task automatic test_basic();
    bit [47:0] r0;
    bit [47:0] r2;
    bit [47:0] r3;
    bit [47:0] r10;
    bit [47:0] r11;
    bit [47:0] crowd [6];
    bit [47:0] t5;
    bit [47:0] alias_region;
    bit [47:0] high [4];
    bit [47:0] carry;
    int split_word [4] = '{13, 12, 14, 10};

    start_run();

    // Misses on an empty block
    r0 = region_at(0, 5, 32'h0001_2345);
    sweep_all();

    // Allocate, then walk the confidence
    note("allocation and confidence");
    t5 = target_for(r0, 5);
    push_update(0, branch(r0, 5), 2, 0, 1'b1, t5);
    settle_and_check();
    push_update(1, branch(r0, 5), 2, 0, 1'b0, t5);
    settle_and_check();
    push_update(0, branch(r0, 5), 0, 0, 1'b1, t5);
    settle_and_check();
    push_update(0, branch(r0, 5), 3, 0, 1'b1, t5);
    push_update(1, branch(r0, 5), 3, 0, 1'b1, t5);
    settle_and_check();

    // Insert in offset order and move the exit
    note("insert order and the exit rule");
    push_update(0, branch(r0, 9), 2, 1, 1'b1, target_for(r0, 9));
    settle_and_check();
    push_update(1, branch(r0, 3), 2, 2, 1'b0, target_for(r0, 3));
    settle_and_check();
    push_update(0, branch(r0, 9), 6, 1, 1'b1, target_for(r0, 9));
    settle_and_check();
    push_update(0, branch(r0, 9), 6, 1, 1'b1, target_for(r0, 9));
    settle_and_check();
    push_update(1, branch(r0, 12), 10, 3, 1'b1, target_for(r0, 12));
    settle_and_check();
    push_update(1, branch(r0, 3), 0, 2, 1'b1, target_for(r0, 3));
    push_update(1, branch(r0, 3), 0, 2, 1'b0, target_for(r0, 3));
    settle_and_check();

    // Lowest way when two ways cover one word
    note("lowest way");
    r2 = region_at(1, 17, 32'h0002_0001);
    push_update(0, branch(r2, 10), 8, 1, 1'b1, target_for(r2, 10));
    settle_and_check();
    push_update(0, branch(r2, 4), 2, 2, 1'b1, target_for(r2, 4));
    settle_and_check();

    // Start lowering: entry at word 4, descriptor 8..15, branch at 10
    note("start lowering");
    r3 = region_at(2, 33, 32'h0003_0777);
    push_update(1, branch(r3, 10), 8, 0, 1'b1, target_for(r3, 10));
    settle_and_check();
    push_update(1, branch(r3, 10), 4, 0, 1'b1, target_for(r3, 10));
    settle_and_check();

    // Allocation by PLRU in a crowded set
    note("allocation in a full set");
    for (int k = 0; k < 6; k++)
      crowd[k] = region_at(3, 200, 32'h0100_0000 + 32'(k * 37));
    for (int k = 0; k < 4; k++)
      push_update(k % 2, branch(crowd[k], 2 + k), 1, k, 1'b1, target_for(crowd[k], 2 + k));
    settle_and_check();
    push_update(0, branch(crowd[1], 7), 0, 0, 1'b0, target_for(crowd[1], 7));
    settle_and_check();
    push_update(0, branch(crowd[4], 11), 11, 2, 1'b1, target_for(crowd[4], 11));
    settle_and_check();
    push_update(1, branch(crowd[5], 0), 0, 3, 1'b1, target_for(crowd[5], 0));
    settle_and_check();

    // Split at word 0 and at word 12 of a full 0..15 descriptor
    note("split forms");
    r10 = region_at(0, 90, 32'h0004_4444);
    r11 = region_at(1, 91, 32'h0005_5555);
    build_full(r10, 4, 6, 8, 10);
    build_full(r11, 4, 6, 8, 10);
    settle_and_check();
    push_update(0, branch(r10, 0), 0, 1, 1'b1, target_for(r10, 0));
    push_update(1, branch(r11, 12), 0, 2, 1'b1, target_for(r11, 12));
    settle_and_check();
    push_update(0, branch(r11, 13), 12, 0, 1'b1, target_for(r11, 13));
    push_update(1, branch(r10, 1), 1, 0, 1'b0, target_for(r10, 1));
    settle_and_check();

    // Clamp a start past the branch
    note("start past the branch");
    r2 = region_at(2, 140, 32'h0006_0abc);
    push_update(1, branch(r2, 6), 11, 2, 1'b1, target_for(r2, 6));
    settle_and_check();
    push_update(0, branch(r2, 3), 15, 1, 1'b1, target_for(r2, 3));
    push_update(1, branch(r2, 9), 12, 0, 1'b0, target_for(r2, 9));
    settle_and_check();

    // Alias a region that shares bank, set and tag
    note("aliased regions");
    r3 = region_at(1, 141, 32'h0007_1234);
    alias_region = r3 ^ ((bank_count == 4) ? 48'h0020_0001_2100 : 48'h0020_0001_0480);
    remember(alias_region);
    if (model.set_of(alias_region) != model.set_of(r3) || model.tag_of(alias_region) != model.tag_of(r3) ||
        model.bank_of(alias_region) != model.bank_of(r3))
      fail("aliased region does not share bank, set and tag");
    push_update(0, branch(r3, 8), 1, 1, 1'b1, target_for(r3, 8));
    settle_and_check();
    push_update(0, branch(alias_region, 12), 0, 2, 1'b1, target_for(alias_region, 12));
    settle_and_check();

    // Way disable
    note("way disable");
    push_packet(1, OP_WAYS, 1'b0, 48'h1);
    settle_and_check();
    push_update(0, branch(crowd[0], 9), 9, 1, 1'b1, target_for(crowd[0], 9));
    settle_and_check();
    push_packet(0, OP_WAYS, 1'b0, 48'h6);
    settle_and_check();
    push_packet(0, OP_WAYS, 1'b0, 48'h0);
    settle_and_check();

    // Enable 0, then 1
    note("enable");
    push_packet(0, OP_ENABLE, 1'b0, 48'h0);
    settle_and_check();
    push_update(0, branch(r3, 14), 14, 3, 1'b1, target_for(r3, 14));
    settle_and_check();
    push_packet(1, OP_ENABLE, 1'b1, 48'h0);
    settle_and_check();

    // Fall-through of split heads and of full blocks with the high address bits set
    note("high address bits and carries into the next region");
    for (int k = 0; k < bank_count; k++) begin
      high[k] = region_at(k, 250 - k, 32'hfffe_0000 | 32'(k * 4099));
      build_full(high[k], 2, 5, 8, 11);
    end
    carry = 48'h7fff_ffff_ffc0;
    remember(carry);
    push_update(0, branch(carry, 1), 0, 1, 1'b1, target_for(carry, 1));
    push_update(1, branch(carry ^ 48'h5555_5555_5500, 6), 4, 0, 1'b1, target_for(carry, 6));
    remember(carry ^ 48'h5555_5555_5500);
    settle_and_check();
    for (int k = 0; k < bank_count; k++)
      push_update(k % 2, branch(high[k], split_word[k]), 0, 2, 1'b0,
                  target_for(high[k], split_word[k]));
    settle_and_check();
  endtask

  // Confidence rule in every way of every bank, with coalesced repeats
  task automatic test_rules();
    bit [47:0] subject [$];
    int step_word [13] = '{9, 9, 3, 9, 3, 9, 9, 3, 3, 9, 12, 14, 6};
    bit step_taken [13] = '{1, 1, 1, 1, 1, 1, 0, 1, 0, 1, 1, 0, 1};
    int step_copies [13] = '{1, 1, 4, 4, 3, 2, 2, 1, 3, 2, 3, 1, 3};

    start_run();

    // Fill the four ways of one set per bank, branch at 3 taken and at 9 not taken
    note("a descriptor in every way of every bank");
    for (int b = 0; b < bank_count; b++)
      for (int w = 0; w < 4; w++)
        subject.push_back(region_at(b, 80 + 16 * b, 32'h0090_0000 + 32'(w * 77)));
    foreach (subject[i])
      push_update(i % 2, branch(subject[i], 3), 0, 0, 1'b1, target_for(subject[i], 3));
    foreach (subject[i])
      push_update(i % 2, branch(subject[i], 9), 0, 1, 1'b0, target_for(subject[i], 9));
    settle_and_check();

    // Step the exit and confidence, with the copies of a step coalesced behind a held packet
    for (int step = 0; step < 13; step++) begin
      note($sformatf("step %0d: %0d copies of %s at word %0d", step, step_copies[step],
                     step_taken[step] ? "taken" : "not taken", step_word[step]));
      for (int first = 0; first < subject.size(); first += 8) begin
        hold_queue(first / 8 % 2);
        for (int i = first; i < first + 8 && i < subject.size(); i++)
          push_copies({subject[i][47:6], 4'(step_word[step]), 2'b0}, 0, step % 4, step_taken[step],
                      target_for(subject[i], step_word[step]), step_copies[step]);
        release_queue(first / 8 % 2);
      end
      settle_and_check();
    end
  endtask

  task automatic test_split();
    bit [47:0] a;
    bit [47:0] b;
    bit [47:0] c;
    bit [47:0] d;
    bit [47:0] e;
    bit [47:0] f [3];

    start_run();

    // Split at 12, then updates of the tail's words right behind it
    note("split followed by same-set updates");
    a = region_at(1, 44, 32'h0010_0001);
    build_full(a, 4, 6, 8, 10);
    settle_and_check();
    push_update(0, branch(a, 12), 2, 1, 1'b1, target_for(a, 12));
    push_update(1, branch(a, 13), 12, 0, 1'b1, target_for(a, 13));
    push_update(0, branch(a, 14), 13, 2, 1'b0, target_for(a, 14));
    push_update(1, branch(a, 5), 0, 3, 1'b1, target_for(a, 5));
    settle_and_check();

    // Split, then other tags of the same set
    note("split followed by allocations in the same set");
    b = region_at(2, 45, 32'h0011_0002);
    for (int k = 0; k < 3; k++)
      f[k] = region_at(2, 45, 32'h0012_0000 + 32'(k));
    build_full(b, 1, 5, 9, 13);
    settle_and_check();
    push_update(0, branch(b, 7), 0, 0, 1'b1, target_for(b, 7));
    push_update(1, branch(f[0], 3), 0, 1, 1'b1, target_for(f[0], 3));
    push_update(0, branch(f[1], 4), 2, 2, 1'b1, target_for(f[1], 4));
    push_update(1, branch(b, 11), 8, 3, 1'b1, target_for(b, 11));
    push_update(0, branch(f[2], 15), 15, 0, 1'b1, target_for(f[2], 15));
    settle_and_check();

    // Two splits back to back in one descriptor
    note("two splits back to back");
    c = region_at(3, 46, 32'h0013_0003);
    build_full(c, 2, 4, 6, 8);
    settle_and_check();
    push_update(0, branch(c, 10), 0, 1, 1'b1, target_for(c, 10));
    push_update(1, branch(c, 1), 0, 2, 1'b1, target_for(c, 1));
    settle_and_check();

    // Two splits in one bank, one per port in the same cycle
    note("two splits in one cycle");
    d = region_at(0, 47, 32'h0014_0004);
    e = region_at(0, 48, 32'h0015_0005);
    build_full(d, 3, 6, 9, 12);
    build_full(e, 0, 5, 10, 15);
    settle_and_check();
    push_update(0, branch(d, 7), 0, 3, 1'b1, target_for(d, 7));
    push_update(1, branch(e, 7), 0, 3, 1'b0, target_for(e, 7));
    push_update(0, branch(d, 8), 0, 1, 1'b1, target_for(d, 8));
    push_update(1, branch(e, 12), 11, 0, 1'b1, target_for(e, 12));
    settle_and_check();

    // Splits in one set back to back, both ports
    note("two descriptors of one set split back to back");
    f[0] = region_at(1, 60, 32'h0016_0006);
    f[1] = region_at(1, 60, 32'h0017_0007);
    build_full(f[0], 1, 3, 5, 7);
    build_full(f[1], 8, 10, 12, 14);
    settle_and_check();
    push_update(0, branch(f[0], 4), 0, 0, 1'b1, target_for(f[0], 4));
    push_update(1, branch(f[1], 9), 0, 1, 1'b1, target_for(f[1], 9));
    push_update(0, branch(f[0], 6), 5, 2, 1'b1, target_for(f[0], 6));
    push_update(1, branch(f[1], 11), 10, 3, 1'b1, target_for(f[1], 11));
    push_update(0, branch(f[0], 0), 0, 0, 1'b1, target_for(f[0], 0));
    push_update(1, branch(f[1], 15), 0, 0, 1'b1, target_for(f[1], 15));
    settle_and_check();

    // Random splits and updates in two sets
    note("random updates in two crowded sets");
    for (int k = 0; k < 3; k++)
      f[k] = region_at(2, 70, 32'h0018_0000 + 32'(k));
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 12; k++) begin
        int r;
        int word;
        r = random_below(3);
        word = random_below(16);
        push_update(random_below(2), branch(f[r], word), random_below(word + 1), random_below(4),
                    chance(75), target_for(f[r], word));
      end
      settle_and_check();
    end
  endtask

  task automatic test_conflict();
    bit [47:0] hot [4];
    bit [47:0] other;
    int bank;
    longint start;
    int per_bank;

    start_run();

    // Prime one region per bank
    for (int k = 0; k < bank_count; k++) begin
      hot[k] = region_at(k, 20 + k, 32'h0020_0000 + 32'(k));
      build_full(hot[k], 1, 4 + k, 9, 14);
    end
    settle_and_check();

    // Both ports in the same cycle: same set, same bank, other bank
    note("bank conflicts between the ports");
    for (int k = 0; k < 120; k++) begin
      bank = random_below(bank_count);
      push_lookup(0, branch(hot[bank], random_below(16)));
      case (random_below(3))
        0: push_lookup(1, branch(hot[bank], random_below(16)));
        1: push_lookup(1, model.address(bank, random_below(256), random_word(), random_below(16)));
        default: push_lookup(1, branch(hot[(bank + 1) % bank_count], random_below(16)));
      endcase
    end
    drain();

    // Lookups and updates on one bank, checked at a fence
    note("lookups and updates on one bank");
    for (int k = 0; k < 200; k++) begin
      push_lookup(0, branch(hot[0], random_below(16)));
      push_lookup(1, model.address(0, random_below(256), 32'h0020_0000, random_below(16)));
    end
    for (int k = 0; k < 12; k++) begin
      other = region_at(0, 100 + k % 4, 32'h0021_0000 + 32'(k));
      push_update(k % 2, branch(other, k), 0, k % 4, 1'b1, target_for(other, k));
      if (k % 3 == 0)
        push_update(1 - k % 2, branch(hot[0], 2 + k), 0, 0, chance(50), target_for(hot[0], 2 + k));
    end
    tick(40);
    fence(1);
    drain();
    sweep_all();

    // Both ports looping on the banks that take updates
    note("both ports looping with updates on their banks");
    for (int k = 0; k < 600; k++) begin
      push_lookup(0, branch(hot[0], random_below(16)));
      push_lookup(1, branch(hot[1], random_below(16)));
    end
    tick(20);
    per_bank = 8;
    for (int k = 0; k < per_bank; k++) begin
      other = region_at(0, 120 + k, 32'h0022_0000);
      push_update(0, branch(other, k), 0, 1, 1'b1, target_for(other, k));
      other = region_at(1, 120 + k, 32'h0022_0000);
      push_update(1, branch(other, k), 0, 1, 1'b1, target_for(other, k));
    end
    wait_until_sent();
    start = edge_count;
    fence(0);
    note($sformatf("%0d updates per bank applied %0d cycles after the last was accepted", per_bank,
                   edge_count - start));
    if (edge_count - start > 24 * per_bank + 40)
      fail($sformatf("updates under a lookup loop took %0d cycles, bound %0d", edge_count - start,
                     24 * per_bank + 40));
    if (lookup_queue[0].size() == 0 || lookup_queue[1].size() == 0)
      fail("lookup loop ended before the updates were applied");
    begin
      int count_before [2];
      count_before[0] = lookups_accepted[0];
      count_before[1] = lookups_accepted[1];
      tick(100);
      for (int p = 0; p < 2; p++)
        if (lookups_accepted[p] - count_before[p] < 100)
          fail($sformatf("port %0d accepted %0d lookups in 100 cycles of a loop", p,
                         lookups_accepted[p] - count_before[p]));
    end
    lookup_queue[0].delete();
    lookup_queue[1].delete();
    drain();
    sweep_all();

    // Random pairs under predict_ready back-pressure
    note("conflicts with back-pressure");
    predict_ready_pct = '{60, 40};
    for (int k = 0; k < 150; k++) begin
      bank = random_below(bank_count);
      push_lookup(0, branch(hot[bank], random_below(16)));
      push_lookup(1, chance(50) ? branch(hot[bank], random_below(16)) :
                                  model.address(bank, random_below(256), random_word(), 3));
    end
    drain();
    predict_ready_pct = '{100, 100};

    // Two updates of one bank under a lookup loop, the second sent later each round, so
    // that in some round the engine read and write both reach the forced wait together
    note("forced engine read and write on every bank");
    for (bank = 0; bank < bank_count; bank++) begin
      bit [47:0] first;
      bit [47:0] second;
      first = region_at(bank, 150, 32'h0023_0000 + 32'(bank));
      second = region_at(bank, 151, 32'h0024_0000 + 32'(bank));
      push_update(0, branch(first, 3), 0, 0, 1'b1, target_for(first, 3));
      push_update(1, branch(second, 4), 0, 1, 1'b1, target_for(second, 4));
      fence(bank % 2);
      for (int delay = 0; delay < 16; delay++) begin
        for (int k = 0; k < 70; k++) begin
          push_lookup(0, model.address(bank, random_below(256), 32'h0025_0000, random_below(16)));
          push_lookup(1, model.address(bank, random_below(256), 32'h0026_0000, random_below(16)));
        end
        tick(3);
        push_update(0, branch(first, 5 + delay % 10), 0, 2, chance(70), target_for(first, 5 + delay % 10));
        tick(delay + 1);
        push_update(1, branch(second, 4), 0, 1, delay % 3 != 0, target_for(second, 4));
        fence(delay % 2);
        lookup_queue[0].delete();
        lookup_queue[1].delete();
        sweep(first);
        sweep(second);
        drain();
      end
    end
  endtask

  task automatic test_config();
    bit [47:0] edge_region [8];
    bit [31:0] edge_upper [8];
    int last_set;
    bit [47:0] busy [12];
    bit [47:0] x;
    bit [47:0] y;
    bit [47:0] crowd [6];
    bit [47:0] tx;

    start_run();

    // A packet between updates to a busy and an idle bank
    note("packet between a busy and an idle bank");
    x = region_at(2, 9, 32'h0030_0009);
    y = region_at(1, 9, 32'h0031_0009);
    tx = target_for(x, 6);
    for (int k = 0; k < 300; k++) begin
      push_lookup(0, model.address(0, random_below(256), 32'h0030_0000, random_below(16)));
      push_lookup(1, model.address(2, random_below(256), 32'h0030_0000, random_below(16)));
    end
    tick(10);
    for (int k = 0; k < 6; k++) begin
      busy[k] = region_at(0, 140 + k, 32'h0032_0000);
      push_update(0, branch(busy[k], k), 0, 0, 1'b1, target_for(busy[k], k));
      busy[k + 6] = region_at(2, 140 + k, 32'h0032_0000);
      push_update(1, branch(busy[k + 6], k), 0, 0, 1'b1, target_for(busy[k + 6], k));
    end
    push_update(0, branch(x, 6), 6, 1, 1'b1, tx);
    push_packet(1, OP_INVALIDATE, 1'b0, 48'h0);
    wait_until_sent();
    push_update(0, branch(y, 3), 1, 2, 1'b1, target_for(y, 3));
    push_update(1, branch(x, 6), 6, 1, 1'b1, tx);
    fence(0);
    lookup_queue[0].delete();
    lookup_queue[1].delete();
    drain();
    sweep_all();

    // Packets under streaming lookups, predict_ready toggling and flushes
    note("packets under streaming lookups");
    for (int k = 0; k < 6; k++) begin
      crowd[k] = region_at(k % bank_count, 30, 32'h0033_0000 + 32'(k));
      push_update(k % 2, branch(crowd[k], 3 + k), 0, k % 4, 1'b1, target_for(crowd[k], 3 + k));
    end
    fence(1);
    for (int k = 0; k < 500; k++) begin
      push_lookup(0, branch(crowd[random_below(6)], random_below(16)));
      push_lookup(1, branch(crowd[random_below(6)], random_below(16)));
    end
    predict_ready_pct = '{50, 70};
    flush_pct = 3;
    for (int k = 0; k < 8; k++) begin
      tick(15 + random_below(20));
      case (k % 4)
        0: push_packet(k % 2, OP_ENABLE, 1'b1, 48'h0);
        1: push_packet(k % 2, OP_WAYS, 1'b0, 48'h0);
        2: push_packet(k % 2, OP_WAYS, 1'b0, 48'h8);
        default: push_packet(k % 2, OP_WAYS, 1'b0, 48'h0);
      endcase
      wait_acks();
    end
    lookup_queue[0].delete();
    lookup_queue[1].delete();
    flush_pct = 0;
    drain();
    predict_ready_pct = '{100, 100};
    sweep_all();

    // Two packets in one cycle
    note("two packets in one cycle");
    push_packet(0, OP_WAYS, 1'b0, 48'h2);
    push_packet(1, OP_ENABLE, 1'b1, 48'h0);
    wait_acks();
    sweep_all();
    push_packet(0, OP_ENABLE, 1'b1, 48'h0);
    push_packet(1, OP_WAYS, 1'b0, 48'h0);
    wait_acks();
    sweep_all();

    // Way disable in a full set
    note("way disable in a full set");
    for (int k = 0; k < 6; k++)
      crowd[k] = region_at(3, 77, 32'h0034_0000 + 32'(k * 5));
    for (int k = 0; k < 4; k++)
      push_update(k % 2, branch(crowd[k], 4 * k), 0, 0, 1'b1, target_for(crowd[k], 4 * k));
    settle_and_check();
    push_packet(0, OP_WAYS, 1'b0, 48'h5);
    settle_and_check();
    push_update(0, branch(crowd[4], 2), 0, 1, 1'b1, target_for(crowd[4], 2));
    push_update(1, branch(crowd[5], 3), 0, 1, 1'b1, target_for(crowd[5], 3));
    push_update(0, branch(crowd[1], 9), 0, 1, 1'b1, target_for(crowd[1], 9));
    settle_and_check();
    push_packet(1, OP_WAYS, 1'b0, 48'hf);
    push_update(0, branch(crowd[0], 1), 0, 1, 1'b1, target_for(crowd[0], 1));
    settle_and_check();
    push_packet(1, OP_WAYS, 1'b0, 48'h0);
    settle_and_check();

    // Enable 0 keeps merging updates
    note("enable");
    push_packet(0, OP_ENABLE, 1'b0, 48'h0);
    push_update(1, branch(crowd[2], 13), 0, 2, 1'b1, target_for(crowd[2], 13));
    settle_and_check();
    push_packet(1, OP_ENABLE, 1'b1, 48'h0);
    settle_and_check();

    // Seed change clears and moves every set
    note("seed change");
    push_packet(1, OP_SEED, 1'b0, 48'h5a);
    settle_and_check();
    regions.delete();
    for (int k = 0; k < 4; k++) begin
      crowd[k] = region_at(k % bank_count, 12 + k, 32'h0035_0000 + 32'(k));
      push_update(k % 2, branch(crowd[k], 7), 3, 0, 1'b1, target_for(crowd[k], 7));
    end
    settle_and_check();
    push_packet(0, OP_SEED, 1'b0, 48'h5a);
    settle_and_check();

    // Invalidate-all
    note("invalidate-all");
    push_packet(0, OP_INVALIDATE, 1'b0, 48'h0);
    settle_and_check();
    push_update(0, branch(crowd[1], 2), 0, 0, 1'b1, target_for(crowd[1], 2));
    settle_and_check();

    // Walks clear the first and the last set of every bank
    note("walks clear the first and the last set");
    last_set = (bank_count == 4) ? 255 : 511;
    for (int b = 0; b < bank_count; b++) begin
      edge_upper[2 * b] = 32'h0036_0000 + 32'(b);
      edge_upper[2 * b + 1] = 32'h0037_0000 + 32'(b);
      edge_region[2 * b] = region_at(b, 0, edge_upper[2 * b]);
      edge_region[2 * b + 1] = region_at(b, last_set, edge_upper[2 * b + 1]);
    end
    for (int k = 0; k < 2 * bank_count; k++)
      push_update(k % 2, branch(edge_region[k], k + 1), 0, 1, 1'b1, target_for(edge_region[k], k + 1));
    settle_and_check();
    push_packet(1, OP_INVALIDATE, 1'b0, 48'h0);
    settle_and_check();

    // After a seed change, regions of the same tag that index the same sets must miss
    for (int k = 0; k < 2 * bank_count; k++)
      push_update(k % 2, branch(edge_region[k], k + 2), 0, 2, 1'b1, target_for(edge_region[k], k + 2));
    settle_and_check();
    push_packet(0, OP_SEED, 1'b0, 48'(model.seed ^ 8'h93));
    settle_and_check();
    for (int b = 0; b < bank_count; b++) begin
      void'(region_at(b, 0, edge_upper[2 * b]));
      void'(region_at(b, last_set, edge_upper[2 * b + 1]));
    end
    sweep_all();

    // Acknowledgement port of a packet in every queue entry. The held packet takes
    // entry 0, and not-taken updates that cover nothing fill the entries up to the packet.
    note("acknowledgement port of a packet in every queue entry");
    for (int position = 0; position < 15; position++)
      for (int port = 0; port < 2; port++) begin
        if (position == 0) begin
          hold_queue(port);
          release_queue(port);
        end
        else begin
          hold_queue(1 - port);
          for (int k = 1; k < position; k++)
            push_update(k % 2, model.address(random_below(bank_count), random_below(256),
                                             32'h00f1_0000 + 32'(k), k), 0, 0, 1'b0, 48'h0);
          wait_until_sent();
          push_packet(port, OP_WAYS, 1'b0, {44'h0, model.way_disable});
          wait_until_sent();
          release_queue(1 - port);
        end
        wait_acks();
      end
  endtask

  task automatic test_flush();
    bit [47:0] hot [4];

    start_run();
    for (int k = 0; k < bank_count; k++) begin
      hot[k] = region_at(k, 50 + k, 32'h0040_0000 + 32'(k));
      build_full(hot[k], 2, 5, 8, 11);
    end
    settle_and_check();

    // Flush at every distance from a burst of lookups
    note("flush at every pipeline position");
    for (int position = 0; position < 10; position++)
      for (int mode = 0; mode < 3; mode++) begin
        predict_ready_pct = (mode == 0) ? '{100, 100} : (mode == 1) ? '{0, 0} : '{50, 50};
        for (int k = 0; k < 3; k++) begin
          push_lookup(0, branch(hot[random_below(bank_count)], random_below(16)));
          push_lookup(1, branch(hot[random_below(bank_count)], random_below(16)));
        end
        if (mode == 2 && position % 2 == 0)
          push_packet(position % 4 / 2, OP_WAYS, 1'b0, {44'h0, model.way_disable});
        tick(position);
        flush_requests = 1;
        tick(2);
        if (mode == 1) begin
          tick(6);
          predict_ready_pct = '{100, 100};
        end
        drain();
        wait_acks();
      end
    predict_ready_pct = '{100, 100};

    // Flush on the edge that takes the response
    note("flush against response handshakes");
    for (int k = 0; k < 12; k++) begin
      push_lookup(k % 2, branch(hot[k % bank_count], k));
      tick(5 + k % 3);
      flush_requests = 1;
      tick(1);
    end
    drain();

    // Flush with an acknowledgement in the response buffer: at the head and kept, at the
    // head and taken at the flush edge, or behind lookups that the flush kills
    note("flush with an acknowledgement in the response buffer");
    for (int port = 0; port < 2; port++)
      for (int ahead = 0; ahead < 5; ahead++)
        for (int mode = 0; mode < 3; mode++) begin
          predict_ready_pct[port] = 0;
          for (int k = 0; k < ahead; k++)
            push_lookup(port, branch(hot[k % bank_count], 2 * k + mode));
          while (lookup_queue[port].size() > 0)
            tick(1);
          push_packet(port, OP_ENABLE, model.enable, 48'h0);
          while (packets.size() == 0 || !packets[packets.size() - 1].slotted)
            tick(1);
          for (int k = ahead; k < 5; k++)
            push_lookup(port, branch(hot[k % bank_count], k + 3));
          tick(10);
          if (mode < 2) begin
            predict_ready_pct[port] = 100;
            tick(ahead);
          end
          predict_ready_pct[port] = (mode == 1) ? 100 : 0;
          flush_requests = 1;
          tick(1);
          predict_ready_pct[port] = 100;
          drain();
          wait_acks();
        end

    // Flush while acknowledgements hold every credit and one more waits for its slot. Only a
    // response taken at the flush edge frees a credit for the waiting one.
    note("flush with every credit held by acknowledgements");
    for (int port = 0; port < 2; port++)
      for (int pop = 0; pop < 2; pop++) begin
        int waited;
        predict_ready_pct[port] = 0;
        for (int k = 0; k < 7; k++)
          push_packet(port, OP_ENABLE, model.enable, random_address());
        wait_until_sent();
        waited = 0;
        while (expected_queue[port].size() < 6 && waited < 400) begin
          tick(1);
          waited++;
        end
        if (expected_queue[port].size() < 6)
          fail($sformatf("only %0d acknowledgements entered the response buffer",
                         expected_queue[port].size()));
        tick(12);
        predict_ready_pct[port] = pop ? 100 : 0;
        flush_requests = 1;
        tick(1);
        predict_ready_pct[port] = 0;
        tick(6);
        predict_ready_pct[port] = 100;
        wait_acks();
      end

    // Streaming with random flushes and acknowledgements in flight
    note("random flushes under streaming lookups");
    predict_ready_pct = '{70, 50};
    flush_pct = 8;
    lookup_idle_pct = '{10, 20};
    for (int k = 0; k < 400; k++) begin
      push_lookup(0, branch(hot[random_below(bank_count)], random_below(16)));
      push_lookup(1, branch(hot[random_below(bank_count)], random_below(16)));
    end
    for (int k = 0; k < 6; k++) begin
      tick(30);
      push_packet(k % 2, OP_ENABLE, 1'b1, 48'h0);
      if (k == 3)
        push_update(0, branch(hot[0], 13), 0, 1, 1'b1, target_for(hot[0], 13));
    end
    wait_acks();
    flush_pct = 0;
    lookup_idle_pct = '{0, 0};
    drain();
    predict_ready_pct = '{100, 100};
    settle_and_check();
  endtask

  // Lookups on both ports and one update must be taken at the first edge after reset
  task automatic check_first_cycle();
    int lookups_before [2];
    int updates_before;
    lookups_before = lookups_accepted;
    updates_before = updates_accepted;
    tick(1);
    if (edge_count != reset_done_edge + 1 || lookups_accepted[0] != lookups_before[0] + 1 ||
        lookups_accepted[1] != lookups_before[1] + 1 || updates_accepted != updates_before + 1)
      fail($sformatf("accesses not taken in the first cycle after reset (edge %0d, reset done at %0d)",
                     edge_count, reset_done_edge));
    else
      note($sformatf("accesses taken at edge %0d, the first after reset", edge_count));
  endtask

  task automatic test_reset();
    bit [47:0] hot [4];
    bit [47:0] early;

    // Minimum reset length from the start
    note("reset at the minimum length");
    apply_reset(8);
    early = model.address(1, 9, 32'h0050_0009, 0);
    remember(early);

    // Accesses presented during reset and taken in the first cycle after it
    note("accesses in the first cycle after reset");
    reset_remaining = 8;
    tick(2);
    push_lookup(0, branch(early, 3));
    push_lookup(1, branch(early, 4));
    push_update(0, branch(early, 3), 0, 1, 1'b1, target_for(early, 3));
    while (!ready_ok)
      tick(1);
    check_first_cycle();
    for (int k = 0; k < 60; k++) begin
      push_lookup(0, branch(early, random_below(16)));
      push_lookup(1, model.address(random_below(bank_count), random_below(256), random_word(), 5));
    end
    drain();
    fence(1, 1500);
    sweep_all();

    // Reset in mid-traffic
    for (int round = 0; round < 3; round++) begin
      note($sformatf("reset in mid-traffic, round %0d", round));
      for (int k = 0; k < bank_count; k++)
        hot[k] = region_at(k, 64 + k + round, 32'h0051_0000 + 32'(round));
      for (int k = 0; k < 200; k++) begin
        push_lookup(0, branch(hot[random_below(bank_count)], random_below(16)));
        push_lookup(1, branch(hot[random_below(bank_count)], random_below(16)));
      end
      predict_ready_pct = '{60, 60};
      flush_pct = 5;
      for (int k = 0; k < 20; k++) begin
        int b;
        b = random_below(bank_count);
        push_update(k % 2, branch(hot[b], random_below(16)), 0, random_below(4), chance(80),
                    target_for(hot[b], k));
      end
      if (round == 1)
        push_packet(0, OP_INVALIDATE, 1'b0, 48'h0);
      if (round == 2)
        push_packet(1, OP_ENABLE, 1'b1, 48'h0);
      tick(round == 1 ? 40 : 25 + 5 * round);
      reset_remaining = 8 + 2 * round;
      tick(1);
      while (!ready_ok)
        tick(1);
      note($sformatf("reset of %0d cycles done", reset_length));
      flush_pct = 0;
      predict_ready_pct = '{100, 100};
      lookup_queue[0].delete();
      lookup_queue[1].delete();
      update_queue[0].delete();
      update_queue[1].delete();
      push_lookup(0, branch(hot[0], 1));
      push_lookup(1, branch(hot[1 % bank_count], 2));
      push_update(1, branch(hot[0], 1), 0, 2, 1'b1, target_for(hot[0], 1));
      check_first_cycle();
      drain();
      fence(0, 1500);
      sweep_all();
    end

    // Reset during a walk started by a seed change
    note("reset during a walk");
    push_packet(1, OP_SEED, 1'b0, 48'h33);
    tick(80);
    reset_remaining = 8;
    tick(1);
    while (!ready_ok)
      tick(1);
    fence(1, 1500);
    sweep_all();
  endtask

  task automatic test_coalesce();
    bit [47:0] a;
    bit [47:0] b;
    bit [47:0] c;
    bit [47:0] filler;
    bit [47:0] ta;
    bit [47:0] tb8;
    bit [47:0] tc;
    bit [47:0] spaced;
    bit [47:0] spaced_target;
    int low_before;

    start_run();
    a = region_at(3, 11, 32'h0060_0001);
    b = region_at(3, 12, 32'h0061_0002);
    c = region_at(3, 13, 32'h0062_0003);
    ta = target_for(a, 5);
    tc = target_for(c, 9);
    push_update(0, branch(a, 5), 0, 0, 1'b1, ta);
    build_full(b, 2, 6, 10, 14);
    push_update(1, branch(c, 9), 4, 1, 1'b1, tc);
    settle_and_check();

    // Keep bank 3 busy so that entries wait undispatched
    for (int k = 0; k < 800; k++) begin
      push_lookup(0, model.address(3, random_below(256), 32'h0063_0000, random_below(16)));
      push_lookup(1, model.address(3, random_below(256), 32'h0064_0000, random_below(16)));
    end

    // Identical updates back to back
    note("identical updates back to back");
    for (int k = 0; k < 4; k++) begin
      filler = model.address(3, 150 + k, 32'h0065_0000, 0);
      push_update(k % 2, branch(filler, k), 0, 0, 1'b1, target_for(filler, k));
    end
    for (int k = 0; k < 4; k++) begin
      push_update(0, {a[47:6], 4'd5, 2'(k)}, 0, 0, 1'b0, ta);
      push_update(1, {a[47:6], 4'd5, 2'(k)}, 0, 0, 1'b0, ta);
    end
    for (int k = 0; k < 3; k++)
      push_update(k % 2, branch(a, 5), 0, 2, 1'b1, ta);
    fence(0);

    // Identical updates into a full descriptor that splits
    note("identical updates that split a full descriptor");
    for (int k = 0; k < 4; k++) begin
      filler = model.address(3, 160 + k, 32'h0065_0000, 0);
      push_update(k % 2, branch(filler, k), 0, 0, 1'b1, target_for(filler, k));
    end
    tb8 = target_for(b, 8);
    for (int k = 0; k < 5; k++)
      push_update(k % 2, {b[47:6], 4'd8, 2'b0}, 1, 3, 1'b1, tb8);
    fence(1);

    // Taken, not-taken, taken must stay in order
    note("taken, not-taken, taken");
    for (int k = 0; k < 4; k++) begin
      filler = model.address(3, 170 + k, 32'h0065_0000, 0);
      push_update(k % 2, branch(filler, k), 0, 0, 1'b1, target_for(filler, k));
    end
    push_update(0, branch(c, 9), 4, 1, 1'b1, tc);
    push_update(1, branch(c, 9), 4, 1, 1'b0, tc);
    push_update(0, branch(c, 9), 4, 1, 1'b1, tc);
    push_update(1, branch(c, 9), 4, 1, 1'b0, tc);
    push_update(0, branch(c, 9), 4, 1, 1'b0, tc);
    push_update(1, branch(c, 9), 4, 1, 1'b1, tc);
    fence(0);

    // Identical updates that differ only in type
    note("identical updates of another type");
    for (int k = 0; k < 4; k++) begin
      filler = model.address(3, 175 + k, 32'h0065_0000, 0);
      push_update(k % 2, branch(filler, k), 0, 0, 1'b1, target_for(filler, k));
    end
    push_update(0, branch(c, 9), 4, 2, 1'b1, tc);
    push_update(1, branch(c, 9), 4, 3, 1'b1, tc);
    fence(1);
    lookup_queue[0].delete();
    lookup_queue[1].delete();
    drain();
    sweep_all();

    // Fill the queue until the readies drop
    note("queue full");
    for (int k = 0; k < 400; k++) begin
      push_lookup(0, model.address(3, random_below(256), 32'h0066_0000, random_below(16)));
      push_lookup(1, model.address(3, random_below(256), 32'h0067_0000, random_below(16)));
    end
    low_before = update_ready_low;
    for (int k = 0; k < 40; k++) begin
      filler = region_at(3, 180 + k % 8, 32'h0068_0000 + 32'(k / 8));
      push_update(k % 2, branch(filler, k % 16), 0, k % 4, 1'b1, target_for(filler, k));
    end
    fence(1, 3000);
    if (update_ready_low == low_before)
      fail("update readies never dropped with the queue full");
    else
      note($sformatf("update readies low for %0d cycles", update_ready_low - low_before));
    lookup_queue[0].delete();
    lookup_queue[1].delete();
    drain();
    sweep_all();

    // Both update ports every cycle on every bank
    note("both update ports every cycle");
    for (int k = 0; k < 64; k++) begin
      filler = region_at(k % bank_count, 190 + k % 3, 32'h0069_0000 + 32'(k % 2));
      push_update(k % 2, branch(filler, random_below(16)), random_below(4), random_below(4),
                  chance(80), target_for(filler, k % 5));
    end
    settle_and_check();

    // Copies a cycle apart join the youngest entry of their bank while the queue is
    // held. Each round puts the first copy in another entry and fills the queue to
    // exactly 14 entries, where the readies stay high, and then adds one more.
    note("spaced identical updates in every queue entry");
    for (int first = 0; first < 13; first++) begin
      int used;
      spaced = region_at(0, 232, 32'h006a_0000 + 32'(first));
      spaced_target = target_for(spaced, 6);
      hold_queue(1, (first == 0) ? 1 : 0);
      for (int k = 1; k < first; k++)
        push_update(0, model.address(1 + k % (bank_count - 1), 234, 32'h00f3_0000 + 32'(k), k), 0,
                    0, 1'b0, 48'h0);
      wait_until_sent();
      for (int copy = 0; copy < 8; copy++) begin
        push_update(copy % 2, {spaced[47:6], 4'd6, 2'b0}, 2, 1, 1'b1, spaced_target);
        tick(2);
      end
      used = (first == 0) ? 3 : first + 2;
      for (int k = used; k < 14; k++)
        push_update(0, model.address(1 + k % (bank_count - 1), 235, 32'h00f4_0000 + 32'(k), k), 0,
                    0, 1'b0, 48'h0);
      tick(16);
      if (update_queue[0].size() > 0 || seen_update_ready != 2'b11)
        fail($sformatf("update readies low with 14 entries in use (first copy in entry %0d)", first));
      push_update(0, model.address(1 % bank_count, 236, 32'h00f5_0000, 0), 0, 0, 1'b0, 48'h0);
      tick(3);
      if (seen_update_ready != 2'b00)
        fail($sformatf("update readies high with 15 entries in use (first copy in entry %0d)", first));
      release_queue(1);
      fence(0);
    end

    // Updates one field apart from the youngest queued entry never join it
    note("updates one field apart behind a held packet");
    for (int round = 0; round < 2 * bank_count; round++) begin
      int bank;
      int port;
      bank = round / 2;
      port = round % 2;
      hold_queue(1 - port);
      for (int k = 0; k < 5; k++) begin
        bit [47:0] addr;
        bit [47:0] target;
        bit [3:0] start;
        bit taken;
        bit value;
        int field;
        field = (k < 2) ? 0 : 1 + (k - 2 + 3 * round) % 7;
        value = (k < 2) ? (k == 0) : (round % 2 == 0);
        addr = model.address(bank, 40 + 5 * port + k, 32'h006b_0000 + 32'(8 * round + k), 7);
        start = 4'd2;
        taken = 1'b1;
        target = target_for(addr, 7);
        for (int copy = 0; copy < 2; copy++) begin
          case (field)
            0: addr[47] = value;
            1: addr[36] = value;
            2: addr[12] = value;
            3: addr[3] = value;
            4: start[1] = value;
            5: taken = value;
            6: target[31] = value;
            default: target[2] = value;
          endcase
          remember(addr);
          push_update(port, addr, start, 1, taken, target);
          value = !value;
        end
      end
      wait_until_sent();
      release_queue(1 - port);
      fence(port);
    end
    sweep_all();

    // A packet and an update stored in one cycle. An update never joins an entry older
    // than a packet, while update 0 joins its entry ahead of a packet on update 1.
    note("packet and update stored in one cycle");
    a = region_at(1 % bank_count, 236, 32'h006c_0000);
    ta = target_for(a, 4);
    hold_queue(0);
    push_update(0, {a[47:6], 4'd4, 2'b0}, 1, 2, 1'b1, ta);
    wait_until_sent();
    push_packet(0, OP_INVALIDATE, 1'b0, 48'h0);
    push_update(1, {a[47:6], 4'd4, 2'b0}, 1, 2, 1'b1, ta);
    wait_until_sent();
    tick(2);
    push_update(0, {a[47:6], 4'd4, 2'b0}, 1, 2, 1'b1, ta);
    wait_until_sent();
    release_queue(0);
    settle_and_check();
    c = region_at(2 % bank_count, 237, 32'h006d_0000);
    tc = target_for(c, 11);
    hold_queue(1);
    push_update(0, {c[47:6], 4'd11, 2'b0}, 3, 0, 1'b1, tc);
    wait_until_sent();
    tick(2);
    push_update(0, {c[47:6], 4'd11, 2'b0}, 3, 0, 1'b1, tc);
    push_packet(1, OP_INVALIDATE, 1'b0, 48'h0);
    wait_until_sent();
    tick(2);
    push_update(0, {c[47:6], 4'd11, 2'b0}, 3, 0, 1'b1, tc);
    wait_until_sent();
    release_queue(1);
    settle_and_check();
  endtask

  // Working set of the workload
  bit [47:0] work_regions [$];
  int work_words [$];

  task automatic test_workload();
    int bank_order [4];
    int window;
    int count_before [2];
    int accepted;
    int updates_before;
    real lookup_rate;
    real update_rate;

    start_run();

    // Build the working set
    note("priming the working set");
    for (int b = 0; b < bank_count; b++)
      for (int s = 0; s < 4; s++)
        for (int t = 0; t < 2; t++) begin
          bit [47:0] region;
          int first;
          region = region_at(b, 10 + 7 * s, 32'h0070_0000 + 32'(t * 3 + s));
          work_regions.push_back(region);
          first = random_below(8);
          work_words.push_back(first);
          work_words.push_back(first + 1 + random_below(15 - first));
        end
    foreach (work_regions[i]) begin
      push_update(i % 2, branch(work_regions[i], work_words[2 * i]), 0, 0, 1'b1,
                  target_for(work_regions[i], work_words[2 * i]));
      push_update((i + 1) % 2, branch(work_regions[i], work_words[2 * i + 1]),
                  work_words[2 * i] + 1, 1, 1'b1, target_for(work_regions[i], work_words[2 * i + 1]));
    end
    fence(0);

    // Lookup window: both ports every cycle on different banks
    note("lookup window");
    window = 500;
    for (int k = 0; k < window + 40; k++) begin
      int b0;
      int b1;
      b0 = random_below(bank_count);
      b1 = (b0 + 1 + random_below(bank_count - 1)) % bank_count;
      push_lookup(0, branch(work_regions[8 * b0 + random_below(8)], random_below(16)));
      push_lookup(1, branch(work_regions[8 * b1 + random_below(8)], random_below(16)));
    end
    tick(10);
    count_before[0] = lookups_accepted[0];
    count_before[1] = lookups_accepted[1];
    tick(window);
    accepted = lookups_accepted[0] - count_before[0] + lookups_accepted[1] - count_before[1];
    lookup_rate = 100.0 * accepted / (2.0 * window);
    note($sformatf("%0d lookups accepted in %0d cycles", accepted, window));
    drain();

    // Update window: both ports every cycle, no lookup
    // Each bank takes one update in every group of bank_count updates, in a new order each time, so that the banks
    // are not fed in lockstep with their engines.
    note("update window");
    window = 600;
    for (int k = 0; k < 2 * (window + 200); k++) begin
      int b;
      int r;
      int word;
      if (k % bank_count == 0)
        for (int i = 0; i < bank_count; i++) begin
          int j;
          j = random_below(i + 1);
          bank_order[i] = bank_order[j];
          bank_order[j] = i;
        end
      b = bank_order[k % bank_count];
      r = 8 * b + random_below(8);
      word = chance(90) ? work_words[2 * r + random_below(2)] : random_below(16);
      push_update(k % 2, branch(work_regions[r], word), random_below(word + 1), random_below(4),
                  chance(80), target_for(work_regions[r], word));
    end
    tick(64);
    updates_before = updates_accepted;
    tick(window);
    accepted = updates_accepted - updates_before;
    update_rate = 100.0 * accepted / (window * bank_count / 2.0);
    note($sformatf("%0d updates accepted in %0d cycles", accepted, window));
    update_queue[0].delete();
    update_queue[1].delete();
    fence(0);

    // Check the result of the window
    note("checking the working set");
    for (int k = 0; k < 200; k++) begin
      push_lookup(0, branch(work_regions[random_below(work_regions.size())], random_below(16)));
      push_lookup(1, branch(work_regions[random_below(work_regions.size())], random_below(16)));
    end
    drain();
    $display("FIGURE lookup_rate_pct %0.1f", lookup_rate);
    $display("FIGURE update_rate_pct %0.1f", update_rate);
  endtask

  // Random traffic in phases
  task automatic test_random();
    bit [47:0] pool [$];
    int walks;
    longint stop;

    start_run();
    for (int b = 0; b < bank_count; b++)
      for (int s = 0; s < 2; s++)
        for (int t = 0; t < 6; t++)
          pool.push_back(region_at(b, 3 + 100 * s, 32'h0080_0000 + 32'(t * 11 + s)));
    walks = 0;
    stop = edge_count + 3000;

    for (int phase = 0; edge_count < stop; phase++) begin
      int length;
      note($sformatf("phase %0d: updates and packets", phase));
      predict_ready_pct[0] = 40 + random_below(61);
      predict_ready_pct[1] = 40 + random_below(61);
      lookup_idle_pct[0] = random_below(50);
      lookup_idle_pct[1] = random_below(50);
      update_idle_pct = random_below(40);
      flush_pct = random_below(6);
      length = 60 + random_below(120);
      for (int k = 0; k < length; k++) begin
        int r;
        int word;
        r = random_below(pool.size());
        word = random_below(16);
        if (update_queue[k % 2].size() < 3 && chance(60))
          push_update(random_below(2), branch(pool[r], word),
                      chance(15) ? random_below(16) : chance(50) ? 0 : random_below(word + 1),
                      (r + word) % 4, chance(70), fixed_target(pool[r], word));
        if (chance(70))
          push_lookup(random_below(2), branch(pool[random_below(pool.size())], random_below(16)));
        if (chance(2)) begin
          case (random_below(8))
            0: if (walks < 2) begin
                 push_packet(random_below(2), OP_INVALIDATE, 1'b0, 48'h0);
                 walks++;
               end
            1: if (walks < 2) begin
                 push_packet(random_below(2), OP_SEED, 1'b0, 48'(random_below(256)));
                 walks++;
               end
            2, 3: push_packet(random_below(2), OP_WAYS, 1'b0, 48'(random_below(16)));
            4: push_packet(random_below(2), OP_ENABLE, chance(50), 48'h0);
            default: push_packet(random_below(2), OP_ENABLE, 1'b1, 48'h0);
          endcase
        end
        tick(1);
      end

      // Fence, then exact lookups while nothing is in flight
      note($sformatf("phase %0d: fence and checked lookups", phase));
      lookup_queue[0].delete();
      lookup_queue[1].delete();
      if (random_below(3) == 0) begin
        push_packet(random_below(2), OP_WAYS, 1'b0, 48'h0);
        push_packet(random_below(2), OP_ENABLE, 1'b1, 48'h0);
      end
      fence(random_below(2));
      if (walks > 0 && model.seed != 0) begin
        pool.delete();
        regions.delete();
        for (int b = 0; b < bank_count; b++)
          for (int s = 0; s < 2; s++)
            for (int t = 0; t < 6; t++)
              pool.push_back(region_at(b, 3 + 100 * s, 32'h0080_0000 + 32'(t * 11 + s)));
      end
      for (int k = 0; k < 60; k++) begin
        push_lookup(0, branch(pool[random_below(pool.size())], random_below(16)));
        push_lookup(1, branch(pool[random_below(pool.size())], random_below(16)));
      end
      drain();
    end
    flush_pct = 0;
    predict_ready_pct = '{100, 100};
    lookup_idle_pct = '{0, 0};
    update_idle_pct = 0;
    sweep_all();
  endtask

  // Look up one word alone and compare it exactly, once the model gives the status
  task automatic probe(bit [47:0] region, int word, bit [1:0] status, string what);
    response_t predicted;
    int checked;
    predicted = model.lookup({region[47:6], 4'(word), 2'b00});
    if (predicted.status != status)
      fail($sformatf("%s: the model gives status %0d for word %0d of %h, not %0d", what,
                     predicted.status, word, region, status));
    checked = exact_checks;
    push_lookup(0, branch(region, word));
    drain();
    if (exact_checks != checked + 1)
      fail($sformatf("%s: word %0d of %h was not compared exactly", what, word, region));
  endtask

  // Faults planted by the macro models. Each option is ADDRESS:BIT:WRITE:INSTANCE, and this
  // test expects the second data write to a descriptor word of way 0 and to a target word.
  task automatic test_parity();
    string text;
    string desc_instance;
    string target_instance;
    int desc_set;
    int desc_bit;
    int desc_write;
    int target_set;
    int target_bit;
    int target_write;
    int spare_set;
    bit [47:0] target_first [4];
    bit [47:0] target_second [4];
    bit [47:0] desc_first [4];
    bit [47:0] desc_second [4];
    bit [47:0] spare [4];

    start_run();

    // Read the fault options
    if (!$value$plusargs("fakeram_256x64_fault=%s", text) ||
        $sscanf(text, "%d:%d:%d:%s", desc_set, desc_bit, desc_write, desc_instance) != 4 ||
        !$value$plusargs("fakeram_256x128_fault=%s", text) ||
        $sscanf(text, "%d:%d:%d:%s", target_set, target_bit, target_write, target_instance) != 4) begin
      fail("the parity test needs +fakeram_256x64_fault and +fakeram_256x128_fault");
      return;
    end
    if (desc_instance != "u_way[0]" || target_instance != "u_target" || desc_write != 2 ||
        target_write != 2 || desc_set == target_set || desc_set > 255 || target_set > 255 ||
        desc_bit > 63 || target_bit > 30) begin
      fail("the faults must hit write 2 of way 0's descriptor and way 0's target entry in two sets below 256");
      return;
    end
    spare_set = 0;
    while (spare_set == desc_set || spare_set == target_set)
      spare_set++;
    note($sformatf("faults: descriptor set %0d bit %0d, target set %0d bit %0d", desc_set,
                   desc_bit, target_set, target_bit));

    for (int k = 0; k < bank_count; k++) begin
      target_first[k] = region_at(k, target_set, 32'h00a0_0000 + 32'(k));
      target_second[k] = region_at(k, target_set, 32'h00a4_0000 + 32'(k));
      desc_first[k] = region_at(k, desc_set, 32'h00a8_0000 + 32'(k));
      desc_second[k] = region_at(k, desc_set, 32'h00ac_0000 + 32'(k));
      spare[k] = region_at(k, spare_set, 32'h00b0_0000 + 32'(k));
    end

    // Allocate ways 0 and 1 in both sets; only the target word's second write is still due
    note("allocating the first descriptors");
    for (int k = 0; k < bank_count; k++) begin
      push_update(k % 2, branch(target_first[k], 3), 0, 1, 1'b1, target_for(target_first[k], 3));
      push_update(k % 2, branch(desc_first[k], 3), 0, 2, 1'b1, target_for(desc_first[k], 3));
      push_update(k % 2, branch(desc_second[k], 9), 0, 3, 1'b1, target_for(desc_second[k], 9));
    end
    settle_and_check();

    // Make the second writes, then write the spare set. Forwarding hands the next update
    // of a set the data as written, not as stored, so the merged set must move on.
    note("second writes store a wrong bit");
    for (int k = 0; k < bank_count; k++) begin
      push_update(k % 2, branch(target_second[k], 9), 0, 0, 1'b1, target_for(target_second[k], 9));
      push_update(k % 2, branch(desc_first[k], 3), 0, 2, 1'b1, target_for(desc_first[k], 3));
      push_update(k % 2, branch(spare[k], 5), 0, 1, 1'b1, target_for(spare[k], 5));
    end
    wait_until_sent();
    for (int k = 0; k < bank_count; k++) begin
      model.flip_target(k, target_set, target_bit);
      model.flip_descriptor(k, desc_set, 0, desc_bit);
    end
    settle_and_check();
    for (int k = 0; k < bank_count; k++) begin
      probe(target_first[k], 3, STATUS_MISS, "target entry with a parity error");
      probe(target_second[k], 9, STATUS_HIT, "good way beside a target entry error");
      probe(desc_first[k], 3, STATUS_MISS, "descriptor with a parity error");
      probe(desc_second[k], 9, STATUS_HIT, "good way beside a descriptor error");
    end

    // Rewrite the target word through way 1; way 0's entry keeps its wrong parity
    note("a write of way 1 keeps the target entry error");
    for (int k = 0; k < bank_count; k++)
      push_update(k % 2, branch(target_second[k], 9), 0, 0, 1'b1, target_for(target_second[k], 9));
    settle_and_check();
    for (int k = 0; k < bank_count; k++) begin
      probe(target_first[k], 3, STATUS_MISS, "target entry error after a write of way 1");
      probe(target_second[k], 9, STATUS_HIT, "way 1 after its write");
    end

    // Reallocate way 0 from the forwarded set, whose good flags carry the error
    note("a taken update reallocates the way with the target entry error");
    for (int k = 0; k < bank_count; k++)
      push_update(k % 2, branch(target_first[k], 3), 0, 1, 1'b1, target_for(target_first[k], 3));
    settle_and_check();
    for (int k = 0; k < bank_count; k++) begin
      probe(target_first[k], 3, STATUS_HIT, "way 0 after its reallocation");
      probe(target_second[k], 9, STATUS_HIT, "way 1 after the reallocation of way 0");
    end

    // Write way 1 of the descriptor set; way 0's macro is not written
    note("a write of way 1 keeps the descriptor error");
    for (int k = 0; k < bank_count; k++)
      push_update(k % 2, branch(desc_second[k], 9), 0, 3, 1'b1, target_for(desc_second[k], 9));
    settle_and_check();
    for (int k = 0; k < bank_count; k++) begin
      probe(desc_first[k], 3, STATUS_MISS, "descriptor error after a write of way 1");
      probe(desc_second[k], 9, STATUS_HIT, "way 1 after its write");
    end

    // Allocate from the forwarded set: way 0 is taken ahead of the invalid ways 2 and 3
    note("a taken update reallocates the way with the descriptor error");
    for (int k = 0; k < bank_count; k++)
      push_update(k % 2, branch(desc_first[k], 12), 12, 0, 1'b1, target_for(desc_first[k], 12));
    settle_and_check();
    for (int k = 0; k < bank_count; k++) begin
      probe(desc_first[k], 12, STATUS_HIT, "new descriptor in way 0");
      probe(desc_first[k], 3, STATUS_MISS, "word before the new descriptor");
      probe(desc_second[k], 9, STATUS_HIT, "way 1 after the reallocation of way 0");
    end
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("banks=%d", bank_count));
    random_state = random_state ^ (64'(run_seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random_word());
    model = new(bank_count);
    reset_remaining = 9;

    case (test_name)
      "basic": test_basic();
      "rules": test_rules();
      "split": test_split();
      "conflict": test_conflict();
      "config": test_config();
      "flush": test_flush();
      "reset": test_reset();
      "coalesce": test_coalesce();
      "workload": test_workload();
      "random": test_random();
      "parity": test_parity();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain and give the verdict
    flush_pct = 0;
    predict_ready_pct = '{100, 100};
    lookup_queue[0].delete();
    lookup_queue[1].delete();
    drain(500);
    wait_acks(2000);
    if (exact_checks < 100)
      fail($sformatf("only %0d lookups were checked exactly", exact_checks));
    finish_run();
  end

endmodule
