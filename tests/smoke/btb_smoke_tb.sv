// Top-level smoke test
`timescale 1ns / 1ps

module btb_smoke_tb;

    parameter BANKS = 4;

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

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = !clk;

    reg        lookup_valid [2];
    reg [47:0] lookup_addr [2];
    wire       lookup_ready [2];
    reg        predict_ready [2];
    wire       predict_valid [2];
    response_t predict [2];
    reg        update_valid [2];
    reg        update_kind [2];
    reg [47:0] update_addr [2];
    reg [3:0]  update_start [2];
    reg [1:0]  update_type [2];
    reg        update_taken [2];
    reg [47:0] update_target [2];
    wire       update_ready [2];
    reg        flush_valid;
    wire       flush_ready;
    wire [7:0] scan_out;

    btb #(.BANKS(BANKS)) u_btb (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out),
        .lookup0_valid(lookup_valid[0]),
        .lookup0_addr(lookup_addr[0]),
        .lookup0_ready(lookup_ready[0]),
        .lookup1_valid(lookup_valid[1]),
        .lookup1_addr(lookup_addr[1]),
        .lookup1_ready(lookup_ready[1]),
        .predict0_valid(predict_valid[0]),
        .predict0_ready(predict_ready[0]),
        .predict0_addr(predict[0].addr),
        .predict0_hit(predict[0].hit),
        .predict0_taken(predict[0].taken),
        .predict0_slot(predict[0].slot),
        .predict0_type(predict[0].branch_type),
        .predict0_conf(predict[0].conf),
        .predict0_status(predict[0].status),
        .predict0_kind(predict[0].kind),
        .predict1_valid(predict_valid[1]),
        .predict1_ready(predict_ready[1]),
        .predict1_addr(predict[1].addr),
        .predict1_hit(predict[1].hit),
        .predict1_taken(predict[1].taken),
        .predict1_slot(predict[1].slot),
        .predict1_type(predict[1].branch_type),
        .predict1_conf(predict[1].conf),
        .predict1_status(predict[1].status),
        .predict1_kind(predict[1].kind),
        .update0_valid(update_valid[0]),
        .update0_ready(update_ready[0]),
        .update0_kind(update_kind[0]),
        .update0_addr(update_addr[0]),
        .update0_start(update_start[0]),
        .update0_type(update_type[0]),
        .update0_taken(update_taken[0]),
        .update0_target(update_target[0]),
        .update1_valid(update_valid[1]),
        .update1_ready(update_ready[1]),
        .update1_kind(update_kind[1]),
        .update1_addr(update_addr[1]),
        .update1_start(update_start[1]),
        .update1_type(update_type[1]),
        .update1_taken(update_taken[1]),
        .update1_target(update_target[1]),
        .flush_valid(flush_valid),
        .flush_ready(flush_ready)
    );

    integer errors = 0;
    integer cycle = 0;
    integer accepted [2] = '{0, 0};
    bit     rst_n_seen = 1'b0;
    bit     rst_q_seen = 1'b0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // Check readies against reset at every edge
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!(rst_n_seen && rst_q_seen) && (lookup_ready[0] || lookup_ready[1] || update_ready[0] || update_ready[1] || flush_ready)) begin
            fail("a ready is high in reset");
        end
        if (scan_out !== 8'h00) begin
            fail("scan outputs not tied low");
        end
        rst_q_seen <= rst_n_seen;
        rst_n_seen <= rst_n;
        for (int port = 0; port < 2; port++) begin
            if (lookup_valid[port] && lookup_ready[port]) accepted[port] = accepted[port] + 1;
        end
    end

    // Take one response from a port
    task automatic take_response(input integer port, output response_t response, output integer waited);
        waited = 0;
        predict_ready[port] = 1'b1;
        @(posedge clk);
        while (!predict_valid[port]) begin
            waited = waited + 1;
            if (waited > 40) begin
                fail($sformatf("no response on port %0d", port));
                response = '0;
                return;
            end
            @(posedge clk);
        end
        response = predict[port];
        @(negedge clk);
    endtask

    // Look up one address and check the prediction
    task automatic lookup(input integer port, input bit [47:0] addr, input bit [47:0] next, input bit [1:0] status, input bit taken, input bit [1:0] conf);
        response_t response;
        integer waited;
        @(negedge clk);
        lookup_valid[port] = 1'b1;
        lookup_addr[port] = addr;
        @(posedge clk);
        while (!lookup_ready[port]) @(posedge clk);
        @(negedge clk);
        lookup_valid[port] = 1'b0;
        take_response(port, response, waited);
        if (waited != 4) begin
            fail($sformatf("port %0d response taken at edge n+%0d, expected n+5", port, waited + 1));
        end
        if (response.kind || response.addr != next || response.status != status || response.taken != taken || response.conf != conf || response.hit != (status == 2'd0)) begin
            fail($sformatf("port %0d lookup %h: next %h status %0d taken %0d conf %0d, expected %h %0d %0d %0d", port, addr, response.addr, response.status, response.taken, response.conf, next, status, taken, conf));
        end else begin
            $display("port %0d lookup %h -> %h status %0d taken %0d conf %0d", port, addr, response.addr, response.status, response.taken, response.conf);
        end
    endtask

    // Send one update or packet
    task automatic send(input integer port, input bit kind, input bit [47:0] addr, input bit [3:0] start, input bit [1:0] branch_type, input bit taken, input bit [47:0] target);
        @(negedge clk);
        update_valid[port] = 1'b1;
        update_kind[port] = kind;
        update_addr[port] = addr;
        update_start[port] = start;
        update_type[port] = branch_type;
        update_taken[port] = taken;
        update_target[port] = target;
        @(posedge clk);
        while (!update_ready[port]) @(posedge clk);
        @(negedge clk);
        update_valid[port] = 1'b0;
    endtask

    // Send a fence and wait for its acknowledgement
    task automatic fence(input integer port);
        response_t response;
        integer waited;
        send(port, 1'b1, 48'h0, 4'h0, 2'd0, 1'b1, 48'h0);
        predict_ready[port] = 1'b1;
        waited = 0;
        while (!(predict_valid[port] && predict[port].kind)) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 200) begin
                fail("no acknowledgement");
                return;
            end
        end
        response = predict[port];
        @(negedge clk);
        if (response.branch_type != 2'd0 || response.addr != 48'h0 || response.status != 2'd0) begin
            fail("acknowledgement fields wrong");
        end else begin
            $display("port %0d fence acknowledged after %0d cycles", port, waited);
        end
    endtask

    task automatic wait_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    // Apply reset and check that readies return two edges after it ends
    task automatic reset_block();
        integer waited;
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        if (lookup_ready[0] || update_ready[0] || flush_ready) begin
            fail("readies did not fall at the first edge with reset");
        end
        wait_cycles(7);
        rst_n = 1'b1;
        waited = 0;
        while (!(lookup_ready[0] && lookup_ready[1] && update_ready[0] && update_ready[1] && flush_ready)) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited > 10) begin
                fail("readies did not return after reset");
                return;
            end
        end
        if (waited != 2) begin
            fail($sformatf("readies returned after %0d edges", waited));
        end
    endtask

    localparam [47:0] BRANCH_A = 48'h7654_1234_5614;
    localparam [47:0] TARGET_A = 48'h0000_0000_9abc;
    localparam [47:0] BRANCH_B = 48'h0000_0abc_de58;
    localparam [47:0] TARGET_B = 48'h1111_2222_3330;

    response_t response;
    integer waited;
    integer killed;
    integer accepted_start;

    initial begin
        for (int port = 0; port < 2; port++) begin
            lookup_valid[port] = 1'b0;
            lookup_addr[port] = 48'h0;
            predict_ready[port] = 1'b1;
            update_valid[port] = 1'b0;
            update_kind[port] = 1'b0;
            update_addr[port] = 48'h0;
            update_start[port] = 4'h0;
            update_type[port] = 2'd0;
            update_taken[port] = 1'b0;
            update_target[port] = 48'h0;
        end
        flush_valid = 1'b0;
        $display("smoke: BANKS=%0d", BANKS);

        // Reset, then look up during the walk
        reset_block();
        lookup(0, BRANCH_A, 48'h7654_1234_5640, 2'd3, 1'b0, 2'd0);
        wait_cycles(260);
        lookup(1, BRANCH_A, 48'h7654_1234_5640, 2'd1, 1'b0, 2'd0);
        $display("walk done at cycle %0d", cycle);

        // Teach two branches, one of them twice, and fence
        send(0, 1'b0, BRANCH_A, 4'h2, 2'd1, 1'b1, TARGET_A);
        send(1, 1'b0, BRANCH_B, 4'h0, 2'd2, 1'b1, TARGET_B);
        send(1, 1'b0, BRANCH_B, 4'h0, 2'd2, 1'b1, TARGET_B);
        fence(0);

        // Hit before, at and after the branch, and miss ahead of the block start
        lookup(0, 48'h7654_1234_5608, 48'h7654_0000_9abc, 2'd0, 1'b1, 2'd2);
        lookup(0, BRANCH_A, 48'h7654_0000_9abc, 2'd0, 1'b1, 2'd2);
        lookup(0, 48'h7654_1234_5618, 48'h7654_1234_5640, 2'd0, 1'b0, 2'd2);
        lookup(0, 48'h7654_1234_5604, 48'h7654_1234_5640, 2'd1, 1'b0, 2'd0);
        lookup(1, 48'h0000_0abc_de40, 48'h0000_2222_3330, 2'd0, 1'b1, 2'd3);

        // Flush lookups waiting in the pipeline and the buffer
        @(negedge clk);
        accepted_start = accepted[0];
        predict_ready[0] = 1'b0;
        lookup_valid[0] = 1'b1;
        lookup_addr[0] = BRANCH_A;
        wait_cycles(4);
        flush_valid = 1'b1;
        @(negedge clk);
        flush_valid = 1'b0;
        lookup_valid[0] = 1'b0;
        predict_ready[0] = 1'b1;
        if (accepted[0] - accepted_start < 5) begin
            fail($sformatf("only %0d lookups in flight at the flush", accepted[0] - accepted_start));
        end
        $display("flush kills %0d lookups", accepted[0] - accepted_start);
        killed = 0;
        repeat (12) begin
            @(posedge clk);
            if (predict_valid[0]) killed = killed + 1;
        end
        if (killed != 0) begin
            fail($sformatf("%0d killed responses presented after the flush", killed));
        end
        lookup(0, BRANCH_A, 48'h7654_0000_9abc, 2'd0, 1'b1, 2'd2);
        $display("flush done at cycle %0d", cycle);

        // Reset in mid-traffic
        @(negedge clk);
        lookup_valid[0] = 1'b1;
        lookup_valid[1] = 1'b1;
        lookup_addr[0] = BRANCH_A;
        lookup_addr[1] = 48'h0000_0abc_de40;
        update_valid[0] = 1'b1;
        update_kind[0] = 1'b0;
        update_addr[0] = 48'h0000_0000_0f00;
        update_taken[0] = 1'b1;
        update_target[0] = 48'h0000_0000_1000;
        wait_cycles(3);
        reset_block();
        for (int port = 0; port < 2; port++) begin
            lookup_valid[port] = 1'b0;
            update_valid[port] = 1'b0;
        end
        wait_cycles(1);
        if (predict_valid[0] || predict_valid[1]) begin
            fail("a response survived the reset");
        end
        wait_cycles(260);
        lookup(0, BRANCH_A, 48'h7654_1234_5640, 2'd1, 1'b0, 2'd0);
        send(1, 1'b0, BRANCH_A, 4'h2, 2'd1, 1'b1, TARGET_A);
        fence(1);
        lookup(1, BRANCH_A, 48'h7654_0000_9abc, 2'd0, 1'b1, 2'd2);

        if (errors != 0) begin
            $display("SMOKE FAIL (%0d errors)", errors);
        end else begin
            $display("SMOKE PASS");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(10 * 20000);
        $display("ERROR: time-out");
        $display("SMOKE FAIL");
        $finish;
    end

endmodule
