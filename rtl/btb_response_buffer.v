// Response buffer
module btb_response_buffer (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        push_valid,
    input  wire [47:0] push_addr,
    input  wire        push_hit,
    input  wire        push_taken,
    input  wire [1:0]  push_slot,
    input  wire [1:0]  push_type,
    input  wire [1:0]  push_conf,
    input  wire [1:0]  push_status,
    input  wire        push_kind,
    input  wire        flush_fire,
    input  wire        predict_ready,
    output wire        predict_valid,
    output reg  [47:0] predict_addr,
    output reg         predict_hit,
    output reg         predict_taken,
    output reg  [1:0]  predict_slot,
    output reg  [1:0]  predict_type,
    output reg  [1:0]  predict_conf,
    output reg  [1:0]  predict_status,
    output reg         predict_kind,
    output reg  [5:0]  occupied,
    output wire [2:0]  flush_kept,
    output wire        head_ack
);

    // Entry layout: kind, status, conf, type, slot, taken, hit, addr
    localparam WIDTH = 59;
    localparam TYPE_LOW = 52;
    localparam KIND = 58;

    wire [WIDTH*7-1:0] entries;
    wire [WIDTH-1:0]   push_entry;
    wire [5:0]         occupied_up;
    wire [5:0]         write_stay;
    wire [5:0]         write_pop;
    wire [5:0]         reset_load;
    wire [WIDTH*6-1:0] entry_next;
    wire               pop;

    genvar k;
    genvar b;

    // Present the head entry
    assign predict_valid = occupied[0];
    assign pop = occupied[0] & predict_ready;

    // Pack the entries
    assign push_entry = {push_kind, push_status, push_conf, push_type, push_slot, push_taken, push_hit, push_addr};
    assign entries[WIDTH-1:0] = {predict_kind, predict_status, predict_conf, predict_type, predict_slot, predict_taken, predict_hit, predict_addr};
    assign entries[WIDTH*7-1:WIDTH*6] = {WIDTH{1'b0}};

    // Rank the acknowledgements that survive a flush
    // A flush keeps only acknowledgements, which carry nothing but their opcode, so only the opcodes move.
    // Ranks leave out the head, whose fate depends on the late pop.
    reg  [6:1]  alive;
    reg  [20:3] rank;
    reg  [2:0]  kept_count;
    wire [13:2] alive_type;
    integer     i;
    integer     j;
    integer     m;

    // Keep the survivors as nets, so that the late flush picks them only at the end
    (* keep *) reg  [11:0] kept_type;
    (* keep *) wire [5:0]  kept_valid;
    (* keep *) wire [5:0]  survivor_valid;
    (* keep *) wire [11:0] survivor_type;

    always @* begin
        for (i = 1; i < 6; i = i + 1)
            alive[i] = occupied[i] & entries[WIDTH*i + KIND];
        alive[6] = push_valid & push_kind;
        rank[5:3] = 3'd0;
        for (i = 2; i < 7; i = i + 1)
            rank[3*i +: 3] = rank[3*i - 3 +: 3] + {2'b00, alive[i - 1]};
    end

    // Count them as a tree for the credit test
    always @* begin
        kept_count = ({2'b00, alive[1]} + {2'b00, alive[2]} + {2'b00, alive[3]}) + ({2'b00, alive[4]} + {2'b00, alive[5]} + {2'b00, alive[6]});
    end

    // Compact their opcodes
    assign alive_type = {push_type, entries[WIDTH*5 + TYPE_LOW +: 2], entries[WIDTH*4 + TYPE_LOW +: 2], entries[WIDTH*3 + TYPE_LOW +: 2], entries[WIDTH*2 + TYPE_LOW +: 2], entries[WIDTH + TYPE_LOW +: 2]};

    always @* begin
        kept_type = 12'b0;
        for (j = 0; j < 6; j = j + 1) begin
            for (m = 1; m < 7; m = m + 1) begin
                if (alive[m] && (rank[3*m +: 3] == j[2:0]))
                    kept_type[2*j +: 2] = kept_type[2*j +: 2] | alive_type[2*m +: 2];
            end
        end
    end

    generate
        for (k = 0; k < 6; k = k + 1) begin : kept
            assign kept_valid[k] = kept_count > k;
        end
    endgenerate

    // Put a kept head in front of them
    // Only a head that stays can be kept, so the popped case takes the ranked acknowledgements alone.
    assign head_ack = occupied[0] & predict_kind;
    assign flush_kept = kept_count;
    assign survivor_valid = head_ack ? {kept_valid[4:0], 1'b1} : kept_valid;
    assign survivor_type = head_ack ? {kept_type[9:0], predict_type} : kept_type;

    // Shift and append for a head that stays and for a popped head
    assign occupied_up = {1'b0, occupied[5:1]};
    assign write_stay = {6{push_valid}} & ~occupied & {occupied[4:0], 1'b1};
    assign write_pop = {6{push_valid}} & ~occupied_up & {occupied_up[4:0], 1'b1};

    // Choose the source of each entry in both cases
    // A ready consumer pops only a valid head, so with an empty head it takes the choices of a head that stays, and
    // the head valid stays off the last gate. A queued entry takes the next one while reset opens its clock gate.
    (* keep *) wire [5:0] take_push_stay;
    (* keep *) wire [5:0] take_push_pop;
    (* keep *) wire [5:0] take_next_stay;
    (* keep *) wire [5:0] take_next_pop;
    (* keep *) wire [5:0] take_own_stay;
    (* keep *) wire [5:0] take_own_pop;

    assign reset_load = {{5{rst}}, 1'b0};
    assign take_push_stay = write_stay;
    assign take_push_pop = occupied[0] ? write_pop : write_stay;
    assign take_next_stay = ~write_stay & reset_load;
    assign take_next_pop = occupied[0] ? (~write_pop & (occupied_up | reset_load)) : take_next_stay;
    assign take_own_stay = ~write_stay & ~reset_load;
    assign take_own_pop = occupied[0] ? (~write_pop & ~occupied_up & ~reset_load) : take_own_stay;

    // Move every entry in both cases and select at the last gate
    // predict_ready and the flush arrive late, so only the last gate reads them, through one select for each of their
    // cases. The moves and choices are kept as nets, because synthesis would otherwise fold predict_ready back into
    // the shift logic, and every group of 16 bits has its own copies of the selects, which synthesis must not merge,
    // so that no deep buffer tree is needed. Only the opcode of a flushed entry depends on predict_ready.
    generate
        for (k = 0; k < 6; k = k + 1) begin : position
            wire [WIDTH-1:0] next_entry;
            wire [WIDTH-1:0] own_entry;

            (* dont_touch *) wire [3:0] waiting_pass;
            (* dont_touch *) wire [3:0] ready_pass;
            (* dont_touch *) wire       waiting_flush;
            (* dont_touch *) wire       ready_flush;
            (* dont_touch *) wire       flush_here;
            (* keep *) wire [WIDTH-1:0] moved_stay;
            (* keep *) wire [WIDTH-1:0] moved_pop;

            assign next_entry = entries[WIDTH*(k+1) +: WIDTH];
            assign own_entry = entries[WIDTH*k +: WIDTH];
            assign moved_stay = ({WIDTH{take_push_stay[k]}} & push_entry) | ({WIDTH{take_next_stay[k]}} & next_entry) | ({WIDTH{take_own_stay[k]}} & own_entry);
            assign moved_pop = ({WIDTH{take_push_pop[k]}} & push_entry) | ({WIDTH{take_next_pop[k]}} & next_entry) | ({WIDTH{take_own_pop[k]}} & own_entry);
            assign waiting_pass = {4{!predict_ready & !flush_fire}};
            assign ready_pass = {4{predict_ready & !flush_fire}};
            assign waiting_flush = !predict_ready & flush_fire;
            assign ready_flush = predict_ready & flush_fire;
            assign flush_here = flush_fire;

            for (b = 0; b < WIDTH; b = b + 1) begin : select
                if (b == TYPE_LOW || b == TYPE_LOW + 1) begin : opcode
                    assign entry_next[WIDTH*k + b] = (waiting_pass[b/16] & moved_stay[b]) | (ready_pass[b/16] & moved_pop[b]) | (waiting_flush & survivor_type[2*k + b - TYPE_LOW]) | (ready_flush & kept_type[2*k + b - TYPE_LOW]);
                end else if (b == KIND) begin : kind
                    assign entry_next[WIDTH*k + b] = (waiting_pass[b/16] & moved_stay[b]) | (ready_pass[b/16] & moved_pop[b]) | flush_here;
                end else begin : other
                    assign entry_next[WIDTH*k + b] = (waiting_pass[b/16] & moved_stay[b]) | (ready_pass[b/16] & moved_pop[b]);
                end
            end
        end
    endgenerate

    // Update occupancy
    (* keep *) wire [5:0] occupied_stay;
    (* keep *) wire [5:0] occupied_pop;

    assign occupied_stay = flush_fire ? survivor_valid : (occupied | write_stay);
    assign occupied_pop = flush_fire ? kept_valid : (occupied_up | write_pop);

    always @(posedge clk) begin
        if (rst)
            occupied <= 6'b0;
        else
            occupied <= pop ? occupied_pop : occupied_stay;
    end

    // Load the head register
    // The head drives the predict pins, so it is not clock-gated.
    always @(posedge clk) begin
        if (rst) begin
            predict_kind <= 1'b0;
            predict_status <= 2'b00;
            predict_conf <= 2'b00;
            predict_type <= 2'b00;
            predict_slot <= 2'b00;
            predict_taken <= 1'b0;
            predict_hit <= 1'b0;
        end else begin
            predict_kind <= entry_next[KIND];
            predict_status <= entry_next[57:56];
            predict_conf <= entry_next[55:54];
            predict_type <= entry_next[53:52];
            predict_slot <= entry_next[51:50];
            predict_taken <= entry_next[49];
            predict_hit <= entry_next[48];
        end
    end

    always @(posedge clk) begin
        predict_addr <= entry_next[47:0];
    end

    // Load the queued entries
    // A clock gate opens when either case may load its entry, and the case that does not load holds it. The moves and
    // the loads are kept as nets, so that the late flush passes one gate before the reset joins.
    (* keep *) wire [5:1] may_move;
    (* keep *) wire [5:1] load;

    assign may_move = write_stay[5:1] | write_pop[5:1] | occupied_up[5:1];
    assign load = {5{flush_fire}} | may_move;

    generate
        for (k = 1; k < 6; k = k + 1) begin : queued
            wire             gated_clk;
            reg  [WIDTH-1:0] entry;

            btb_clock_gate u_gate (
                .clk(clk),
                .enable(rst | load[k]),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                entry <= entry_next[WIDTH*k +: WIDTH];
            end

            assign entries[WIDTH*k +: WIDTH] = entry;
        end
    endgenerate

endmodule
