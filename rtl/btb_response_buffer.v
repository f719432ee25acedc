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
    wire [5:0]         occupied_shift;
    wire [5:0]         write;
    wire [5:0]         load;
    wire [5:0]         survivor_valid;
    wire [11:0]        survivor_type;
    wire [5:0]         occupied_next;
    wire [WIDTH*6-1:0] entry_next;
    wire               pop;

    genvar k;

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
    reg  [11:0] kept_type;
    wire [13:2] alive_type;
    wire [5:0]  kept_valid;
    wire        head_kept;
    integer     i;
    integer     j;
    integer     m;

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

    // Put a kept head in front of them
    assign head_ack = occupied[0] & predict_kind;
    assign head_kept = head_ack & !pop;
    assign flush_kept = kept_count;

    generate
        for (k = 0; k < 6; k = k + 1) begin : kept
            assign kept_valid[k] = kept_count > k;
        end
    endgenerate

    assign survivor_valid = head_kept ? {kept_valid[4:0], 1'b1} : kept_valid;
    assign survivor_type = head_kept ? {kept_type[9:0], predict_type} : kept_type;

    // Shift on pop and append the push
    assign occupied_up = {1'b0, occupied[5:1]};
    assign occupied_shift = pop ? occupied_up : occupied;
    assign write = {6{push_valid}} & ~occupied_shift & {occupied_shift[4:0], 1'b1};
    assign load = {6{flush_fire}} | write | ({6{pop}} & occupied_up);

    generate
        for (k = 0; k < 6; k = k + 1) begin : position
            wire [WIDTH-1:0] shifted_entry;
            wire [WIDTH-1:0] flushed_entry;

            assign shifted_entry = write[k] ? push_entry : entries[WIDTH*(k+1) +: WIDTH];
            assign flushed_entry = {1'b1, 4'b0, survivor_type[2*k +: 2], 52'b0};
            assign entry_next[WIDTH*k +: WIDTH] = flush_fire ? flushed_entry : shifted_entry;
        end
    endgenerate

    // Update occupancy
    assign occupied_next = flush_fire ? survivor_valid : (occupied_shift | write);

    always @(posedge clk) begin
        if (rst)
            occupied <= 6'b0;
        else
            occupied <= occupied_next;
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
        end else if (load[0]) begin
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
        if (load[0])
            predict_addr <= entry_next[47:0];
    end

    // Load the queued entries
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
