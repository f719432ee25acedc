// Lookup port pipeline
module btb_lookup_port #(
    parameter BANKS = 4,
    parameter SI = (BANKS == 4) ? 8 : 9,
    parameter BB = (BANKS == 4) ? 2 : 1
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          rst_n,
    input  wire          rst_q,
    input  wire          scan_en,
    input  wire          lookup_valid,
    input  wire [47:0]   lookup_addr,
    output reg           lookup_ready,
    output wire          predict_valid,
    output wire [47:0]   predict_addr,
    output wire          predict_hit,
    output wire          predict_taken,
    output wire [1:0]    predict_slot,
    output wire [1:0]    predict_type,
    output wire [1:0]    predict_conf,
    output wire [1:0]    predict_status,
    output wire          predict_kind,
    input  wire          predict_ready,
    input  wire          flush_fire,
    output wire          l1_req,
    output wire [BB-1:0] l1_bank,
    output wire [SI-1:0] l1_set,
    input  wire          l1_grant,
    output wire [BB-1:0] l2_bank,
    input  wire [383:0]  l2_data,
    input  wire [7:0]    seed,
    input  wire          enable,
    input  wire          walk_active,
    input  wire [3:0]    way_disable,
    input  wire          ack_req,
    input  wire [1:0]    ack_opcode,
    output wire          ack_taken
);

    localparam [1:0] STATUS_HIT = 2'd0;
    localparam [1:0] STATUS_MISS = 2'd1;
    localparam [1:0] STATUS_CONFLICT = 2'd2;
    localparam [1:0] STATUS_DISABLED = 2'd3;

    reg          l0_valid;
    reg          l0_kind;
    reg  [1:0]   l0_opcode;
    reg  [47:2]  l0_addr;

    reg          l1_valid;
    reg          l1_kind;
    reg  [1:0]   l1_status;
    reg  [1:0]   l1_opcode;
    reg  [47:2]  l1_addr;

    reg          l2_valid;
    reg          l2_kind;
    reg  [1:0]   l2_status;
    reg  [1:0]   l2_opcode;
    reg  [47:2]  l2_addr;
    reg  [383:0] l2_set_data;

    reg          l3_valid;
    reg          l3_kind;
    reg          l3_hit;
    reg  [1:0]   l3_status;
    reg  [1:0]   l3_opcode;
    reg  [47:2]  l3_addr;
    reg  [41:2]  l3_descriptor;
    reg  [29:0]  l3_target;

    reg          ack_slot;

    wire         accept;
    wire [5:0]   buffer_occupied;
    wire [2:0]   flush_kept;
    wire         head_ack;
    wire         space_stay;
    wire         space_pop;
    wire         flush_space_stay;
    wire         flush_space_pop;
    wire         allow_stay;
    wire         allow_pop;
    wire         flush_allow_stay;
    wire         flush_allow_pop;
    wire         slot_open;

    // Register the request at the pins
    // A flush at the accepting edge kills the lookup here. The acknowledgement slot takes L0 in the cycle after
    // lookup_ready was held low for it.
    assign accept = lookup_valid & lookup_ready;

    always @(posedge clk) begin
        if (rst) begin
            l0_valid <= 1'b0;
            l0_kind <= 1'b0;
        end else begin
            l0_valid <= (accept & !flush_fire) | ack_slot;
            l0_kind <= ack_slot;
        end
    end

    // Capture address and opcode every cycle
    always @(posedge clk) begin
        l0_addr <= lookup_addr[47:2];
        l0_opcode <= ack_opcode;
    end

    // Hash the address and request the bank
    wire [BB-1:0] request_bank;
    wire [SI-1:0] request_set;

    // Keep the disable term as a net of its own, so that a change in metal can extend it at one point
    (* keep *) wire block_off;

    btb_hash #(
        .BANKS(BANKS)
    ) u_request_hash (
        .addr({l0_addr, 2'b00}),
        .seed(seed),
        .bank(request_bank),
        .set(request_set),
        .tag()
    );

    // A lookup killed at the end of this cycle still reads its bank, because gating the request with the flush
    // would put the flush pin on the macro address path.
    assign block_off = !enable | walk_active;
    assign l1_req = l0_valid & !l0_kind & !block_off;
    assign l1_bank = request_bank;
    assign l1_set = request_set;

    // Record the request outcome (L1)

    always @(posedge clk) begin
        if (rst) begin
            l1_valid <= 1'b0;
            l1_kind <= 1'b0;
            l1_status <= STATUS_HIT;
        end else begin
            l1_valid <= l0_valid & (l0_kind | !flush_fire);
            l1_kind <= l0_kind;
            l1_status <= block_off ? STATUS_DISABLED : (l1_grant ? STATUS_HIT : STATUS_CONFLICT);
        end
    end

    // Pass the request data
    wire l1_gated_clk;

    btb_clock_gate u_l1_gate (
        .clk(clk),
        .enable(rst | l0_valid),
        .test_enable(scan_en),
        .gated_clk(l1_gated_clk)
    );

    always @(posedge l1_gated_clk) begin
        l1_addr <= l0_addr;
        l1_opcode <= l0_opcode;
    end

    // Steer the crossbar with the bank bits of the registered address
    assign l2_bank = l1_addr[6 +: BB];

    // Advance the read stage (L2)
    wire l1_granted;

    assign l1_granted = l1_valid & !l1_kind & (l1_status == STATUS_HIT);

    always @(posedge clk) begin
        if (rst) begin
            l2_valid <= 1'b0;
            l2_kind <= 1'b0;
            l2_status <= STATUS_HIT;
        end else begin
            l2_valid <= l1_valid & (l1_kind | !flush_fire);
            l2_kind <= l1_kind;
            l2_status <= l1_status;
        end
    end

    // Pass the address
    wire l2_gated_clk;

    btb_clock_gate u_l2_gate (
        .clk(clk),
        .enable(rst | l1_valid),
        .test_enable(scan_en),
        .gated_clk(l2_gated_clk)
    );

    always @(posedge l2_gated_clk) begin
        l2_addr <= l1_addr;
        l2_opcode <= l1_opcode;
    end

    // Capture the crossbar data of a granted read
    wire l2_data_gated_clk;

    btb_clock_gate u_l2_data_gate (
        .clk(clk),
        .enable(rst | l1_granted),
        .test_enable(scan_en),
        .gated_clk(l2_data_gated_clk)
    );

    always @(posedge l2_data_gated_clk) begin
        l2_set_data <= l2_data;
    end

    // Compare tags and select the way (L3)
    wire [20:0] lookup_tag;
    wire        way_hit;
    wire [63:0] way_descriptor;
    wire [29:0] way_target;
    wire        l2_granted;

    btb_hash #(
        .BANKS(BANKS)
    ) u_tag_hash (
        .addr({l2_addr, 2'b00}),
        .seed(seed),
        .bank(),
        .set(),
        .tag(lookup_tag)
    );

    btb_way_select u_way_select (
        .set_data(l2_set_data),
        .tag(lookup_tag),
        .offset(l2_addr[5:2]),
        .way_disable(way_disable),
        .hit(way_hit),
        .descriptor(way_descriptor),
        .target(way_target)
    );

    // Resolve the status
    assign l2_granted = !l2_kind & (l2_status == STATUS_HIT);

    always @(posedge clk) begin
        if (rst) begin
            l3_valid <= 1'b0;
            l3_kind <= 1'b0;
            l3_hit <= 1'b0;
            l3_status <= STATUS_HIT;
        end else begin
            l3_valid <= l2_valid & (l2_kind | !flush_fire);
            l3_kind <= l2_kind;
            l3_hit <= l2_granted & way_hit;
            if (l2_kind)
                l3_status <= STATUS_HIT;
            else if (l2_granted)
                l3_status <= way_hit ? STATUS_HIT : STATUS_MISS;
            else
                l3_status <= l2_status;
        end
    end

    // Keep only the descriptor fields that slot select reads
    wire l3_gated_clk;

    btb_clock_gate u_l3_gate (
        .clk(clk),
        .enable(rst | l2_valid),
        .test_enable(scan_en),
        .gated_clk(l3_gated_clk)
    );

    always @(posedge l3_gated_clk) begin
        l3_addr <= l2_addr;
        l3_opcode <= l2_opcode;
        l3_descriptor <= way_descriptor[41:2];
        l3_target <= way_target;
    end

    // Select the exit slot (L4)
    wire [47:0] response_addr;
    wire        response_taken;
    wire [1:0]  response_slot;
    wire [1:0]  response_type;
    wire [1:0]  response_conf;

    btb_slot_select u_slot_select (
        .address(l3_addr),
        .descriptor(l3_descriptor),
        .target(l3_target),
        .hit(l3_hit),
        .kind(l3_kind),
        .opcode(l3_opcode),
        .next_address(response_addr),
        .taken(response_taken),
        .slot(response_slot),
        .branch_type(response_type),
        .conf(response_conf)
    );

    // Queue the response
    btb_response_buffer u_buffer (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push_valid(l3_valid),
        .push_addr(response_addr),
        .push_hit(l3_hit),
        .push_taken(response_taken),
        .push_slot(response_slot),
        .push_type(response_type),
        .push_conf(response_conf),
        .push_status(l3_status),
        .push_kind(l3_kind),
        .flush_fire(flush_fire),
        .predict_ready(predict_ready),
        .predict_valid(predict_valid),
        .predict_addr(predict_addr),
        .predict_hit(predict_hit),
        .predict_taken(predict_taken),
        .predict_slot(predict_slot),
        .predict_type(predict_type),
        .predict_conf(predict_conf),
        .predict_status(predict_status),
        .predict_kind(predict_kind),
        .occupied(buffer_occupied),
        .flush_kept(flush_kept),
        .head_ack(head_ack)
    );

    // Count credits in use now
    // The handshake inputs arrive late, so every threshold is computed from registers and they only select one.
    wire [2:0] pipe_count;
    wire [3:0] ack_count;
    wire       pop;
    reg        below_five;
    reg        below_six;
    reg        below_seven;

    assign pipe_count = {2'b00, l0_valid} + {2'b00, l1_valid} + {2'b00, l2_valid} + {2'b00, l3_valid} + {2'b00, ack_slot};

    always @* begin
        case (pipe_count)
            3'd0: begin
                below_five = !buffer_occupied[4];
                below_six = !buffer_occupied[5];
                below_seven = 1'b1;
            end
            3'd1: begin
                below_five = !buffer_occupied[3];
                below_six = !buffer_occupied[4];
                below_seven = !buffer_occupied[5];
            end
            3'd2: begin
                below_five = !buffer_occupied[2];
                below_six = !buffer_occupied[3];
                below_seven = !buffer_occupied[4];
            end
            3'd3: begin
                below_five = !buffer_occupied[1];
                below_six = !buffer_occupied[2];
                below_seven = !buffer_occupied[3];
            end
            3'd4: begin
                below_five = !buffer_occupied[0];
                below_six = !buffer_occupied[1];
                below_seven = !buffer_occupied[2];
            end
            default: begin
                below_five = 1'b0;
                below_six = !buffer_occupied[0];
                below_seven = !buffer_occupied[1];
            end
        endcase
    end

    // Count acknowledgements left by a flush
    assign ack_count = {3'b000, ack_slot} + {3'b000, l0_valid & l0_kind} + {3'b000, l1_valid & l1_kind} + {3'b000, l2_valid & l2_kind} + {1'b0, flush_kept};

    // Test the credits after this edge in every case
    assign space_stay = accept ? below_five : below_six;
    assign space_pop = accept ? below_six : below_seven;
    assign flush_space_stay = head_ack ? (ack_count <= 4'd4) : (ack_count <= 4'd5);
    assign flush_space_pop = ack_count <= 4'd5;

    // Take the acknowledgement slot in every case
    // predict_ready and the flush arrive late, so the results for a head that stays or is popped, with or without a
    // flush, are kept as nets, and the pop and the flush pick one at the last gate. Synthesis would otherwise fold the
    // pop back into the credit test.
    (* keep *) wire slot_take_stay;
    (* keep *) wire slot_take_pop;
    (* keep *) wire flush_slot_take_stay;
    (* keep *) wire flush_slot_take_pop;
    (* keep *) wire ready_stay;
    (* keep *) wire ready_pop;
    (* keep *) wire flush_ready_stay;
    (* keep *) wire flush_ready_pop;

    assign allow_stay = rst_n & rst_q & space_stay;
    assign allow_pop = rst_n & rst_q & space_pop;
    assign flush_allow_stay = rst_n & rst_q & flush_space_stay;
    assign flush_allow_pop = rst_n & rst_q & flush_space_pop;
    assign slot_open = ack_req & !ack_slot;
    assign slot_take_stay = allow_stay & slot_open;
    assign slot_take_pop = allow_pop & slot_open;
    assign flush_slot_take_stay = flush_allow_stay & slot_open;
    assign flush_slot_take_pop = flush_allow_pop & slot_open;
    assign ready_stay = allow_stay & !slot_open;
    assign ready_pop = allow_pop & !slot_open;
    assign flush_ready_stay = flush_allow_stay & !slot_open;
    assign flush_ready_pop = flush_allow_pop & !slot_open;

    // Select with the pop and the flush
    assign pop = predict_valid & predict_ready;

    always @(posedge clk) begin
        ack_slot <= pop ? (flush_fire ? flush_slot_take_pop : slot_take_pop) : (flush_fire ? flush_slot_take_stay : slot_take_stay);
        lookup_ready <= pop ? (flush_fire ? flush_ready_pop : ready_pop) : (flush_fire ? flush_ready_stay : ready_stay);
    end

    assign ack_taken = ack_slot;

endmodule
