// Exit slot select and next fetch address
module btb_slot_select (
    input  wire [47:2] address,
    input  wire [41:2] descriptor,
    input  wire [29:0] target,
    input  wire        hit,
    input  wire        kind,
    input  wire [1:0]  opcode,
    output wire [47:0] next_address,
    output wire        taken,
    output wire [1:0]  slot,
    output wire [1:0]  branch_type,
    output wire [1:0]  conf
);

    wire [3:0]  offset;
    wire [3:0]  start;
    wire [3:0]  length;
    wire [1:0]  exit_index;
    wire [1:0]  confidence;
    wire [3:0]  slot_ahead;
    wire [7:0]  slot_types;
    wire [4:0]  fall_through;
    wire [41:0] region;
    wire [41:0] region_next;
    wire        same_region;
    wire [41:0] next_region;
    wire [3:0]  next_word;

    assign offset = address[5:2];
    assign start = descriptor[41:38];
    assign length = descriptor[37:34];
    assign exit_index = descriptor[5:4];
    assign confidence = descriptor[3:2];

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : branch_slot
            // Compare each slot with the fetch offset
            assign slot_ahead[k] = descriptor[33 - 7*k] & (descriptor[32 - 7*k -: 4] >= offset);
            assign slot_types[2*k +: 2] = descriptor[28 - 7*k -: 2];
        end
    endgenerate

    // Predict the exit slot
    assign taken = hit & confidence[1] & slot_ahead[exit_index];

    // Find the word after the block
    assign fall_through = {1'b0, start} + {1'b0, length} + 5'd1;

    // Increment the region beside the word sum
    // The increment is a prefix AND in six levels and the word carry only selects its result, so no carry ripples
    // through the 42 region bits. Area-only mapping turns the prefix back into a chain; timing-driven mapping keeps it.
    reg [41:0] ones_below;
    integer    level;
    integer    i;

    assign region = address[47:6];

    always @* begin
        ones_below = {region[40:0], 1'b1};
        for (level = 1; level < 42; level = level * 2) begin
            for (i = 41; i >= level; i = i - 1)
                ones_below[i] = ones_below[i] & ones_below[i - level];
        end
    end

    assign region_next = region ^ ones_below;
    assign same_region = hit & !fall_through[4];

    // Choose target, fall-through or next region
    assign next_region = taken ? {address[47:32], target[29:4]} : (same_region ? region : region_next);
    assign next_word = taken ? target[3:0] : (hit ? fall_through[3:0] : 4'b0000);
    assign next_address = kind ? 48'b0 : {next_region, next_word, 2'b00};

    // Report the exit slot of a hit
    assign slot = hit ? exit_index : 2'b00;
    assign conf = hit ? confidence : 2'b00;
    assign branch_type = kind ? opcode : (hit ? slot_types[2*exit_index +: 2] : 2'b00);

endmodule
