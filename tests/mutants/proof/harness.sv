// Update queue with its banks
module proof_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         update0_valid,
    input  wire         update0_kind,
    input  wire [47:0]  update0_addr,
    input  wire [3:0]   update0_start,
    input  wire [1:0]   update0_type,
    input  wire         update0_taken,
    input  wire [47:0]  update0_target,
    input  wire         update1_valid,
    input  wire         update1_kind,
    input  wire [47:0]  update1_addr,
    input  wire [3:0]   update1_start,
    input  wire [1:0]   update1_type,
    input  wire         update1_taken,
    input  wire [47:0]  update1_target,
    input  wire [1:0]   ack_taken,
    input  wire [3:0]   lk0_req,
    input  wire [3:0]   lk1_req,
    input  wire [7:0]   lk0_set,
    input  wire [7:0]   lk1_set
);
    localparam BANKS = 4;

    // Functional operation
    wire scan_en = 1'b0;

    // Register reset as the top does, asserted in the first cycle
    reg rst_q = 1'b0;

    always @(posedge clk) begin
        rst_q <= rst_n;
    end

    wire rst = !rst_q;

    wire         update0_ready;
    wire         update1_ready;
    wire [3:0]   disp_valid;
    wire [15:0]  disp_entry;
    wire [183:0] disp_addr;
    wire [15:0]  disp_start;
    wire [7:0]   disp_type;
    wire [3:0]   disp_taken;
    wire [119:0] disp_target;
    wire [7:0]   disp_repeat;
    wire [3:0]   disp_ready;
    wire [3:0]   done_valid;
    wire [15:0]  done_entry;
    wire [3:0]   done_requeue;
    wire [63:0]  cancel_mask;
    wire [3:0]   busy;
    wire         cfg_valid;
    wire [1:0]   cfg_opcode;
    wire         cfg_taken;
    wire [7:0]   cfg_operand;
    wire         cfg_port;
`ifdef INVARIANTS
    wire [456:0] queue_state;
    wire [71:0]  bank_state;
`endif

    // Configuration path and invalidate walk
    wire         cfg_done;
    wire         walk_valid;
    wire [7:0]   walk_set;
    wire [3:0]   way_disable;
    wire [7:0]   seed;
    wire [1:0]   ack_req;

    btb_config u_config (
        .clk(clk), .rst(rst), .scan_en(scan_en),
        .cfg_valid(cfg_valid), .cfg_opcode(cfg_opcode), .cfg_taken(cfg_taken),
        .cfg_operand(cfg_operand), .cfg_port(cfg_port), .cfg_done(cfg_done),
        .enable(), .way_disable(way_disable), .seed(seed), .walk_valid(walk_valid),
        .walk_set(walk_set), .ack_req(ack_req), .ack_opcode(), .ack_taken(ack_taken)
    );

    btb_update_queue #(.BANKS(BANKS)) u_queue (
`ifdef INVARIANTS
        .proof_state(queue_state),
`endif
        .clk(clk), .rst(rst), .rst_n(rst_n), .rst_q(rst_q), .scan_en(scan_en),
        .update0_valid(update0_valid), .update0_kind(update0_kind), .update0_addr(update0_addr),
        .update0_start(update0_start), .update0_type(update0_type), .update0_taken(update0_taken),
        .update0_target(update0_target), .update0_ready(update0_ready),
        .update1_valid(update1_valid), .update1_kind(update1_kind), .update1_addr(update1_addr),
        .update1_start(update1_start), .update1_type(update1_type), .update1_taken(update1_taken),
        .update1_target(update1_target), .update1_ready(update1_ready),
        .disp_valid(disp_valid), .disp_entry(disp_entry), .disp_addr(disp_addr),
        .disp_start(disp_start), .disp_type(disp_type), .disp_taken(disp_taken),
        .disp_target(disp_target), .disp_repeat(disp_repeat), .disp_ready(disp_ready),
        .done_valid(done_valid), .done_entry(done_entry), .done_requeue(done_requeue),
        .cancel_mask(cancel_mask), .busy(busy), .walk_active(walk_valid),
        .cfg_valid(cfg_valid), .cfg_opcode(cfg_opcode), .cfg_taken(cfg_taken),
        .cfg_operand(cfg_operand), .cfg_port(cfg_port), .cfg_done(cfg_done)
    );

`ifdef MITER
    // Mutated queue on the same inputs and the same banks
    wire         mutant_update0_ready;
    wire         mutant_update1_ready;
    wire [3:0]   mutant_disp_valid;
    wire [15:0]  mutant_disp_entry;
    wire [183:0] mutant_disp_addr;
    wire [15:0]  mutant_disp_start;
    wire [7:0]   mutant_disp_type;
    wire [3:0]   mutant_disp_taken;
    wire [119:0] mutant_disp_target;
    wire [7:0]   mutant_disp_repeat;
    wire         mutant_cfg_valid;
    wire [1:0]   mutant_cfg_opcode;
    wire         mutant_cfg_taken;
    wire [7:0]   mutant_cfg_operand;
    wire         mutant_cfg_port;

    btb_update_queue_mutant #(.BANKS(BANKS)) u_mutant (
        .clk(clk), .rst(rst), .rst_n(rst_n), .rst_q(rst_q), .scan_en(scan_en),
        .update0_valid(update0_valid), .update0_kind(update0_kind), .update0_addr(update0_addr),
        .update0_start(update0_start), .update0_type(update0_type), .update0_taken(update0_taken),
        .update0_target(update0_target), .update0_ready(mutant_update0_ready),
        .update1_valid(update1_valid), .update1_kind(update1_kind), .update1_addr(update1_addr),
        .update1_start(update1_start), .update1_type(update1_type), .update1_taken(update1_taken),
        .update1_target(update1_target), .update1_ready(mutant_update1_ready),
        .disp_valid(mutant_disp_valid), .disp_entry(mutant_disp_entry), .disp_addr(mutant_disp_addr),
        .disp_start(mutant_disp_start), .disp_type(mutant_disp_type), .disp_taken(mutant_disp_taken),
        .disp_target(mutant_disp_target), .disp_repeat(mutant_disp_repeat), .disp_ready(disp_ready),
        .done_valid(done_valid), .done_entry(done_entry), .done_requeue(done_requeue),
        .cancel_mask(cancel_mask), .busy(busy), .walk_active(walk_valid),
        .cfg_valid(mutant_cfg_valid), .cfg_opcode(mutant_cfg_opcode), .cfg_taken(mutant_cfg_taken),
        .cfg_operand(mutant_cfg_operand), .cfg_port(mutant_cfg_port), .cfg_done(cfg_done)
    );

    // Compare what the rest of the design reads: the readies at every cycle,
    // a packet where it is valid, and a dispatch only where a bank takes it
    wire [3:0] accept = disp_valid & disp_ready;
    wire [3:0] mutant_accept = mutant_disp_valid & disp_ready;
    reg  [3:0] payload_equal;

    always @* begin : compare_dispatch
        integer b;
        for (b = 0; b < BANKS; b = b + 1) begin
            payload_equal[b] = disp_entry[4*b +: 4] == mutant_disp_entry[4*b +: 4]
                && disp_addr[46*b +: 46] == mutant_disp_addr[46*b +: 46]
                && disp_start[4*b +: 4] == mutant_disp_start[4*b +: 4]
                && disp_type[2*b +: 2] == mutant_disp_type[2*b +: 2]
                && disp_taken[b] == mutant_disp_taken[b]
                && disp_target[30*b +: 30] == mutant_disp_target[30*b +: 30]
                && disp_repeat[2*b +: 2] == mutant_disp_repeat[2*b +: 2];
        end
    end

    wire ports_equal = update0_ready == mutant_update0_ready && update1_ready == mutant_update1_ready;
    wire packet_equal = cfg_valid == mutant_cfg_valid && (!cfg_valid || (cfg_opcode == mutant_cfg_opcode
        && cfg_taken == mutant_cfg_taken && cfg_operand == mutant_cfg_operand && cfg_port == mutant_cfg_port));
    wire dispatch_equal = accept == mutant_accept && &(payload_equal | ~accept);

    // Compare from the cycle after the first reset. Registers without a
    // reset may power up differently in the two copies.
    always @* begin
        if (!rst) begin
            assert (ports_equal);
            assert (packet_equal);
            assert (dispatch_equal);
        end
    end
`endif

    // Banks without their memories, with the top's dispatch hash
    wire [31:0]   disp_set;
    wire [83:0]   disp_tag;
    wire [15:0]   disp_offset;
    wire [1535:0] bank_rdata;
    wire [3:0]    lk0_grant;
    wire [3:0]    lk1_grant;

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank_link
            assign disp_offset[4*b +: 4] = disp_addr[46*b +: 4];

            btb_hash #(.BANKS(BANKS)) u_dispatch_hash (
                .addr({disp_addr[46*b +: 46], 2'b00}),
                .seed(seed),
                .bank(),
                .set(disp_set[8*b +: 8]),
                .tag(disp_tag[21*b +: 21])
            );

            btb_bank #(.BANKS(BANKS)) u_bank (
`ifdef INVARIANTS
                .proof_state(bank_state[18*b +: 18]),
`endif
                .clk(clk), .rst(rst), .scan_en(scan_en),
                .lk0_req(lk0_req[b]), .lk0_set(lk0_set), .lk1_req(lk1_req[b]), .lk1_set(lk1_set),
                .lk0_grant(lk0_grant[b]), .lk1_grant(lk1_grant[b]), .rdata(bank_rdata[384*b +: 384]),
                .walk_valid(walk_valid), .walk_set(walk_set), .way_disable(way_disable),
                .disp_valid(disp_valid[b]), .disp_entry(disp_entry[4*b +: 4]),
                .disp_set(disp_set[8*b +: 8]), .disp_tag(disp_tag[21*b +: 21]),
                .disp_offset(disp_offset[4*b +: 4]), .disp_start(disp_start[4*b +: 4]),
                .disp_type(disp_type[2*b +: 2]), .disp_taken(disp_taken[b]),
                .disp_target(disp_target[30*b +: 30]), .disp_repeat(disp_repeat[2*b +: 2]),
                .disp_ready(disp_ready[b]), .done_valid(done_valid[b]),
                .done_entry(done_entry[4*b +: 4]), .done_requeue(done_requeue[b]),
                .cancel_mask(cancel_mask[16*b +: 16]), .busy(busy[b])
            );
        end
    endgenerate

`ifdef INVARIANTS
`include "invariants.sv"
`endif

endmodule
