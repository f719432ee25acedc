--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -23,6 +23,7 @@
     bit        exact;
     bit        allow_disabled;
     bit        must_disable;
+    bit        settled;
     response_t expected;
   } expected_t;
 
@@ -219,6 +220,15 @@
   int updates_accepted = 0;
   int packets_accepted = 0;
   int update_ready_low = 0;
+  int answers [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
+  longint last_latency [2] = '{0, 0};
+
+  // Settings known from the acknowledgement of the last packet. Lookups
+  // accepted from the edge at which it enters L0 must see them, even with
+  // updates in flight.
+  bit settings_check = 1'b0;
+  bit settings_known = 1'b0;
+  int last_packet_seq = 0;
 
   event cycle_done;
 
@@ -333,6 +343,9 @@
     if (head.must_disable && seen.status != STATUS_DISABLED)
       fail($sformatf("port %0d lookup %h accepted during the walk: expected disabled, seen %s",
                      port, head.lookup_addr, show(seen)));
+    if (head.settled && (seen.status == STATUS_DISABLED) != (head.expected.status == STATUS_DISABLED))
+      fail($sformatf("port %0d lookup %h accepted at edge %0d after the settings took effect: expected %s, seen %s",
+                     port, head.lookup_addr, head.accept_edge, show(head.expected), show(seen)));
 
     // Exact comparison
     if (!head.seen) begin
@@ -341,6 +354,8 @@
         conflict_count++;
       if (seen.status == STATUS_HIT)
         hit_count++;
+      answers[port][seen.status]++;
+      last_latency[port] = edge_count - head.accept_edge;
       if (head.exact && !(head.allow_disabled && seen.status == STATUS_DISABLED &&
                           head.expected.status != STATUS_DISABLED)) begin
         exact_checks++;
@@ -486,16 +501,17 @@
     entry.accept_edge = edge_count;
     entry.ready_edge = edge_count + 4;
     entry.exact = quiet;
-    entry.allow_disabled = walk_possible || packets.size() > 0 || !model.enable;
+    entry.allow_disabled = walk_possible || packets.size() > 0 || !model.port_reads(port);
     entry.must_disable = edge_count <= reset_done_edge + 240;
+    entry.settled = settings_check && settings_known;
     other = lookup0_addr;
-    if (!model.enable)
+    if (!model.port_reads(port))
       entry.expected = blocked_response(addr, STATUS_DISABLED);
-    else if (port == 1 && lookup_fire[0] && model.bank_of(other) == model.bank_of(addr) &&
-             model.set_of(other) != model.set_of(addr))
+    else if (port == 1 && lookup_fire[0] && model.port_reads(0) &&
+             model.bank_of(other) == model.bank_of(addr) && model.set_of(other) != model.set_of(addr))
       entry.expected = blocked_response(addr, STATUS_CONFLICT);
     else
-      entry.expected = model.lookup(addr);
+      entry.expected = model.port_lookup(port, addr);
     return entry;
   endfunction
 
@@ -508,6 +524,7 @@
     model.reset();
     quiet = 1'b1;
     walk_possible = 1'b1;
+    settings_known = 1'b0;
     acked_seq = item_seq;
     last_update_seq = item_seq;
   endfunction
@@ -548,9 +565,12 @@
         entry.exact = 1'b1;
         entry.allow_disabled = 1'b0;
         entry.must_disable = 1'b0;
+        entry.settled = 1'b0;
         entry.expected = ack_response(ack_enter_opcode[p]);
         expected_queue[p].push_back(entry);
         ack_enter[p] = 1'b0;
+        if (ack_enter_seq[p] == last_packet_seq)
+          settings_known = 1'b1;
       end
 
     // Accepted lookups
@@ -587,6 +607,8 @@
           model.apply_packet(item.btype, item.taken, item.target);
           packets.push_back('{seq: item_seq, port: p, opcode: item.btype, slotted: 1'b0});
           packets_accepted++;
+          last_packet_seq = item_seq;
+          settings_known = 1'b0;
         end
         else begin
           model.apply_update(item.addr, item.start, item.btype, item.taken, item.target);
@@ -697,6 +719,11 @@
     update_queue[port].push_back(item);
   endfunction
 
+  // Operand of an enable packet that keeps the port bits
+  function automatic bit [47:0] same_ports();
+    return (random_address() & 48'hffff_ffff_fffc) | 48'(model.port_off);
+  endfunction
+
   task automatic wait_until_sent(int limit = 2000);
     int waited;
     waited = 0;
@@ -735,7 +762,7 @@
     wait_until_sent(limit);
     start = edge_count;
     case (fence_count % 3)
-      0: push_packet(port, OP_ENABLE, model.enable, random_address());
+      0: push_packet(port, OP_ENABLE, model.enable, same_ports());
       1: push_packet(port, OP_WAYS, random_below(2), {random_address() & 48'hffff_ffff_fff0, model.way_disable});
       default: push_packet(port, OP_SEED, random_below(2), {random_address() & 48'hffff_ffff_ff00, model.seed});
     endcase
@@ -839,7 +866,7 @@
       push_update(k % 2, model.address(random_below(bank_count), random_below(256),
                                        32'h00f2_0000 + 32'(k), k), 0, 0, 1'b0, 48'h0);
     wait_until_sent();
-    push_packet(port, OP_ENABLE, model.enable, random_address());
+    push_packet(port, OP_ENABLE, model.enable, same_ports());
     wait_until_sent();
     if (lead > 0)
       tick(12);
@@ -1519,7 +1546,7 @@
         int waited;
         predict_ready_pct[port] = 0;
         for (int k = 0; k < 7; k++)
-          push_packet(port, OP_ENABLE, model.enable, random_address());
+          push_packet(port, OP_ENABLE, model.enable, same_ports());
         wait_until_sent();
         waited = 0;
         while (expected_queue[port].size() < 6 && waited < 400) begin
@@ -2196,18 +2223,429 @@
     end
   endtask
 
-  // Main
+  // Send an enable packet with the given port bits and wait for its acknowledgement
+  task automatic set_ports(int port, bit enable_value, bit [1:0] off);
+    push_packet(port, OP_ENABLE, enable_value, (random_address() & 48'hffff_ffff_fffc) | 48'(off));
+    wait_acks();
+  endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", run_seed));
-    void'($value$plusargs("banks=%d", bank_count));
-    random_state = random_state ^ (64'(run_seed) * 64'h2545_f491_4f6c_dd1d);
-    void'(random_word());
-    model = new(bank_count);
-    reset_remaining = 9;
+  // Fence with a way-disable packet, which must not touch the port bits
+  task automatic ways_fence(int port, int limit = 2000);
+    push_packet(port, OP_WAYS, random_below(2), (random_address() & 48'hffff_ffff_fff0) | 48'(model.way_disable));
+    wait_acks(limit);
+  endtask
+
+  // Count the answers of one status on a port since a copy of the counters
+  task automatic expect_answers(int earlier [2][4], int port, bit [1:0] status, int count, string what);
+    if (answers[port][status] - earlier[port][status] != count)
+      fail($sformatf("%s: port %0d gave %0d answers of status %0d, expected %0d", what, port,
+                     answers[port][status] - earlier[port][status], status, count));
+  endtask
+
+  // Look up on both ports at the same edge, then check the statuses and that
+  // both answers came at the fixed latency
+  task automatic look_pair(bit [47:0] addr0, bit [47:0] addr1, bit [1:0] status0, bit [1:0] status1,
+                           string what);
+    int earlier [2][4];
+    longint accepted [2];
+    earlier = answers;
+    accepted[0] = lookups_accepted[0];
+    accepted[1] = lookups_accepted[1];
+    push_lookup(0, addr0);
+    push_lookup(1, addr1);
+    tick(1);
+    if (lookups_accepted[0] != accepted[0] + 1 || lookups_accepted[1] != accepted[1] + 1)
+      fail($sformatf("%s: the two lookups were not accepted at the same edge", what));
+    drain();
+    expect_answers(earlier, 0, status0, 1, what);
+    expect_answers(earlier, 1, status1, 1, what);
+    if (last_latency[0] != 4 || last_latency[1] != 4)
+      fail($sformatf("%s: answers after %0d and %0d edges, not 4", what, last_latency[0],
+                     last_latency[1]));
+  endtask
+
+  // Apply eight updates to one bank and time them to the acknowledgement of a fence
+  task automatic time_updates(int bank, int salt, output int cycles);
+    bit [47:0] region;
+    longint start;
+    for (int k = 0; k < 8; k++) begin
+      region = model.address(bank, 160 + k, 32'h00c3_0000 + 32'(salt), 0);
+      push_update(k % 2, branch(region, k + 4), 0, 1, 1'b1, target_for(region, k + 4));
+    end
+    wait_until_sent();
+    start = edge_count;
+    ways_fence(1);
+    cycles = int'(edge_count - start);
+  endtask
+
+  // Stream lookups on both ports over the primed regions
+  function automatic void stream(bit [47:0] pool [$], int count);
+    for (int k = 0; k < count; k++) begin
+      push_lookup(0, branch(pool[random_below(pool.size())], random_below(16)));
+      push_lookup(1, branch(pool[random_below(pool.size())], random_below(16)));
+    end
+  endfunction
+
+  // Lookup ports turned off by the operand bits of the enable packet
+  task automatic test_portoff();
+    bit [47:0] hot [4];
+    bit [47:0] near [4];
+    bit [47:0] pool [$];
+    bit [47:0] burst;
+    bit [1:0] steps [5] = '{2'b10, 2'b00, 2'b01, 2'b11, 2'b00};
+    int earlier [2][4];
+    int conflicts_before;
+    int accepted_before [2];
+    int normal_before;
+    int cycles_idle;
+    int cycles_off;
+    int cycles_on;
+    int bank;
+    longint sent_edge;
+    longint start;
+
+    start_run();
+    settings_check = 1'b1;
+
+    // Prime two sets of every bank
+    note("priming two sets of every bank");
+    for (int k = 0; k < bank_count; k++) begin
+      hot[k] = region_at(k, 24 + k, 32'h00c0_0000 + 32'(k));
+      near[k] = region_at(k, 90 + k, 32'h00c1_0000 + 32'(k));
+      pool.push_back(hot[k]);
+      pool.push_back(near[k]);
+      build_full(hot[k], 1, 5, 9, 13);
+      push_update(k % 2, branch(near[k], 6), 2, 1, 1'b1, target_for(near[k], 6));
+    end
+    settle_and_check();
+
+    // Queue the packet behind ten updates to bank 0 while both ports keep that
+    // bank busy, so that every update waits for a forced access
+    note("port 0 turned off by a packet behind ten updates to bank 0");
+    for (int k = 0; k < 400; k++) begin
+      push_lookup(0, branch(near[0], random_below(16)));
+      push_lookup(1, branch(hot[0], random_below(16)));
+    end
+    tick(8);
+    for (int k = 0; k < 10; k++) begin
+      burst = region_at(0, 130 + k, 32'h00c2_0000 + 32'(k));
+      push_update(k % 2, branch(burst, k + 2), 0, k % 4, 1'b1, target_for(burst, k + 2));
+    end
+    wait_until_sent();
+    push_packet(1, OP_ENABLE, 1'b1, (random_address() & 48'hffff_ffff_fffc) | 48'h1);
+    wait_until_sent();
+    sent_edge = edge_count;
+    tick(5);
+    normal_before = answers[0][STATUS_HIT] + answers[0][STATUS_MISS] + answers[0][STATUS_CONFLICT];
+    wait_acks();
+    note($sformatf("acknowledged %0d cycles after it was accepted, port 0 answered %0d lookups meanwhile",
+                   edge_count - sent_edge,
+                   answers[0][STATUS_HIT] + answers[0][STATUS_MISS] + answers[0][STATUS_CONFLICT] - normal_before));
+    if (edge_count - sent_edge < 60)
+      fail($sformatf("the packet was acknowledged %0d cycles after it was accepted, so it did not wait",
+                     edge_count - sent_edge));
+    if (answers[0][STATUS_HIT] + answers[0][STATUS_MISS] + answers[0][STATUS_CONFLICT] == normal_before)
+      fail("port 0 turned off before its packet applied");
+
+    // Port 1 now has bank 0 to itself
+    earlier = answers;
+    conflicts_before = conflict_count;
+    tick(60);
+    lookup_queue[0].delete();
+    lookup_queue[1].delete();
+    drain();
+    if (conflict_count != conflicts_before)
+      fail($sformatf("port 1 met %0d bank conflicts with port 0 off", conflict_count - conflicts_before));
+    if (answers[0][STATUS_DISABLED] - earlier[0][STATUS_DISABLED] < 50 ||
+        answers[1][STATUS_HIT] - earlier[1][STATUS_HIT] < 50)
+      fail("port 0 did not answer disabled or port 1 did not hit after the packet");
+    sweep_all();
+    look_pair(branch(near[0], 7), branch(hot[0], 7), STATUS_DISABLED, STATUS_HIT,
+              "port 0 off, one bank, two sets");
+
+    // Both ports on one bank in different sets, at the same edges
+    bank = 2 % bank_count;
+    note($sformatf("port 0 off: both ports on bank %0d in different sets", bank));
+    earlier = answers;
+    conflicts_before = conflict_count;
+    for (int k = 0; k < 100; k++) begin
+      push_lookup(0, branch(near[bank], random_below(16)));
+      push_lookup(1, branch(hot[bank], random_below(16)));
+    end
+    drain();
+    if (conflict_count != conflicts_before)
+      fail($sformatf("port 1 met %0d bank conflicts with port 0 off", conflict_count - conflicts_before));
+    expect_answers(earlier, 0, STATUS_DISABLED, 100, "port 0 off");
+    expect_answers(earlier, 1, STATUS_HIT, 100, "port 1 beside port 0 off");
+
+    note("both ports on: the same pairs meet conflicts");
+    set_ports(0, 1'b1, 2'b00);
+    earlier = answers;
+    for (int k = 0; k < 100; k++) begin
+      push_lookup(0, branch(near[bank], random_below(16)));
+      push_lookup(1, branch(hot[bank], random_below(16)));
+    end
+    drain();
+    expect_answers(earlier, 1, STATUS_CONFLICT, 100, "both ports on one bank");
+    look_pair(branch(near[bank], 9), branch(hot[bank], 9), STATUS_HIT, STATUS_CONFLICT,
+              "both ports on, one bank, two sets");
+
+    note("port 1 off: port 0 alone on the bank");
+    set_ports(1, 1'b1, 2'b10);
+    earlier = answers;
+    conflicts_before = conflict_count;
+    for (int k = 0; k < 100; k++) begin
+      push_lookup(0, branch(hot[bank], random_below(16)));
+      push_lookup(1, branch(near[bank], random_below(16)));
+    end
+    drain();
+    expect_answers(earlier, 0, STATUS_HIT, 100, "port 0 beside port 1 off");
+    expect_answers(earlier, 1, STATUS_DISABLED, 100, "port 1 off");
+    if (conflict_count != conflicts_before)
+      fail("a conflict was answered with port 1 off");
+    look_pair(branch(hot[bank], 3), branch(hot[bank], 3), STATUS_HIT, STATUS_DISABLED,
+              "port 1 off, one set");
+
+    // An engine waits for no lookup of a port that is off. Time eight updates of bank 0
+    // with no lookups, under loops of port 0 off, and under loops of port 0 on.
+    note("updates of bank 0 under lookup loops");
+    set_ports(0, 1'b1, 2'b00);
+    time_updates(0, 0, cycles_idle);
+    set_ports(1, 1'b1, 2'b01);
+    for (int k = 0; k < 3000; k++) begin
+      push_lookup(0, model.address(0, random_below(256), 32'h00c4_0000, random_below(16)));
+      push_lookup(1, branch(hot[1 % bank_count], random_below(16)));
+    end
+    tick(10);
+    time_updates(0, 1, cycles_off);
+    lookup_queue[0].delete();
+    lookup_queue[1].delete();
+    drain();
+    set_ports(1, 1'b1, 2'b00);
+    for (int k = 0; k < 3000; k++) begin
+      push_lookup(0, model.address(0, random_below(256), 32'h00c4_0000, random_below(16)));
+      push_lookup(1, branch(hot[1 % bank_count], random_below(16)));
+    end
+    tick(10);
+    time_updates(0, 2, cycles_on);
+    lookup_queue[0].delete();
+    lookup_queue[1].delete();
+    drain();
+    note($sformatf("eight updates took %0d cycles alone, %0d under port 0 off, %0d under port 0 on",
+                   cycles_idle, cycles_off, cycles_on));
+    if (cycles_off > cycles_idle + 4)
+      fail($sformatf("updates under port 0 off took %0d cycles against %0d alone", cycles_off, cycles_idle));
+    if (cycles_on < cycles_off + 40)
+      fail($sformatf("updates under port 0 on took %0d cycles, so the loop did not load the bank", cycles_on));
+    sweep_all();
+
+    // A port that is off still holds a credit for each answer
+    note("credits of the port that is off");
+    set_ports(0, 1'b1, 2'b01);
+    predict_ready_pct[0] = 0;
+    earlier = answers;
+    accepted_before[0] = lookups_accepted[0];
+    for (int k = 0; k < 10; k++)
+      push_lookup(0, branch(hot[k % bank_count], k));
+    tick(20);
+    if (lookups_accepted[0] - accepted_before[0] != 6)
+      fail($sformatf("port 0 took %0d lookups with its responses held, not 6",
+                     lookups_accepted[0] - accepted_before[0]));
+    predict_ready_pct[0] = 100;
+    drain();
+    expect_answers(earlier, 0, STATUS_DISABLED, 10, "credits of port 0 off");
 
-    case (test_name)
+    note("the port that is off takes a lookup every cycle");
+    stream(pool, 200);
+    tick(10);
+    accepted_before = lookups_accepted;
+    tick(100);
+    if (lookups_accepted[0] - accepted_before[0] != 100 || lookups_accepted[1] - accepted_before[1] != 100)
+      fail($sformatf("%0d and %0d lookups accepted in 100 cycles", lookups_accepted[0] - accepted_before[0],
+                     lookups_accepted[1] - accepted_before[1]));
+    lookup_queue[0].delete();
+    lookup_queue[1].delete();
+    drain();
+
+    // Switch the ports under full-rate lookups. Each lookup accepted from the edge at
+    // which the acknowledgement enters L0 must see the new bits.
+    note("packets that switch the ports under streaming lookups");
+    stream(pool, 800);
+    tick(10);
+    start = edge_count;
+    accepted_before = lookups_accepted;
+    foreach (steps[i]) begin
+      tick(7 + random_below(20));
+      set_ports(i % 2, 1'b1, steps[i]);
+    end
+    for (int p = 0; p < 2; p++)
+      if (lookups_accepted[p] - accepted_before[p] < edge_count - start - 3)
+        fail($sformatf("port %0d took %0d lookups in %0d cycles with three acknowledgements", p,
+                       lookups_accepted[p] - accepted_before[p], edge_count - start));
+    lookup_queue[0].delete();
+    lookup_queue[1].delete();
+    drain();
+
+    note("packets that switch the ports under flushes and held responses");
+    stream(pool, 800);
+    predict_ready_pct = '{60, 40};
+    flush_pct = 6;
+    foreach (steps[i]) begin
+      tick(7 + random_below(20));
+      set_ports(1 - i % 2, 1'b1, steps[4 - i]);
+    end
+    set_ports(0, 1'b1, 2'b10);
+    tick(30);
+    flush_pct = 0;
+    lookup_queue[0].delete();
+    lookup_queue[1].delete();
+    drain();
+    predict_ready_pct = '{100, 100};
+
+    note("a flush leaves the bits");
+    flush_requests = 1;
+    tick(2);
+    ways_fence(0);
+    earlier = answers;
+    sweep(hot[0]);
+    drain();
+    expect_answers(earlier, 1, STATUS_DISABLED, 8, "port 1 off after a flush");
+    expect_answers(earlier, 0, STATUS_HIT, 8, "port 0 after a flush");
+
+    // Both ports off, while updates go on being merged
+    note("both ports off");
+    set_ports(1, 1'b1, 2'b11);
+    push_update(0, branch(near[1 % bank_count], 12), 2, 2, 1'b1, target_for(near[1 % bank_count], 12));
+    ways_fence(1);
+    earlier = answers;
+    sweep_all();
+    expect_answers(earlier, 0, STATUS_DISABLED, 8 * regions.size(), "both ports off");
+    expect_answers(earlier, 1, STATUS_DISABLED, 8 * regions.size(), "both ports off");
+    look_pair(branch(hot[0], 2), branch(near[0], 2), STATUS_DISABLED, STATUS_DISABLED,
+              "both ports off");
+    set_ports(0, 1'b1, 2'b00);
+    sweep_all();
+
+    // Packets with the bits clear keep their meaning
+    note("enable packets with the port bits clear");
+    set_ports(0, 1'b0, 2'b00);
+    earlier = answers;
+    sweep(hot[1 % bank_count]);
+    drain();
+    expect_answers(earlier, 0, STATUS_DISABLED, 8, "enable 0");
+    expect_answers(earlier, 1, STATUS_DISABLED, 8, "enable 0");
+    set_ports(1, 1'b1, 2'b00);
+    earlier = answers;
+    sweep(hot[1 % bank_count]);
+    drain();
+    expect_answers(earlier, 0, STATUS_HIT, 8, "enable 1");
+    expect_answers(earlier, 1, STATUS_HIT, 8, "enable 1");
+
+    note("enable 0 with port 1 off, then enable 1 with port 1 still off");
+    set_ports(1, 1'b0, 2'b10);
+    sweep_all();
+    set_ports(0, 1'b1, 2'b10);
+    look_pair(branch(hot[0], 4), branch(hot[0], 4), STATUS_HIT, STATUS_DISABLED, "enable 1, port 1 off");
+
+    note("way-disable and seed packets leave the bits");
+    push_packet(0, OP_WAYS, 1'b1, 48'h3);
+    wait_acks();
+    sweep_all();
+    push_packet(1, OP_WAYS, 1'b0, 48'h0);
+    push_packet(0, OP_SEED, 1'b1, 48'(model.seed) | 48'hffff_ff00);
+    wait_acks();
+    look_pair(branch(hot[0], 4), branch(hot[0], 4), STATUS_HIT, STATUS_DISABLED, "after way-disable packets");
+    set_ports(1, 1'b1, 2'b00);
+    push_packet(0, OP_WAYS, 1'b0, 48'h3);
+    wait_acks();
+    sweep_all();
+    push_packet(0, OP_WAYS, 1'b0, 48'h0);
+    wait_acks();
+
+    // The walk leaves the bits
+    note("invalidate-all with port 0 off");
+    set_ports(1, 1'b1, 2'b01);
+    push_packet(1, OP_INVALIDATE, 1'b1, 48'h3);
+    wait_acks();
+    earlier = answers;
+    sweep_all();
+    expect_answers(earlier, 0, STATUS_DISABLED, 8 * regions.size(), "port 0 off after the walk");
+    expect_answers(earlier, 1, STATUS_MISS, 8 * regions.size(), "port 1 after the walk");
+    for (int k = 0; k < bank_count; k++)
+      push_update(k % 2, branch(hot[k], 3), 0, 0, 1'b1, target_for(hot[k], 3));
+    ways_fence(0);
+    sweep_all();
+
+    note("seed change with port 1 off");
+    set_ports(0, 1'b1, 2'b10);
+    push_packet(1, OP_SEED, 1'b0, 48'(model.seed ^ 8'h6d) | 48'h0000_0001_0000);
+    wait_acks();
+    regions.delete();
+    pool.delete();
+    for (int k = 0; k < bank_count; k++) begin
+      hot[k] = region_at(k, 40 + k, 32'h00c5_0000 + 32'(k));
+      pool.push_back(hot[k]);
+      push_update(k % 2, branch(hot[k], 8), 0, 3, 1'b1, target_for(hot[k], 8));
+    end
+    ways_fence(1);
+    earlier = answers;
+    sweep_all();
+    expect_answers(earlier, 1, STATUS_DISABLED, 8 * regions.size(), "port 1 off after the seed change");
+    expect_answers(earlier, 0, STATUS_HIT, 8 * regions.size(), "port 0 after the seed change");
+
+    // Reset clears the bits, whether the packet has applied or still waits
+    for (int round = 0; round < 2; round++) begin
+      if (round == 0) begin
+        note("reset with both ports off and lookups in flight");
+        set_ports(round, 1'b1, 2'b11);
+        stream(pool, 300);
+        flush_pct = 4;
+        tick(40);
+      end
+      else begin
+        note("reset with a packet that turns port 1 off still queued");
+        for (int k = 0; k < 300; k++) begin
+          push_lookup(0, model.address(0, random_below(256), 32'h00c6_0000, random_below(16)));
+          push_lookup(1, model.address(0, random_below(256), 32'h00c7_0000, random_below(16)));
+        end
+        tick(8);
+        for (int k = 0; k < 8; k++) begin
+          burst = model.address(0, 200 + k, 32'h00c8_0000, 0);
+          push_update(k % 2, branch(burst, k), 0, 0, 1'b1, target_for(burst, k));
+        end
+        push_packet(0, OP_ENABLE, 1'b1, 48'h2);
+        wait_until_sent();
+        tick(10);
+        if (packets.size() == 0 || packets[0].slotted)
+          fail("the packet was not waiting at the reset");
+      end
+      reset_remaining = 8;
+      tick(1);
+      while (!ready_ok)
+        tick(1);
+      flush_pct = 0;
+      lookup_queue[0].delete();
+      lookup_queue[1].delete();
+      update_queue[0].delete();
+      update_queue[1].delete();
+      drain();
+      for (int k = 0; k < bank_count; k++)
+        push_update(k % 2, branch(hot[k], 11), 4, 2, 1'b1, target_for(hot[k], 11));
+      ways_fence(round, 1500);
+      earlier = answers;
+      sweep_all();
+      expect_answers(earlier, 0, STATUS_DISABLED, 0, "port 0 after reset");
+      expect_answers(earlier, 1, STATUS_DISABLED, 0, "port 1 after reset");
+      look_pair(branch(hot[0], 11), branch(hot[0], 11), STATUS_HIT, STATUS_HIT, "after reset");
+    end
+    settings_check = 1'b0;
+  endtask
+
+  // Main
+
+  task automatic run_test(string name);
+    test_name = name;
+    case (name)
       "basic": test_basic();
       "rules": test_rules();
       "split": test_split();
@@ -2219,16 +2657,51 @@
       "workload": test_workload();
       "random": test_random();
       "parity": test_parity();
-      default: fail($sformatf("unknown test %s", test_name));
+      "portoff": test_portoff();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
 
-    // Drain and give the verdict
+  // Stop the traffic and wait for every response and acknowledgement
+  task automatic wind_down();
     flush_pct = 0;
     predict_ready_pct = '{100, 100};
+    lookup_idle_pct = '{0, 0};
+    update_idle_pct = 0;
     lookup_queue[0].delete();
     lookup_queue[1].delete();
     drain(500);
     wait_acks(2000);
+  endtask
+
+  // A run may name several tests, separated by commas, which run one after
+  // the other, each from its own reset
+  initial begin
+    string test_list;
+    int cut;
+
+    test_list = test_name;
+    void'($value$plusargs("test=%s", test_list));
+    void'($value$plusargs("seed=%d", run_seed));
+    void'($value$plusargs("banks=%d", bank_count));
+    random_state = random_state ^ (64'(run_seed) * 64'h2545_f491_4f6c_dd1d);
+    void'(random_word());
+    model = new(bank_count);
+    reset_remaining = 9;
+
+    forever begin
+      cut = 0;
+      while (cut < test_list.len() && test_list[cut] != ",")
+        cut++;
+      run_test(test_list.substr(0, cut - 1));
+      if (cut >= test_list.len())
+        break;
+      test_list = test_list.substr(cut + 1, test_list.len() - 1);
+      wind_down();
+    end
+
+    // Drain and give the verdict
+    wind_down();
     if (exact_checks < 100)
       fail($sformatf("only %0d lookups were checked exactly", exact_checks));
     finish_run();
