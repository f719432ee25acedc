// Lookup port unit testbench
`timescale 1ns / 1ps

module btb_lookup_port_tb;

    parameter int BANKS = 4;

    localparam int SI = (BANKS == 4) ? 8 : 9;
    localparam int BB = (BANKS == 4) ? 2 : 1;
    localparam int SETS = 256 * 4 / BANKS;

    localparam bit [1:0] HIT = 2'd0;
    localparam bit [1:0] MISS = 2'd1;
    localparam bit [1:0] CONFLICT = 2'd2;
    localparam bit [1:0] DISABLED = 2'd3;

    typedef struct packed {
        bit [47:0] addr;
        bit        hit;
        bit        taken;
        bit [1:0]  slot;
        bit [1:0]  branch_type;
        bit [1:0]  conf;
        bit [1:0]  status;
        bit        kind;
    } response_t;

    typedef struct packed {
        int        id;
        bit        kind;
        bit [47:0] lookup;
        bit [1:0]  opcode;
        longint    accepted;
        bit [1:0]  l1_status;
        int        bank;
        int        set;
        bit        resolved;
        bit [383:0] set_data;
        response_t response;
        bit        directed;
        response_t expected;
    } item_t;

    // Clock, reset and stimulus
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic rst_q = 1'b0;
    logic scan_en = 1'b0;
    logic lookup_valid = 1'b0;
    logic [47:0] lookup_addr = 48'b0;
    logic predict_ready = 1'b0;
    logic flush_fire = 1'b0;
    logic [7:0] seed = 8'h00;
    logic enable = 1'b1;
    logic walk_active = 1'b0;
    logic [3:0] way_disable = 4'b0000;
    logic ack_req = 1'b0;
    logic [1:0] ack_opcode = 2'b00;
    logic deny = 1'b0;
    logic [BB-1:0] other_select = '0;

    wire rst = !rst_q;

    always #5 clk = ~clk;

    always @(posedge clk)
        rst_q <= rst_n;

    // Device under test
    wire lookup_ready;
    wire predict_valid;
    wire [47:0] predict_addr;
    wire predict_hit;
    wire predict_taken;
    wire [1:0] predict_slot;
    wire [1:0] predict_type;
    wire [1:0] predict_conf;
    wire [1:0] predict_status;
    wire predict_kind;
    wire l1_req;
    wire [BB-1:0] l1_bank;
    wire [SI-1:0] l1_set;
    wire l1_grant;
    wire [BB-1:0] l2_bank;
    wire [383:0] l2_data0;
    wire [383:0] l2_data1;
    wire ack_taken;
    logic [384*BANKS-1:0] rdata;

    btb_lookup_port #(
        .BANKS(BANKS)
    ) dut (
        .clk(clk),
        .rst(rst),
        .rst_n(rst_n),
        .rst_q(rst_q),
        .scan_en(scan_en),
        .lookup_valid(lookup_valid),
        .lookup_addr(lookup_addr),
        .lookup_ready(lookup_ready),
        .predict_valid(predict_valid),
        .predict_addr(predict_addr),
        .predict_hit(predict_hit),
        .predict_taken(predict_taken),
        .predict_slot(predict_slot),
        .predict_type(predict_type),
        .predict_conf(predict_conf),
        .predict_status(predict_status),
        .predict_kind(predict_kind),
        .predict_ready(predict_ready),
        .flush_fire(flush_fire),
        .l1_req(l1_req),
        .l1_bank(l1_bank),
        .l1_set(l1_set),
        .l1_grant(l1_grant),
        .l2_bank(l2_bank),
        .l2_data(l2_data0),
        .seed(seed),
        .enable(enable),
        .walk_active(walk_active),
        .way_disable(way_disable),
        .ack_req(ack_req),
        .ack_opcode(ack_opcode),
        .ack_taken(ack_taken)
    );

    btb_crossbar #(
        .BANKS(BANKS)
    ) u_crossbar (
        .rdata(rdata),
        .sel0(l2_bank),
        .sel1(other_select),
        .l2_data0(l2_data0),
        .l2_data1(l2_data1)
    );

    // Bank model: grant unless denied, read data one cycle later
    bit [383:0] table_data [int];

    assign l1_grant = l1_req & !deny;

    function automatic bit [383:0] random_set();
        bit [383:0] value;
        for (int i = 0; i < 12; i++)
            value[32*i +: 32] = $urandom;
        return value;
    endfunction

    function automatic bit [383:0] table_read(int bank, int set);
        int key;
        key = bank * SETS + set;
        if (table_data.exists(key))
            return table_data[key];
        return '0;
    endfunction

    // Stale read data is random, as the macro gives no data after a cycle without a read.
    always @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            if (l1_req && l1_grant && (int'(l1_bank) == b))
                rdata[384*b +: 384] <= table_read(b, int'(l1_set));
            else
                rdata[384*b +: 384] <= random_set();
        end
    end

    // Reference hash
    function automatic void reference_hash(input bit [47:0] a, input bit [7:0] s, output int bank, output int set, output bit [20:0] tag);
        if (BANKS == 4) begin
            bank = int'(a[7:6]);
            set = int'(a[15:8] ^ a[23:16] ^ a[31:24] ^ a[39:32] ^ a[47:40] ^ s);
        end else begin
            bank = int'(a[6]);
            set = int'(a[15:7] ^ a[24:16] ^ a[33:25] ^ a[42:34] ^ {4'b0, a[47:43]} ^ {1'b0, s});
        end
        tag = a[36:16] ^ {10'b0, a[47:37]};
    endfunction

    // Reference response of one lookup
    function automatic response_t reference_response(bit [47:0] a, bit [1:0] status, bit [383:0] data, bit [3:0] disabled_ways);
        response_t r;
        bit [63:0] d;
        bit [30:0] t;
        bit [20:0] tag;
        int unused_bank;
        int unused_set;
        int chosen;
        int offset;
        int start;
        int length;
        int exit_base;
        r = '0;
        r.status = status;
        r.addr = {a[47:6] + 42'd1, 6'b0};
        if (status != HIT)
            return r;
        reference_hash(a, 8'h00, unused_bank, unused_set, tag);
        offset = int'(a[5:2]);
        chosen = -1;
        for (int w = 3; w >= 0; w--) begin
            d = data[64*w +: 64];
            start = int'(d[41:38]);
            length = int'(d[37:34]);
            if (d[63] && !disabled_ways[w] && d[62:42] == tag && offset >= start && offset <= start + length)
                chosen = w;
        end
        r.status = MISS;
        if (chosen < 0)
            return r;
        d = data[64*chosen +: 64];
        t = data[256 + 31*chosen +: 31];
        if ((^d[63:32]) != d[1] || (^d[31:2]) != d[0] || (^t[29:0]) != t[30])
            return r;
        start = int'(d[41:38]);
        length = int'(d[37:34]);
        exit_base = 33 - 7 * int'(d[5:4]);
        r.status = HIT;
        r.hit = 1'b1;
        r.slot = d[5:4];
        r.conf = d[3:2];
        r.branch_type = d[exit_base - 5 -: 2];
        r.taken = d[3:2] >= 2 && d[exit_base] && int'(d[exit_base - 1 -: 4]) >= offset;
        if (r.taken)
            r.addr = {a[47:32], t[29:0], 2'b00};
        else
            r.addr = {a[47:6], 6'b0} + 48'(4 * (start + length + 1));
        return r;
    endfunction

    // Descriptor and target word builders
    function automatic bit [63:0] descriptor(bit [20:0] tag, int start, int length, int slots, bit [15:0] offsets, bit [7:0] types, int exit_index, int conf);
        bit [63:0] d;
        int base;
        d = '0;
        d[63] = 1'b1;
        d[62:42] = tag;
        d[41:38] = 4'(start);
        d[37:34] = 4'(length);
        for (int k = 0; k < slots; k++) begin
            base = 33 - 7 * k;
            d[base] = 1'b1;
            d[base - 1 -: 4] = offsets[4*k +: 4];
            d[base - 5 -: 2] = types[2*k +: 2];
        end
        d[5:4] = 2'(exit_index);
        d[3:2] = 2'(conf);
        d[1] = ^d[63:32];
        d[0] = ^d[31:2];
        return d;
    endfunction

    function automatic bit [127:0] target_word(bit [29:0] t0, bit [29:0] t1, bit [29:0] t2, bit [29:0] t3, bit [2:0] plru);
        bit [127:0] word;
        word[30:0] = {^t0, t0};
        word[61:31] = {^t1, t1};
        word[92:62] = {^t2, t2};
        word[123:93] = {^t3, t3};
        word[127:124] = {^plru, plru};
        return word;
    endfunction

    function automatic bit [20:0] tag_of(bit [47:0] a);
        return a[36:16] ^ {10'b0, a[47:37]};
    endfunction

    task automatic install(bit [47:0] a, bit [63:0] d0, bit [63:0] d1, bit [63:0] d2, bit [63:0] d3, bit [127:0] word);
        int bank;
        int set;
        bit [20:0] tag;
        if (items.size() > 0)
            drain();
        reference_hash(a, seed, bank, set, tag);
        table_data[bank * SETS + set] = {word, d3, d2, d1, d0};
    endtask

    // Scoreboard
    item_t items[$];
    longint now = 0;
    int errors = 0;
    int next_id = 0;
    bit expected_ready = 1'b0;
    bit expected_ack_taken = 1'b0;
    bit directed_pending = 1'b0;
    response_t directed_response;
    int popped_lookups = 0;
    int popped_acks = 0;
    int killed = 0;
    int status_count [4];
    int taken_count = 0;
    int ready_low_cycles = 0;
    int max_outstanding = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", now, message);
    endtask

    function automatic string show(response_t r);
        return $sformatf("addr=%h hit=%0d taken=%0d slot=%0d type=%0d conf=%0d status=%0d kind=%0d", r.addr, r.hit, r.taken, r.slot, r.branch_type, r.conf, r.status, r.kind);
    endfunction

    // Check the outputs of the current cycle
    task automatic check_cycle();
        bit expected_req;
        bit expected_valid;
        response_t seen;
        bit [20:0] tag;
        expected_req = 1'b0;
        if (lookup_ready !== expected_ready)
            fail($sformatf("lookup_ready %b, expected %b", lookup_ready, expected_ready));
        if (ack_taken !== expected_ack_taken)
            fail($sformatf("ack_taken %b, expected %b", ack_taken, expected_ack_taken));
        foreach (items[i]) begin
            if (items[i].accepted == now && !items[i].kind) begin
                reference_hash(items[i].lookup, seed, items[i].bank, items[i].set, tag);
                items[i].set_data = table_read(items[i].bank, items[i].set);
                if (!enable || walk_active) begin
                    items[i].l1_status = DISABLED;
                end else begin
                    expected_req = 1'b1;
                    items[i].l1_status = deny ? CONFLICT : HIT;
                    if (int'(l1_bank) != items[i].bank || int'(l1_set) != items[i].set)
                        fail($sformatf("request bank %0d set %0d, expected bank %0d set %0d", l1_bank, l1_set, items[i].bank, items[i].set));
                end
            end
            if (items[i].accepted + 2 == now && !items[i].kind) begin
                items[i].response = reference_response(items[i].lookup, items[i].l1_status, items[i].set_data, way_disable);
                items[i].resolved = 1'b1;
                if (items[i].directed && items[i].response != items[i].expected)
                    fail($sformatf("reference model gives %s, directed expectation %s", show(items[i].response), show(items[i].expected)));
            end
        end
        if (l1_req !== expected_req)
            fail($sformatf("l1_req %b, expected %b", l1_req, expected_req));
        expected_valid = items.size() > 0 && items[0].accepted + 4 <= now;
        if (predict_valid !== expected_valid) begin
            fail($sformatf("predict_valid %b, expected %b", predict_valid, expected_valid));
        end else if (expected_valid) begin
            seen = {predict_addr, predict_hit, predict_taken, predict_slot, predict_type, predict_conf, predict_status, predict_kind};
            if (!items[0].resolved)
                fail("response presented before it was resolved");
            else if (seen != items[0].response)
                fail($sformatf("response %s, expected %s", show(seen), show(items[0].response)));
        end
        if (l2_data1 !== rdata[384*int'(other_select) +: 384])
            fail("crossbar port 1 data differs from the selected bank");
        if (!lookup_ready && rst_q)
            ready_low_cycles++;
    endtask

    // Apply the edge to the scoreboard
    task automatic advance_model();
        bit accept;
        bit pop;
        bit allow;
        bit slot;
        item_t item;
        accept = lookup_valid && lookup_ready;
        pop = predict_valid && predict_ready;
        if (accept && ack_taken)
            fail("lookup accepted in the acknowledgement slot");
        if (pop && items.size() > 0) begin
            if (items[0].kind) begin
                popped_acks++;
            end else begin
                popped_lookups++;
                status_count[items[0].response.status]++;
                if (items[0].response.taken)
                    taken_count++;
            end
            void'(items.pop_front());
        end
        if (flush_fire) begin
            for (int i = items.size() - 1; i >= 0; i--) begin
                if (!items[i].kind) begin
                    items.delete(i);
                    killed++;
                end
            end
        end
        if (accept) begin
            item = '0;
            item.id = next_id++;
            item.lookup = lookup_addr;
            item.accepted = now + 1;
            item.directed = directed_pending;
            item.expected = directed_response;
            if (flush_fire)
                killed++;
            else
                items.push_back(item);
            directed_pending = 1'b0;
        end
        if (ack_taken) begin
            item = '0;
            item.id = next_id++;
            item.kind = 1'b1;
            item.opcode = ack_opcode;
            item.accepted = now + 1;
            item.resolved = 1'b1;
            item.response.kind = 1'b1;
            item.response.branch_type = ack_opcode;
            items.push_back(item);
        end
        if (rst)
            items.delete();
        if (items.size() > max_outstanding)
            max_outstanding = items.size();
        allow = rst_n && rst_q && items.size() <= 5;
        slot = allow && ack_req && !ack_taken;
        expected_ready = allow && !slot;
        expected_ack_taken = slot;
    endtask

    // One clock cycle; inputs are set at the falling edge before the call
    task automatic step();
        bit ack_seen;
        #1;
        check_cycle();
        advance_model();
        ack_seen = ack_taken;
        @(posedge clk);
        now++;
        @(negedge clk);
        if (ack_seen)
            ack_req = 1'b0;
    endtask

    task automatic idle(int cycles);
        for (int i = 0; i < cycles; i++)
            step();
    endtask

    task automatic drain();
        int waited;
        predict_ready = 1'b1;
        lookup_valid = 1'b0;
        waited = 0;
        while ((items.size() > 0 || ack_req) && waited < 200) begin
            step();
            waited++;
        end
        if (waited >= 200)
            fail("port did not drain within 200 cycles");
        step();
    endtask

    // Send one lookup, optionally with a hand-written expectation
    task automatic send(bit [47:0] a);
        bit accepted;
        int waited;
        lookup_valid = 1'b1;
        lookup_addr = a;
        waited = 0;
        do begin
            accepted = lookup_ready;
            step();
            waited++;
        end while (!accepted && waited < 200);
        if (!accepted)
            fail("lookup not accepted within 200 cycles");
        lookup_valid = 1'b0;
        lookup_addr = {$urandom, $urandom};
        step();
    endtask

    task automatic send_expect(bit [47:0] a, bit hit, bit taken, int slot, int branch_type, int conf, bit [1:0] status, bit [47:0] next);
        directed_response = '0;
        directed_response.addr = next;
        directed_response.hit = hit;
        directed_response.taken = taken;
        directed_response.slot = 2'(slot);
        directed_response.branch_type = 2'(branch_type);
        directed_response.conf = 2'(conf);
        directed_response.status = status;
        directed_pending = 1'b1;
        send(a);
    endtask

    task automatic do_reset(int cycles);
        rst_n = 1'b0;
        idle(cycles);
        rst_n = 1'b1;
        idle(2);
    endtask

    task automatic section(string name);
        $display("[%0d] %s (errors so far %0d)", now, name, errors);
    endtask

    // Random set contents for the random run
    function automatic bit [63:0] random_descriptor(bit [20:0] tag);
        int start;
        int length;
        int slots;
        int offset;
        bit [15:0] offsets;
        bit [7:0] types;
        bit [63:0] d;
        int flip;
        start = $urandom_range(0, 15);
        length = $urandom_range(0, 15 - start);
        slots = $urandom_range(1, 4);
        offset = start;
        offsets = '0;
        types = '0;
        for (int k = 0; k < 4; k++) begin
            if (k < slots && offset <= start + length) begin
                offsets[4*k +: 4] = 4'(offset);
                types[2*k +: 2] = 2'($urandom);
                offset = offset + $urandom_range(1, 4);
            end else if (k < slots) begin
                slots = k;
            end
        end
        if ($urandom_range(0, 3) == 0)
            tag = tag ^ 21'(1 << $urandom_range(0, 20));
        d = descriptor(tag, start, length, slots, offsets, types, $urandom_range(0, slots - 1), $urandom_range(0, 3));
        if ($urandom_range(0, 7) == 0)
            d[63] = 1'b0;
        flip = $urandom_range(0, 1);
        if ($urandom_range(0, 15) == 0)
            d[flip] = !d[flip];
        return d;
    endfunction

    bit [47:0] pool [16];

    task automatic fill_random_table();
        bit [127:0] word;
        int flip;
        table_data.delete();
        for (int p = 0; p < 16; p++) begin
            pool[p] = {$urandom, $urandom} & 48'hFFFF_FFFF_FFC0;
            if (p == 0)
                pool[p] = 48'hFFFF_FFFF_FFC0;
            word = target_word(30'($urandom), 30'($urandom), 30'($urandom), 30'($urandom), 3'($urandom));
            flip = 31 * $urandom_range(0, 3) + 30;
            if ($urandom_range(0, 7) == 0)
                word[flip] = !word[flip];
            install(pool[p], random_descriptor(tag_of(pool[p])), random_descriptor(tag_of(pool[p])), random_descriptor(tag_of(pool[p])), random_descriptor(tag_of(pool[p])), word);
        end
    endtask

    // Stop a run that hangs
    initial begin
        #2000000;
        $display("LOOKUP UNIT FAIL: watchdog expired at cycle %0d", now);
        $fatal(1, "lookup unit test hung");
    end

    // Tests
    bit [47:0] region;
    bit [20:0] tag;
    bit [63:0] d_hit;
    bit [63:0] d_other;
    int accepted_count;
    int low_run;
    int reset_cycles;

    initial begin
        $display("Lookup port unit test, BANKS = %0d", BANKS);
        for (int s = 0; s < 4; s++)
            status_count[s] = 0;

        section("reset");
        rst_n = 1'b0;
        @(negedge clk);
        idle(8);
        rst_n = 1'b1;
        idle(3);
        if (!lookup_ready)
            fail("lookup_ready low after reset");

        // Hit, taken exit at, after and before the fetch offset
        section("hit and slot select");
        predict_ready = 1'b1;
        region = 48'h0000_A5A5_1200;
        tag = tag_of(region);
        d_hit = descriptor(tag, 2, 9, 3, {4'd0, 4'd9, 4'd6, 4'd3}, {2'd0, 2'd1, 2'd2, 2'd0}, 1, 2);
        install(region, d_hit, 64'b0, 64'b0, 64'b0, target_word(30'h2345_6789, 30'h0, 30'h0, 30'h0, 3'd0));
        send_expect(region | (4 << 2), 1, 1, 1, 2, 2, HIT, 48'h0000_8D15_9E24);
        send_expect(region | (6 << 2), 1, 1, 1, 2, 2, HIT, 48'h0000_8D15_9E24);
        send_expect(region | (7 << 2), 1, 0, 1, 2, 2, HIT, 48'h0000_A5A5_1230);
        send_expect(region | (2 << 2), 1, 1, 1, 2, 2, HIT, 48'h0000_8D15_9E24);
        drain();

        // Range edges: words 2 to 11 are covered
        section("range edges");
        send_expect(region | (1 << 2), 0, 0, 0, 0, 0, MISS, 48'h0000_A5A5_1240);
        send_expect(region | (11 << 2), 1, 0, 1, 2, 2, HIT, 48'h0000_A5A5_1230);
        send_expect(region | (12 << 2), 0, 0, 0, 0, 0, MISS, 48'h0000_A5A5_1240);
        send_expect((region ^ 48'h0001_0000) | (4 << 2), 0, 0, 0, 0, 0, MISS, 48'h0000_A5A4_1240);
        drain();

        // Confidence below two never takes the exit
        section("confidence");
        region = 48'h0000_0303_4440;
        tag = tag_of(region);
        install(region, descriptor(tag, 0, 15, 2, {8'd0, 4'd9, 4'd5}, {4'd0, 2'd3, 2'd1}, 0, 1), 64'b0, 64'b0, 64'b0, target_word(30'h1111_1111, 30'h0, 30'h0, 30'h0, 3'd0));
        send_expect(region | (3 << 2), 1, 0, 0, 1, 1, HIT, 48'h0000_0303_4480);
        install(region, descriptor(tag, 0, 15, 2, {8'd0, 4'd9, 4'd5}, {4'd0, 2'd3, 2'd1}, 1, 3), 64'b0, 64'b0, 64'b0, target_word(30'h1111_1111, 30'h0, 30'h0, 30'h0, 3'd0));
        send_expect(region | (9 << 2), 1, 1, 1, 3, 3, HIT, 48'h0000_4444_4444);
        install(region, descriptor(tag, 0, 15, 2, {8'd0, 4'd9, 4'd5}, {4'd0, 2'd3, 2'd1}, 1, 0), 64'b0, 64'b0, 64'b0, target_word(30'h1111_1111, 30'h0, 30'h0, 30'h0, 3'd0));
        send_expect(region | (9 << 2), 1, 0, 1, 3, 0, HIT, 48'h0000_0303_4480);
        drain();

        // Fall-through that carries into the next region
        section("fall-through carry");
        region = 48'h7FFF_FFFF_FFC0;
        tag = tag_of(region);
        install(region, descriptor(tag, 4, 11, 1, {12'd0, 4'd5}, {6'd0, 2'd2}, 0, 2), 64'b0, 64'b0, 64'b0, target_word(30'h0, 30'h0, 30'h0, 30'h0, 3'd0));
        send_expect(region | (8 << 2), 1, 0, 0, 2, 2, HIT, 48'h8000_0000_0000);
        send_expect(region | (3 << 2), 0, 0, 0, 0, 0, MISS, 48'h8000_0000_0000);
        region = 48'h0000_7FFF_FFC0;
        tag = tag_of(region);
        install(region, descriptor(tag, 0, 15, 1, {12'd0, 4'd5}, {6'd0, 2'd2}, 0, 3), 64'b0, 64'b0, 64'b0, target_word(30'h0, 30'h0, 30'h0, 30'h0, 3'd0));
        send_expect(region | (6 << 2), 1, 0, 0, 2, 3, HIT, 48'h0000_8000_0000);
        region = 48'h0000_1234_5600;
        tag = tag_of(region);
        install(region, descriptor(tag, 2, 3, 1, {12'd0, 4'd3}, {6'd0, 2'd1}, 0, 2), 64'b0, 64'b0, 64'b0, target_word(30'h0, 30'h0, 30'h0, 30'h0, 3'd0));
        send_expect(region | (4 << 2), 1, 0, 0, 1, 2, HIT, 48'h0000_1234_5618);
        send_expect(48'h0000_0012_7F84, 0, 0, 0, 0, 0, MISS, 48'h0000_0012_7FC0);
        send_expect(48'h0000_8000_0000, 0, 0, 0, 0, 0, MISS, 48'h0000_8000_0040);
        drain();

        // Lowest matching way wins; way 0 matches the tag but not the range
        section("lowest way and disabled ways");
        region = 48'h0000_5555_0A80;
        tag = tag_of(region);
        d_other = descriptor(tag, 8, 7, 1, {12'd0, 4'd9}, {6'd0, 2'd0}, 0, 2);
        install(region, d_other, descriptor(tag, 0, 7, 1, {12'd0, 4'd6}, {6'd0, 2'd1}, 0, 2), descriptor(tag ^ 21'h1, 0, 15, 1, {12'd0, 4'd6}, {6'd0, 2'd2}, 0, 2), descriptor(tag, 2, 5, 1, {12'd0, 4'd7}, {6'd0, 2'd3}, 0, 3), target_word(30'h0000_0100, 30'h0000_0200, 30'h0000_0300, 30'h0000_0400, 3'd5));
        send_expect(region | (3 << 2), 1, 1, 0, 1, 2, HIT, 48'h0000_0000_0800);
        drain();
        way_disable = 4'b0010;
        send_expect(region | (3 << 2), 1, 1, 0, 3, 3, HIT, 48'h0000_0000_1000);
        drain();
        way_disable = 4'b1010;
        send_expect(region | (3 << 2), 0, 0, 0, 0, 0, MISS, 48'h0000_5555_0AC0);
        send_expect(region | (9 << 2), 1, 1, 0, 0, 2, HIT, 48'h0000_0000_0400);
        drain();
        way_disable = 4'b1111;
        send_expect(region | (9 << 2), 0, 0, 0, 0, 0, MISS, 48'h0000_5555_0AC0);
        drain();
        way_disable = 4'b0000;

        // A parity error in the chosen way gives a miss; one elsewhere does not matter
        section("parity");
        d_hit = descriptor(tag, 0, 7, 1, {12'd0, 4'd6}, {6'd0, 2'd1}, 0, 2);
        install(region, d_other, d_hit ^ 64'h2, d_hit, d_hit, target_word(30'h0000_0100, 30'h0000_0200, 30'h0000_0300, 30'h0000_0400, 3'd5));
        send_expect(region | (3 << 2), 0, 0, 0, 0, 0, MISS, 48'h0000_5555_0AC0);
        install(region, d_other, d_hit ^ 64'h1, d_hit, d_hit, target_word(30'h0000_0100, 30'h0000_0200, 30'h0000_0300, 30'h0000_0400, 3'd5));
        send_expect(region | (3 << 2), 0, 0, 0, 0, 0, MISS, 48'h0000_5555_0AC0);
        install(region, d_other, d_hit ^ 64'h0000_0000_0800_0000, d_hit, d_hit, target_word(30'h0000_0100, 30'h0000_0200, 30'h0000_0300, 30'h0000_0400, 3'd5));
        send_expect(region | (3 << 2), 0, 0, 0, 0, 0, MISS, 48'h0000_5555_0AC0);
        install(region, d_other, d_hit, d_hit, d_hit, target_word(30'h0000_0100, 30'h0000_0200, 30'h0000_0300, 30'h0000_0400, 3'd5) ^ (128'h1 << 31));
        send_expect(region | (3 << 2), 0, 0, 0, 0, 0, MISS, 48'h0000_5555_0AC0);
        install(region, d_other ^ 64'h2, d_hit, d_hit ^ 64'h1, d_hit, target_word(30'h0000_0100, 30'h0000_0200, 30'h0000_0300, 30'h0000_0400, 3'd5) ^ (128'h1 << 62) ^ (128'h1 << 127));
        send_expect(region | (3 << 2), 1, 1, 0, 1, 2, HIT, 48'h0000_0000_0800);
        drain();

        // Bank conflict and disabled lookups answer with the next region
        section("conflict and disabled status");
        deny = 1'b1;
        send_expect(region | (3 << 2), 0, 0, 0, 0, 0, CONFLICT, 48'h0000_5555_0AC0);
        deny = 1'b0;
        enable = 1'b0;
        send_expect(region | (3 << 2), 0, 0, 0, 0, 0, DISABLED, 48'h0000_5555_0AC0);
        enable = 1'b1;
        walk_active = 1'b1;
        send_expect(48'hFFFF_FFFF_FFFC, 0, 0, 0, 0, 0, DISABLED, 48'h0000_0000_0000);
        walk_active = 1'b0;
        drain();

        // Back to back lookups at full rate with the consumer always ready
        section("full rate");
        ready_low_cycles = 0;
        lookup_valid = 1'b1;
        for (int i = 0; i < 40; i++) begin
            lookup_addr = region | 48'(($urandom_range(0, 15)) << 2);
            deny = $urandom_range(0, 3) == 0;
            step();
        end
        deny = 1'b0;
        if (ready_low_cycles != 0)
            fail($sformatf("lookup_ready fell %0d times at full rate", ready_low_cycles));
        drain();

        // Credits: the consumer stalls for long stretches
        section("credits");
        lookup_valid = 1'b1;
        predict_ready = 1'b0;
        accepted_count = 0;
        for (int i = 0; i < 40; i++) begin
            lookup_addr = region | 48'(($urandom_range(0, 15)) << 2);
            if (lookup_ready)
                accepted_count++;
            step();
        end
        if (accepted_count != 6)
            fail($sformatf("%0d lookups accepted while the consumer stalled, expected 6", accepted_count));
        for (int round = 0; round < 6; round++) begin
            predict_ready = 1'b1;
            step();
            predict_ready = 1'b0;
            for (int i = 0; i < 25; i++) begin
                lookup_addr = region | 48'(($urandom_range(0, 15)) << 2);
                step();
            end
        end
        for (int i = 0; i < 200; i++) begin
            predict_ready = (i / 17) % 2 == 1;
            lookup_valid = $urandom_range(0, 3) != 0;
            lookup_addr = region | 48'(($urandom_range(0, 15)) << 2);
            step();
        end
        drain();

        // Acknowledgement slot into an idle port and into streaming lookups
        section("acknowledgement slot");
        ack_req = 1'b1;
        ack_opcode = 2'd2;
        idle(2);
        if (ack_req)
            fail("acknowledgement slot not taken at once in an idle port");
        drain();
        ready_low_cycles = 0;
        lookup_valid = 1'b1;
        for (int i = 0; i < 30; i++) begin
            lookup_addr = region | 48'(($urandom_range(0, 15)) << 2);
            if (i == 10) begin
                ack_req = 1'b1;
                ack_opcode = 2'd1;
            end
            step();
        end
        if (ready_low_cycles != 1)
            fail($sformatf("lookup_ready low for %0d cycles around one acknowledgement", ready_low_cycles));
        predict_ready = 1'b0;
        for (int i = 0; i < 12; i++) begin
            lookup_addr = region | 48'(($urandom_range(0, 15)) << 2);
            step();
        end
        ack_req = 1'b1;
        ack_opcode = 2'd3;
        idle(10);
        if (!ack_req)
            fail("acknowledgement slot taken with every credit in use");
        predict_ready = 1'b1;
        step();
        predict_ready = 1'b0;
        idle(3);
        if (ack_req)
            fail("acknowledgement slot not taken after a credit returned");
        lookup_valid = 1'b0;
        drain();

        // Flush at every stage, at the acceptance edge, with and without a waiting consumer
        section("flush at each stage");
        for (int ready_mode = 0; ready_mode < 2; ready_mode++) begin
            for (int delay = 0; delay < 9; delay++) begin
                predict_ready = ready_mode == 1;
                lookup_valid = 1'b1;
                lookup_addr = region | (3 << 2);
                if (delay == 0)
                    flush_fire = 1'b1;
                step();
                flush_fire = 1'b0;
                lookup_valid = 1'b0;
                for (int i = 1; i < delay; i++)
                    step();
                if (delay > 0) begin
                    flush_fire = 1'b1;
                    step();
                    flush_fire = 1'b0;
                end
                idle(8);
                drain();
            end
        end

        // Flush a full pipeline with acknowledgements in between
        section("flush with acknowledgements");
        for (int delay = 0; delay < 12; delay++) begin
            predict_ready = 1'b0;
            lookup_valid = 1'b1;
            for (int i = 0; i < 12; i++) begin
                lookup_addr = region | 48'(($urandom_range(0, 15)) << 2);
                if (i == 1 || i == 4) begin
                    ack_req = 1'b1;
                    ack_opcode = 2'(i);
                end
                if (i == delay)
                    flush_fire = 1'b1;
                predict_ready = (i % 3) == 2;
                step();
                flush_fire = 1'b0;
            end
            lookup_valid = 1'b0;
            predict_ready = 1'b0;
            idle(4);
            flush_fire = 1'b1;
            predict_ready = 1'b1;
            step();
            flush_fire = 1'b0;
            drain();
        end
        predict_ready = 1'b0;
        for (int i = 0; i < 6; i++) begin
            lookup_valid = i % 2 == 0;
            ack_req = i % 2 == 1;
            ack_opcode = 2'(i);
            step();
        end
        lookup_valid = 1'b0;
        idle(8);
        flush_fire = 1'b1;
        step();
        flush_fire = 1'b0;
        drain();

        // Six waiting acknowledgements, flushed with and without a pop at the same edge
        section("flush of six acknowledgements");
        for (int with_pop = 0; with_pop < 2; with_pop++) begin
            predict_ready = 1'b0;
            for (int k = 0; k < 6; k++) begin
                ack_req = 1'b1;
                ack_opcode = 2'(k);
                while (ack_req)
                    step();
            end
            idle(6);
            flush_fire = 1'b1;
            predict_ready = with_pop == 1;
            step();
            flush_fire = 1'b0;
            predict_ready = 1'b0;
            idle(3);
            drain();
        end

        // A seventh acknowledgement waits through a flush, which frees a credit only with a pop
        section("acknowledgement waiting at a flush");
        for (int with_pop = 0; with_pop < 2; with_pop++) begin
            predict_ready = 1'b0;
            for (int k = 0; k < 6; k++) begin
                ack_req = 1'b1;
                ack_opcode = 2'(k);
                while (ack_req)
                    step();
            end
            ack_req = 1'b1;
            ack_opcode = 2'd1;
            idle(6);
            flush_fire = 1'b1;
            predict_ready = with_pop == 1;
            step();
            flush_fire = 1'b0;
            predict_ready = 1'b0;
            idle(3);
            if (with_pop == 0 && !ack_req)
                fail("acknowledgement slot taken at a flush with every credit in use");
            drain();
        end

        // Random traffic with every event mixed in
        section("random traffic");
        fill_random_table();
        for (int i = 0; i < 20000; i++) begin
            if (i % 500 == 0) begin
                low_run = $urandom_range(0, 3);
                if ($urandom_range(0, 3) == 0)
                    fill_random_table();
            end
            if ($urandom_range(0, 1999) == 0)
                seed = 8'($urandom);
            lookup_valid = $urandom_range(0, 9) < 7;
            lookup_addr = pool[$urandom_range(0, 15)] | 48'($urandom_range(0, 63));
            if ($urandom_range(0, 9) == 0)
                lookup_addr = {$urandom, $urandom};
            case (low_run)
                0: predict_ready = 1'b1;
                1: predict_ready = $urandom_range(0, 1);
                2: predict_ready = $urandom_range(0, 9) == 0;
                default: predict_ready = (i / 40) % 2 == 0;
            endcase
            flush_fire = $urandom_range(0, 49) == 0 && rst_q;
            deny = $urandom_range(0, 4) == 0;
            if (enable ? $urandom_range(0, 399) == 0 : $urandom_range(0, 9) == 0)
                enable = !enable;
            if (walk_active ? $urandom_range(0, 19) == 0 : $urandom_range(0, 599) == 0)
                walk_active = !walk_active;
            if ($urandom_range(0, 99) == 0)
                way_disable = 4'($urandom) & 4'($urandom);
            if (!ack_req && rst_n && rst_q && $urandom_range(0, 39) == 0) begin
                ack_req = 1'b1;
                ack_opcode = 2'($urandom);
            end
            other_select = BB'($urandom);
            if (rst_n && $urandom_range(0, 2999) == 0) begin
                rst_n = 1'b0;
                ack_req = 1'b0;
                reset_cycles = 0;
            end else if (!rst_n) begin
                reset_cycles++;
                if (reset_cycles >= 8 && $urandom_range(0, 3) == 0)
                    rst_n = 1'b1;
            end
            step();
        end
        rst_n = 1'b1;
        enable = 1'b1;
        walk_active = 1'b0;
        flush_fire = 1'b0;
        drain();

        // Reset in mid-traffic and an access right after it
        section("reset in traffic");
        lookup_valid = 1'b1;
        predict_ready = 1'b0;
        lookup_addr = region | (3 << 2);
        idle(5);
        do_reset(8);
        lookup_addr = region | (9 << 2);
        idle(6);
        drain();

        $display("responses: %0d lookups (hit %0d, miss %0d, conflict %0d, disabled %0d, taken %0d), %0d acknowledgements, %0d killed by flush, at most %0d outstanding",
                 popped_lookups, status_count[0], status_count[1], status_count[2], status_count[3], taken_count, popped_acks, killed, max_outstanding);
        if (max_outstanding > 6)
            fail("more than six responses outstanding");
        if (errors != 0) begin
            $display("LOOKUP UNIT FAIL: %0d errors", errors);
            $fatal(1, "lookup unit test failed");
        end
        $display("LOOKUP UNIT PASS");
        $finish;
    end

endmodule
