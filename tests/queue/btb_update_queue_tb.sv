// Update queue and configuration unit testbench
`timescale 1ns / 1ps

module btb_update_queue_tb;

    parameter BANKS = 4;
    parameter SEED = 1;
    localparam BB = (BANKS == 4) ? 2 : 1;

    typedef struct packed {
        bit        kind;
        bit        port;
        bit [47:0] addr;
        bit [3:0]  start;
        bit [1:0]  branch_type;
        bit        taken;
        bit [47:0] target;
        bit [31:0] sequence_number;
    } update_t;

    typedef struct packed {
        bit [3:0]  entry;
        bit [1:0]  repeat_count;
        bit [47:2] addr;
        bit [3:0]  start;
        bit [1:0]  branch_type;
        bit        taken;
        bit [31:2] target;
        bit [7:0]  countdown;
    } flight_t;

    // Clock and reset
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg rst_q = 1'b0;
    wire rst = !rst_q;

    always #5 clk = !clk;

    always @(posedge clk) begin
        rst_q <= rst_n;
    end

    // Update sources
    reg        update_valid [2];
    reg        update_kind [2];
    reg [47:0] update_addr [2];
    reg [3:0]  update_start [2];
    reg [1:0]  update_type [2];
    reg        update_taken [2];
    reg [47:0] update_target [2];
    wire       update_ready [2];

    // Bank models
    reg [BANKS-1:0]    disp_ready;
    reg [BANKS-1:0]    done_valid;
    reg [4*BANKS-1:0]  done_entry;
    reg [BANKS-1:0]    done_requeue;
    reg [BANKS-1:0]    done_write;
    reg [16*BANKS-1:0] cancel_mask;
    reg [BANKS-1:0]    busy;
    reg [1:0]          ack_taken;

    wire [BANKS-1:0]    disp_valid;
    wire [4*BANKS-1:0]  disp_entry;
    wire [46*BANKS-1:0] disp_addr;
    wire [4*BANKS-1:0]  disp_start;
    wire [2*BANKS-1:0]  disp_type;
    wire [BANKS-1:0]    disp_taken;
    wire [30*BANKS-1:0] disp_target;
    wire [2*BANKS-1:0]  disp_repeat;

    wire       cfg_valid;
    wire [1:0] cfg_opcode;
    wire       cfg_taken;
    wire [7:0] cfg_operand;
    wire       cfg_port;
    wire       cfg_done;
    wire       enable;
    wire [3:0] way_disable;
    wire [7:0] seed;
    wire       walk_valid;
    wire [7:0] walk_set;
    wire [1:0] ack_req;
    wire [1:0] ack_opcode;

    btb_update_queue #(.BANKS(BANKS)) u_queue (
        .clk(clk),
        .rst(rst),
        .rst_n(rst_n),
        .rst_q(rst_q),
        .scan_en(1'b0),
        .update0_valid(update_valid[0]),
        .update0_kind(update_kind[0]),
        .update0_addr(update_addr[0]),
        .update0_start(update_start[0]),
        .update0_type(update_type[0]),
        .update0_taken(update_taken[0]),
        .update0_target(update_target[0]),
        .update0_ready(update_ready[0]),
        .update1_valid(update_valid[1]),
        .update1_kind(update_kind[1]),
        .update1_addr(update_addr[1]),
        .update1_start(update_start[1]),
        .update1_type(update_type[1]),
        .update1_taken(update_taken[1]),
        .update1_target(update_target[1]),
        .update1_ready(update_ready[1]),
        .disp_valid(disp_valid),
        .disp_entry(disp_entry),
        .disp_addr(disp_addr),
        .disp_start(disp_start),
        .disp_type(disp_type),
        .disp_taken(disp_taken),
        .disp_target(disp_target),
        .disp_repeat(disp_repeat),
        .disp_ready(disp_ready),
        .done_valid(done_valid),
        .done_entry(done_entry),
        .done_requeue(done_requeue),
        .done_write(done_write),
        .cancel_mask(cancel_mask),
        .busy(busy),
        .walk_active(walk_valid),
        .cfg_valid(cfg_valid),
        .cfg_opcode(cfg_opcode),
        .cfg_taken(cfg_taken),
        .cfg_operand(cfg_operand),
        .cfg_port(cfg_port),
        .cfg_done(cfg_done)
    );

    btb_config u_config (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .cfg_valid(cfg_valid),
        .cfg_opcode(cfg_opcode),
        .cfg_taken(cfg_taken),
        .cfg_operand(cfg_operand),
        .cfg_port(cfg_port),
        .cfg_done(cfg_done),
        .enable(enable),
        .way_disable(way_disable),
        .seed(seed),
        .walk_valid(walk_valid),
        .walk_set(walk_set),
        .ack_req(ack_req),
        .ack_opcode(ack_opcode),
        .ack_taken(ack_taken)
    );

    // Bench state
    integer  errors = 0;
    integer  cycle = 0;
    bit [31:0] next_sequence = 1;
    update_t expected [BANKS][$];
    update_t packets [$];
    update_t applied_packets [$];
    flight_t flight [BANKS][$];
    flight_t dispatch_log [BANKS][$];
    integer  applications = 0;
    integer  coalesced_dispatches = 0;
    integer  splits = 0;
    integer  accepted_updates = 0;
    integer  acks = 0;
    integer  walks = 0;
    integer  walk_cycles = 0;

    // Knobs
    integer  split_percent = 0;
    integer  ready_percent = 70;
    integer  packet_percent = 0;
    integer  walk_packet_percent = 0;
    bit      hold_banks = 1'b0;
    bit      random_traffic = 1'b0;

    // Bank model state
    integer  split_phase [BANKS];
    integer  split_wait [BANKS];
    bit      need_requeue [BANKS];
    bit [3:0] requeue_entry [BANKS];
    flight_t split_record [BANKS];

    // Expected settings
    bit       expect_enable = 1'b1;
    bit [3:0] expect_way_disable = 4'h0;
    bit [7:0] expect_seed = 8'h00;
    bit       ready_allowed = 1'b0;
    integer   ack_delay [2];
    bit       walk_expected = 1'b0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors > 20) begin
            $display("QUEUE UNIT FAIL");
            $finish;
        end
    endtask

    function automatic bit [BB-1:0] bank_of(input bit [47:0] addr);
        return addr[6 +: BB];
    endfunction

    function automatic bit same_branch(input update_t u, input flight_t f);
        return (u.addr[47:2] == f.addr) && (u.start == f.start) && (u.branch_type == f.branch_type) && (u.taken == f.taken) && (u.target[31:2] == f.target);
    endfunction

    // Apply n applications of a dispatched entry
    task automatic apply_entry(input integer bank, input flight_t f, input integer count);
        update_t u;
        for (int k = 0; k < count; k++) begin
            if (expected[bank].size() == 0) begin
                fail($sformatf("bank %0d applied entry %0d with nothing expected", bank, f.entry));
                return;
            end
            u = expected[bank].pop_front();
            if (!same_branch(u, f)) begin
                fail($sformatf("bank %0d applied %h, expected %h (sequence %0d)", bank, f.addr, u.addr[47:2], u.sequence_number));
            end
            foreach (packets[p]) begin
                if (packets[p].sequence_number < u.sequence_number) begin
                    fail($sformatf("update %0d applied ahead of packet %0d", u.sequence_number, packets[p].sequence_number));
                end
            end
            applications = applications + 1;
        end
    endtask

    // Clear the bench at reset
    task automatic clear_bench();
        for (int bank = 0; bank < BANKS; bank++) begin
            expected[bank].delete();
            flight[bank].delete();
            split_phase[bank] = 0;
            split_wait[bank] = 0;
            need_requeue[bank] = 1'b0;
        end
        packets.delete();
        applied_packets.delete();
        disp_ready <= '0;
        done_valid <= '0;
        done_requeue <= '0;
        done_write <= '0;
        cancel_mask <= '0;
        busy <= '0;
        ack_taken <= 2'b00;
        ack_delay[0] = 0;
        ack_delay[1] = 0;
        expect_enable = 1'b1;
        expect_way_disable = 4'h0;
        expect_seed = 8'h00;
        walk_expected = 1'b1;
    endtask

    // Pick a branch from a small pool so that repeats are common
    function automatic update_t random_branch();
        update_t u;
        bit [2:0] pick;
        bit [5:0] other;
        pick = $urandom_range(0, 7);
        other = ($urandom_range(0, 3) == 0) ? 6'd1 : 6'd0;
        u = '0;
        u.addr = {16'h0000, 13'h0800, pick, 5'd0, pick, pick[1:0], pick, 1'b1, 2'b00};
        u.start = $urandom_range(0, 1) ? 4'h0 : 4'h2;
        u.branch_type = pick[1:0];
        u.taken = ($urandom_range(0, 3) != 0);
        u.target = {32'h0000_1000, 5'd0, pick, other, 2'b00};
        return u;
    endfunction

    function automatic update_t random_packet();
        update_t u;
        u = '0;
        u.kind = 1'b1;
        u.addr = {$urandom, $urandom};
        if ($urandom_range(0, 99) < walk_packet_percent) begin
            u.branch_type = $urandom_range(2, 3);
        end else begin
            u.branch_type = $urandom_range(0, 1);
        end
        u.taken = ($urandom_range(0, 3) != 0);
        u.target = {$urandom, $urandom};
        return u;
    endfunction

    // Drive one update source
    task automatic offer(input integer port, input update_t u);
        update_valid[port] <= 1'b1;
        update_kind[port] <= u.kind;
        update_addr[port] <= u.addr;
        update_start[port] <= u.start;
        update_type[port] <= u.branch_type;
        update_taken[port] <= u.taken;
        update_target[port] <= u.target;
    endtask

    task automatic record_accept(input integer port);
        update_t u;
        u.kind = update_kind[port];
        u.port = port;
        u.addr = update_addr[port];
        u.start = update_start[port];
        u.branch_type = update_type[port];
        u.taken = update_taken[port];
        u.target = update_target[port];
        u.sequence_number = next_sequence;
        next_sequence = next_sequence + 1;
        accepted_updates = accepted_updates + 1;
        if (u.kind) begin
            packets.push_back(u);
        end else begin
            expected[bank_of(u.addr)].push_back(u);
        end
    endtask

    // Model every bank, the lookup ports' acknowledgement slots and the checks
    always @(posedge clk) begin
        cycle = cycle + 1;

        // Check readies
        if (update_ready[0] !== update_ready[1]) begin
            fail("update readies differ");
        end
        if (!ready_allowed && update_ready[0]) begin
            fail("update ready high in reset");
        end
        ready_allowed <= rst_n & rst_q;

        // Record accepted updates, update 0 first
        for (int port = 0; port < 2; port++) begin
            if (update_valid[port] && update_ready[port]) begin
                record_accept(port);
                update_valid[port] <= 1'b0;
            end
        end

        if (rst) begin
            clear_bench();
        end else begin
            // Check the walk
            if (walk_valid) begin
                walk_cycles = walk_cycles + 1;
                if (!walk_expected) begin
                    fail("walk without a reason");
                end
                if (walk_set == 8'hff) begin
                    walks = walks + 1;
                    walk_expected = 1'b0;
                end
                if (|(disp_valid & disp_ready)) begin
                    fail("dispatch during the walk");
                end
            end

            // Check a packet when it is applied
            if (u_config.apply) begin
                update_t p;
                if (packets.size() == 0) begin
                    fail("packet applied that was never accepted");
                end else begin
                    p = packets.pop_front();
                    if (cfg_opcode != p.branch_type || cfg_port != p.port) begin
                        fail("packet opcode or port differs");
                    end
                    if (cfg_operand != p.target[7:0]) begin
                        fail($sformatf("packet operand %h, expected %h", cfg_operand, p.target[7:0]));
                    end
                    for (int bank = 0; bank < BANKS; bank++) begin
                        if (expected[bank].size() != 0 && expected[bank][0].sequence_number < p.sequence_number) begin
                            fail($sformatf("packet %0d applied ahead of update %0d", p.sequence_number, expected[bank][0].sequence_number));
                        end
                        if (flight[bank].size() != 0 || busy[bank]) begin
                            fail("packet applied while a bank is busy");
                        end
                    end
                    case (p.branch_type)
                        2'd0: expect_enable = p.taken;
                        2'd1: expect_way_disable = p.target[3:0];
                        2'd2: begin
                            if (p.target[7:0] != expect_seed) begin
                                walk_expected = 1'b1;
                            end
                            expect_seed = p.target[7:0];
                        end
                        default: walk_expected = 1'b1;
                    endcase
                    applied_packets.push_back(p);
                end
            end

            // Take acknowledgements
            for (int port = 0; port < 2; port++) begin
                if (ack_taken[port]) begin
                    ack_taken[port] <= 1'b0;
                end else if (ack_req[port]) begin
                    if (walk_valid) begin
                        fail("acknowledgement during the walk");
                    end
                    if (ack_delay[port] == 0) begin
                        update_t p;
                        ack_taken[port] <= 1'b1;
                        ack_delay[port] = $urandom_range(0, 3);
                        acks = acks + 1;
                        if (applied_packets.size() == 0) begin
                            fail("acknowledgement without a packet");
                        end else begin
                            p = applied_packets.pop_front();
                            if (ack_opcode != p.branch_type || p.port != port) begin
                                fail("acknowledgement opcode or port differs");
                            end
                            if (enable != expect_enable || way_disable != expect_way_disable || seed != expect_seed) begin
                                fail("settings differ after a packet");
                            end
                        end
                    end else begin
                        ack_delay[port] = ack_delay[port] - 1;
                    end
                end
            end

            for (int bank = 0; bank < BANKS; bank++) begin
                flight_t f;
                bit done_now;
                bit requeue_now;
                bit [15:0] cancel_now;

                // Take a dispatch
                if (disp_valid[bank] && disp_ready[bank]) begin
                    f.entry = disp_entry[4*bank +: 4];
                    f.repeat_count = disp_repeat[2*bank +: 2];
                    f.addr = disp_addr[46*bank +: 46];
                    f.start = disp_start[4*bank +: 4];
                    f.branch_type = disp_type[2*bank +: 2];
                    f.taken = disp_taken[bank];
                    f.target = disp_target[30*bank +: 30];
                    f.countdown = $urandom_range(1, 5);
                    if (f.addr[6 +: BB] != bank) begin
                        fail($sformatf("bank %0d took an entry of another bank", bank));
                    end
                    // Coalescing may raise the count of a requeued entry again, never lower it
                    if (need_requeue[bank]) begin
                        if (f.entry != requeue_entry[bank] || f.repeat_count < split_record[bank].repeat_count - 2'd1) begin
                            fail($sformatf("bank %0d expected requeued entry %0d, got %0d with repeat %0d", bank, requeue_entry[bank], f.entry, f.repeat_count));
                        end
                        need_requeue[bank] = 1'b0;
                    end
                    foreach (flight[bank][k]) begin
                        if (flight[bank][k].entry == f.entry) begin
                            fail($sformatf("bank %0d got entry %0d again while it is in flight", bank, f.entry));
                        end
                    end
                    if (split_phase[bank] != 0 && split_record[bank].entry == f.entry) begin
                        fail($sformatf("bank %0d got entry %0d again before its requeue", bank, f.entry));
                    end
                    if (f.repeat_count != 0) begin
                        coalesced_dispatches = coalesced_dispatches + 1;
                    end
                    flight[bank].push_back(f);
                    dispatch_log[bank].push_back(f);
                end

                // Decide the next cycle of this bank
                done_now = 1'b0;
                requeue_now = 1'b0;
                cancel_now = 16'h0000;
                if (split_phase[bank] == 1) begin
                    // Cancel every younger entry the cycle after a split that owes repeats
                    for (int k = 0; k < flight[bank].size(); k++) begin
                        cancel_now[flight[bank][k].entry] = 1'b1;
                    end
                    flight[bank].delete();
                    split_phase[bank] = 2;
                end else if (split_phase[bank] == 2) begin
                    if (split_wait[bank] == 0) begin
                        done_now = 1'b1;
                        requeue_now = 1'b1;
                        split_phase[bank] = 0;
                        need_requeue[bank] = 1'b1;
                        requeue_entry[bank] = split_record[bank].entry;
                        apply_entry(bank, split_record[bank], 1);
                        splits = splits + 1;
                    end else begin
                        split_wait[bank] = split_wait[bank] - 1;
                    end
                end else if (flight[bank].size() != 0) begin
                    if (flight[bank][0].countdown > 1) begin
                        flight[bank][0].countdown = flight[bank][0].countdown - 1;
                    end else begin
                        f = flight[bank].pop_front();
                        if (f.repeat_count != 0 && $urandom_range(0, 99) < split_percent) begin
                            split_record[bank] = f;
                            split_phase[bank] = 1;
                            split_wait[bank] = $urandom_range(0, 2);
                        end else begin
                            done_now = 1'b1;
                            apply_entry(bank, f, f.repeat_count + 1);
                        end
                    end
                end

                done_valid[bank] <= done_now;
                done_requeue[bank] <= requeue_now;

                // Mark most plain completions as writes and the rest as M steps with nothing to write
                done_write[bank] <= done_now & !requeue_now & ($urandom_range(0, 99) < 80);
                done_entry[4*bank +: 4] <= requeue_now ? split_record[bank].entry : f.entry;
                cancel_mask[16*bank +: 16] <= cancel_now;
                busy[bank] <= (flight[bank].size() != 0) || (split_phase[bank] != 0) || done_now;
                disp_ready[bank] <= !hold_banks && (split_phase[bank] == 0) && !requeue_now && ($urandom_range(0, 99) < ready_percent);
            end

            // Offer random traffic
            if (random_traffic) begin
                for (int port = 0; port < 2; port++) begin
                    if (!(update_valid[port] && !update_ready[port]) && $urandom_range(0, 99) < 60) begin
                        if ($urandom_range(0, 99) < packet_percent) begin
                            offer(port, random_packet());
                        end else begin
                            offer(port, random_branch());
                        end
                    end
                end
            end
        end
    end

    task automatic wait_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    task automatic do_reset(input integer length);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(length);
        rst_n = 1'b1;
    endtask

    task automatic stop_offers();
        @(negedge clk);
        update_valid[0] = 1'b0;
        update_valid[1] = 1'b0;
    endtask

    task automatic wait_idle();
        integer limit;
        bit idle;
        limit = 0;
        while (limit < 5000) begin
            @(negedge clk);
            idle = !walk_valid && !update_valid[0] && !update_valid[1] && (packets.size() == 0) && (applied_packets.size() == 0) && (ack_req == 2'b00) && !cfg_done;
            for (int bank = 0; bank < BANKS; bank++) begin
                idle = idle && (expected[bank].size() == 0) && (flight[bank].size() == 0) && !busy[bank] && !need_requeue[bank];
            end
            if (idle && u_queue.occupied_count == 0) begin
                return;
            end
            limit = limit + 1;
        end
        fail("queue did not drain");
    endtask

    // Send one update on a port and wait until it is taken
    task automatic send(input integer port, input update_t u);
        @(negedge clk);
        offer(port, u);
        do begin
            @(negedge clk);
        end while (update_valid[port]);
    endtask

    function automatic update_t branch_at(input bit [47:0] addr, input bit [47:0] target);
        update_t u;
        u = '0;
        u.addr = addr;
        u.start = 4'h0;
        u.branch_type = 2'd1;
        u.taken = 1'b1;
        u.target = target;
        return u;
    endfunction

    function automatic update_t packet_of(input bit [1:0] opcode, input bit taken, input bit [47:0] operand);
        update_t u;
        u = '0;
        u.kind = 1'b1;
        u.branch_type = opcode;
        u.taken = taken;
        u.target = operand;
        return u;
    endfunction

    localparam [47:0] ADDRESS_A = 48'h0000_3000_0044;
    localparam [47:0] ADDRESS_C = 48'h0000_3100_0088;

    update_t a;
    update_t c;
    integer taken_before;
    integer bank_a;
    integer bank_c;

    initial begin
        void'($urandom(SEED));
        rst_n = 1'b0;
        update_valid[0] = 1'b0;
        update_valid[1] = 1'b0;
        disp_ready = '0;
        done_valid = '0;
        done_requeue = '0;
        done_write = '0;
        done_entry = '0;
        cancel_mask = '0;
        busy = '0;
        ack_taken = 2'b00;
        bank_a = ADDRESS_A[6 +: BB];
        bank_c = ADDRESS_C[6 +: BB];

        $display("queue unit: BANKS=%0d seed %0d", BANKS, SEED);

        // Reset, then fill the queue while the walk holds dispatch
        do_reset(8);
        do begin
            @(negedge clk);
        end while (!update_ready[0]);
        taken_before = accepted_updates;
        for (int k = 0; k < 24; k++) begin
            if (!update_valid[0]) offer(0, branch_at({32'h0, 16'h1000 + 16'h0100 * k[15:0]}, 48'h2000));
            if (!update_valid[1]) offer(1, branch_at({32'h0, 16'h1040 + 16'h0100 * k[15:0]}, 48'h2000));
            @(negedge clk);
        end
        update_valid[0] = 1'b0;
        update_valid[1] = 1'b0;
        if (accepted_updates - taken_before != 16) begin
            fail($sformatf("queue took %0d updates, expected 16", accepted_updates - taken_before));
        end
        if (update_ready[0]) begin
            fail("ready high with a full queue");
        end
        if (!walk_valid) begin
            fail("walk over too early");
        end
        $display("fill: %0d updates taken while the walk ran", accepted_updates - taken_before);
        wait_idle();
        if (walks != 1 || walk_cycles != 256) begin
            fail($sformatf("reset walk ran %0d cycles", walk_cycles));
        end
        $display("reset walk and drain done at cycle %0d", cycle);

        // Coalesce five equal updates on one port behind held banks
        hold_banks = 1'b1;
        wait_cycles(2);
        for (int bank = 0; bank < BANKS; bank++) dispatch_log[bank].delete();
        a = branch_at(ADDRESS_A, 48'h5000);
        for (int k = 0; k < 5; k++) begin
            send(0, a);
        end

        // Coalesce update 1 into update 0 of the same cycle
        c = branch_at(ADDRESS_C, 48'h6000);
        offer(0, c);
        offer(1, c);
        do begin
            @(negedge clk);
        end while (update_valid[0] || update_valid[1]);
        wait_cycles(1);
        if (u_queue.occupied_count != 3) begin
            fail($sformatf("coalescing left %0d entries, expected 3", u_queue.occupied_count));
        end

        // Keep a packet between two equal updates
        send(1, c);
        send(0, packet_of(2'd0, 1'b1, 48'h0));
        send(1, c);
        wait_cycles(1);
        if (u_queue.occupied_count != 5) begin
            fail($sformatf("packet fence left %0d entries, expected 5", u_queue.occupied_count));
        end
        hold_banks = 1'b0;
        wait_idle();
        if (dispatch_log[bank_a].size() < 2 || dispatch_log[bank_a][0].repeat_count != 3 || dispatch_log[bank_a][1].repeat_count != 0) begin
            fail("five equal updates did not coalesce as 4 + 1");
        end
        if (dispatch_log[bank_c].size() != 2 || dispatch_log[bank_c][0].repeat_count != 2 || dispatch_log[bank_c][1].repeat_count != 0) begin
            fail("same-cycle coalescing or the packet fence failed");
        end
        $display("directed coalescing done at cycle %0d", cycle);

        // Run random traffic with splits, packets and walks
        split_percent = 15;
        packet_percent = 3;
        walk_packet_percent = 10;
        random_traffic = 1'b1;
        wait_cycles(6000);

        // Reset in mid-traffic
        do_reset(8);
        $display("mid-traffic reset at cycle %0d", cycle);
        wait_cycles(4000);
        random_traffic = 1'b0;
        stop_offers();
        wait_idle();

        $display("accepted %0d, applied %0d, coalesced dispatches %0d, splits %0d, acknowledgements %0d, walks %0d", accepted_updates, applications, coalesced_dispatches, splits, acks, walks);
        if (coalesced_dispatches == 0 || splits == 0 || acks == 0 || walks < 3) begin
            fail("random traffic missed coalescing, splits, packets or walks");
        end
        if (errors != 0) begin
            $display("QUEUE UNIT FAIL (%0d errors)", errors);
        end else begin
            $display("QUEUE UNIT PASS");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(10 * 200000);
        $display("ERROR: time-out");
        $display("QUEUE UNIT FAIL");
        $finish;
    end

endmodule
