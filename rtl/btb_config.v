// Configuration path and invalidate walk
module btb_config (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       cfg_valid,
    input  wire [1:0] cfg_opcode,
    input  wire       cfg_taken,
    input  wire [7:0] cfg_operand,
    input  wire       cfg_port,
    output reg        cfg_done,
    output wire       enable,
    output wire [3:0] way_disable,
    output wire [7:0] seed,
    output wire       walk_valid,
    output wire [7:0] walk_set,
    output reg  [1:0] ack_req,
    output wire [1:0] ack_opcode,
    input  wire [1:0] ack_taken
);

    localparam [1:0] OPCODE_ENABLE = 2'd0;
    localparam [1:0] OPCODE_WAY_DISABLE = 2'd1;
    localparam [1:0] OPCODE_SEED = 2'd2;
    localparam [1:0] OPCODE_INVALIDATE = 2'd3;

    reg       enable_q;
    reg [3:0] way_disable_q;
    reg [7:0] seed_q;
    reg [1:0] ack_opcode_q;
    reg       ack_port_q;
    reg       walk_active;
    reg [7:0] walk_index;
    reg       walk_for_packet;

    // Take a packet only when idle
    wire idle = !walk_active && (ack_req == 2'b00) && !cfg_done;
    wire apply = cfg_valid && idle;

    // Decide whether the packet starts a walk
    wire seed_changes = (cfg_opcode == OPCODE_SEED) && (cfg_operand != seed_q);
    wire walk_start = apply && ((cfg_opcode == OPCODE_INVALIDATE) || seed_changes);
    wire walk_last = walk_active && (walk_index == 8'hff);

    // Gate settings
    wire settings_clk;
    btb_clock_gate u_settings_gate (
        .clk(clk),
        .enable(rst | apply),
        .test_enable(scan_en),
        .gated_clk(settings_clk)
    );

    // Apply settings
    always @(posedge settings_clk) begin
        if (rst) begin
            enable_q <= 1'b1;
            way_disable_q <= 4'b0000;
            seed_q <= 8'h00;
            ack_opcode_q <= 2'b00;
            ack_port_q <= 1'b0;
        end else begin
            if (cfg_opcode == OPCODE_ENABLE) begin
                enable_q <= cfg_taken;
            end
            if (cfg_opcode == OPCODE_WAY_DISABLE) begin
                way_disable_q <= cfg_operand[3:0];
            end
            if (cfg_opcode == OPCODE_SEED) begin
                seed_q <= cfg_operand;
            end
            ack_opcode_q <= cfg_opcode;
            ack_port_q <= cfg_port;
        end
    end

    // Gate walk counter
    wire walk_clk;
    btb_clock_gate u_walk_gate (
        .clk(clk),
        .enable(rst | walk_active | walk_start),
        .test_enable(scan_en),
        .gated_clk(walk_clk)
    );

    // Step walk, starting right after reset
    always @(posedge walk_clk) begin
        if (rst) begin
            walk_active <= 1'b1;
            walk_index <= 8'h00;
            walk_for_packet <= 1'b0;
        end else if (walk_start) begin
            walk_active <= 1'b1;
            walk_index <= 8'h00;
            walk_for_packet <= 1'b1;
        end else begin
            walk_active <= !walk_last;
            walk_index <= walk_index + 8'h01;
        end
    end

    // Request acknowledgement until the port takes it
    always @(posedge clk) begin
        if (rst) begin
            ack_req <= 2'b00;
            cfg_done <= 1'b0;
        end else begin
            ack_req[0] <= (apply && !walk_start && !cfg_port) || (walk_last && walk_for_packet && !ack_port_q) || (ack_req[0] && !ack_taken[0]);
            ack_req[1] <= (apply && !walk_start && cfg_port) || (walk_last && walk_for_packet && ack_port_q) || (ack_req[1] && !ack_taken[1]);
            cfg_done <= |(ack_req & ack_taken);
        end
    end

    assign enable = enable_q;
    assign way_disable = way_disable_q;
    assign seed = seed_q;
    assign walk_valid = walk_active;
    assign walk_set = walk_index;
    assign ack_opcode = ack_opcode_q;

endmodule
