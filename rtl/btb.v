// Robin-BTB top level
module btb #(
    parameter BANKS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        lookup0_valid,
    input  wire [47:0] lookup0_addr,
    output wire        lookup0_ready,
    input  wire        lookup1_valid,
    input  wire [47:0] lookup1_addr,
    output wire        lookup1_ready,
    output wire        predict0_valid,
    input  wire        predict0_ready,
    output wire [47:0] predict0_addr,
    output wire        predict0_hit,
    output wire        predict0_taken,
    output wire [1:0]  predict0_slot,
    output wire [1:0]  predict0_type,
    output wire [1:0]  predict0_conf,
    output wire [1:0]  predict0_status,
    output wire        predict0_kind,
    output wire        predict1_valid,
    input  wire        predict1_ready,
    output wire [47:0] predict1_addr,
    output wire        predict1_hit,
    output wire        predict1_taken,
    output wire [1:0]  predict1_slot,
    output wire [1:0]  predict1_type,
    output wire [1:0]  predict1_conf,
    output wire [1:0]  predict1_status,
    output wire        predict1_kind,
    input  wire        update0_valid,
    output wire        update0_ready,
    input  wire        update0_kind,
    input  wire [47:0] update0_addr,
    input  wire [3:0]  update0_start,
    input  wire [1:0]  update0_type,
    input  wire        update0_taken,
    input  wire [47:0] update0_target,
    input  wire        update1_valid,
    output wire        update1_ready,
    input  wire        update1_kind,
    input  wire [47:0] update1_addr,
    input  wire [3:0]  update1_start,
    input  wire [1:0]  update1_type,
    input  wire        update1_taken,
    input  wire [47:0] update1_target,
    input  wire        flush_valid,
    output wire        flush_ready
);

    localparam SI = (BANKS == 4) ? 8 : 9;
    localparam BB = (BANKS == 4) ? 2 : 1;

    // Register reset near its pin
    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst_n;
    end

    wire rst = !rst_q;

    // Register flush ready at its pin
    reg flush_ready_q;

    always @(posedge clk) begin
        flush_ready_q <= rst_n & rst_q;
    end

    assign flush_ready = flush_ready_q;

    wire flush_fire = flush_valid & flush_ready_q;

    // Tie scan outputs until the chains are stitched
    assign scan_out = 8'h00;

    // Configuration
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
    wire [1:0] ack_taken;

    btb_config u_config (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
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

    // Lookup ports
    wire          port0_l1_req;
    wire [BB-1:0] port0_l1_bank;
    wire [SI-1:0] port0_l1_set;
    wire          port0_l1_grant;
    wire [BB-1:0] port0_l2_bank;
    wire [383:0]  port0_l2_data;
    wire          port1_l1_req;
    wire [BB-1:0] port1_l1_bank;
    wire [SI-1:0] port1_l1_set;
    wire          port1_l1_grant;
    wire [BB-1:0] port1_l2_bank;
    wire [383:0]  port1_l2_data;

    btb_lookup_port #(.BANKS(BANKS)) u_port0 (
        .clk(clk),
        .rst(rst),
        .rst_n(rst_n),
        .rst_q(rst_q),
        .scan_en(scan_en),
        .lookup_valid(lookup0_valid),
        .lookup_addr(lookup0_addr),
        .lookup_ready(lookup0_ready),
        .predict_valid(predict0_valid),
        .predict_addr(predict0_addr),
        .predict_hit(predict0_hit),
        .predict_taken(predict0_taken),
        .predict_slot(predict0_slot),
        .predict_type(predict0_type),
        .predict_conf(predict0_conf),
        .predict_status(predict0_status),
        .predict_kind(predict0_kind),
        .predict_ready(predict0_ready),
        .flush_fire(flush_fire),
        .l1_req(port0_l1_req),
        .l1_bank(port0_l1_bank),
        .l1_set(port0_l1_set),
        .l1_grant(port0_l1_grant),
        .l2_bank(port0_l2_bank),
        .l2_data(port0_l2_data),
        .seed(seed),
        .enable(enable),
        .walk_active(walk_valid),
        .way_disable(way_disable),
        .ack_req(ack_req[0]),
        .ack_opcode(ack_opcode),
        .ack_taken(ack_taken[0])
    );

    btb_lookup_port #(.BANKS(BANKS)) u_port1 (
        .clk(clk),
        .rst(rst),
        .rst_n(rst_n),
        .rst_q(rst_q),
        .scan_en(scan_en),
        .lookup_valid(lookup1_valid),
        .lookup_addr(lookup1_addr),
        .lookup_ready(lookup1_ready),
        .predict_valid(predict1_valid),
        .predict_addr(predict1_addr),
        .predict_hit(predict1_hit),
        .predict_taken(predict1_taken),
        .predict_slot(predict1_slot),
        .predict_type(predict1_type),
        .predict_conf(predict1_conf),
        .predict_status(predict1_status),
        .predict_kind(predict1_kind),
        .predict_ready(predict1_ready),
        .flush_fire(flush_fire),
        .l1_req(port1_l1_req),
        .l1_bank(port1_l1_bank),
        .l1_set(port1_l1_set),
        .l1_grant(port1_l1_grant),
        .l2_bank(port1_l2_bank),
        .l2_data(port1_l2_data),
        .seed(seed),
        .enable(enable),
        .walk_active(walk_valid),
        .way_disable(way_disable),
        .ack_req(ack_req[1]),
        .ack_opcode(ack_opcode),
        .ack_taken(ack_taken[1])
    );

    // Update queue
    wire [BANKS-1:0]    disp_valid;
    wire [4*BANKS-1:0]  disp_entry;
    wire [46*BANKS-1:0] disp_addr;
    wire [4*BANKS-1:0]  disp_start;
    wire [2*BANKS-1:0]  disp_type;
    wire [BANKS-1:0]    disp_taken;
    wire [30*BANKS-1:0] disp_target;
    wire [2*BANKS-1:0]  disp_repeat;
    wire [BANKS-1:0]    disp_ready;
    wire [BANKS-1:0]    done_valid;
    wire [4*BANKS-1:0]  done_entry;
    wire [BANKS-1:0]    done_requeue;
    wire [BANKS-1:0]    done_write;
    wire [16*BANKS-1:0] cancel_mask;
    wire [BANKS-1:0]    busy;

    btb_update_queue #(.BANKS(BANKS)) u_queue (
        .clk(clk),
        .rst(rst),
        .rst_n(rst_n),
        .rst_q(rst_q),
        .scan_en(scan_en),
        .update0_valid(update0_valid),
        .update0_kind(update0_kind),
        .update0_addr(update0_addr),
        .update0_start(update0_start),
        .update0_type(update0_type),
        .update0_taken(update0_taken),
        .update0_target(update0_target),
        .update0_ready(update0_ready),
        .update1_valid(update1_valid),
        .update1_kind(update1_kind),
        .update1_addr(update1_addr),
        .update1_start(update1_start),
        .update1_type(update1_type),
        .update1_taken(update1_taken),
        .update1_target(update1_target),
        .update1_ready(update1_ready),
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

    // Steer lookups and hash dispatched updates per bank
    wire [BANKS-1:0]     lk0_req;
    wire [BANKS-1:0]     lk1_req;
    wire [BANKS-1:0]     lk0_grant;
    wire [BANKS-1:0]     lk1_grant;
    wire [SI*BANKS-1:0]  disp_set;
    wire [21*BANKS-1:0]  disp_tag;
    wire [4*BANKS-1:0]   disp_offset;
    wire [384*BANKS-1:0] bank_rdata;

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank_link
            assign lk0_req[b] = port0_l1_req & (port0_l1_bank == b);
            assign lk1_req[b] = port1_l1_req & (port1_l1_bank == b);
            assign disp_offset[4*b +: 4] = disp_addr[46*b +: 4];

            btb_hash #(.BANKS(BANKS)) u_dispatch_hash (
                .addr({disp_addr[46*b +: 46], 2'b00}),
                .seed(seed),
                .bank(),
                .set(disp_set[SI*b +: SI]),
                .tag(disp_tag[21*b +: 21])
            );
        end
    endgenerate

    // Return grants of the addressed banks
    assign port0_l1_grant = lk0_grant[port0_l1_bank];
    assign port1_l1_grant = lk1_grant[port1_l1_bank];

    // Banks
    btb_bank #(.BANKS(BANKS)) u_bank [BANKS-1:0] (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .lk0_req(lk0_req),
        .lk0_set(port0_l1_set),
        .lk1_req(lk1_req),
        .lk1_set(port1_l1_set),
        .lk0_grant(lk0_grant),
        .lk1_grant(lk1_grant),
        .rdata(bank_rdata),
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
        .done_write(done_write),
        .cancel_mask(cancel_mask),
        .busy(busy)
    );

    // Crossbar
    btb_crossbar #(.BANKS(BANKS)) u_crossbar (
        .rdata(bank_rdata),
        .sel0(port0_l2_bank),
        .sel1(port1_l2_bank),
        .l2_data0(port0_l2_data),
        .l2_data1(port1_l2_data)
    );

endmodule
