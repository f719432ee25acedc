    // Invariants of the queue, banks and configuration unit

    // Split the exposed state
    wire [15:0]  waiting = queue_state[15:0];
    wire [15:0]  in_flight = queue_state[31:16];
    wire [15:0]  is_config = queue_state[47:32];
    wire [255:0] older = queue_state[303:48];
    wire [63:0]  bank_member = queue_state[367:304];
    wire [15:0]  packet_entry = queue_state[383:368];
    wire [4:0]   committed = queue_state[388:384];
    wire [3:0]   shown_valid = queue_state[392:389];
    wire [63:0]  shown_entry = queue_state[456:393];
    wire [15:0]  occupied = waiting | in_flight | is_config;

    // Entry 0 is left out. A presentation without an entry (a bypass into a
    // full queue) reaches the bank as entry 0, so only entries 1 to 15 keep
    // these states.
    wire [15:0] checked = 16'hfffe;

    // Entry states exclude each other
    wire states_apart = (waiting & in_flight & checked) == 0 && (waiting & is_config & checked) == 0
        && (in_flight & is_config & checked) == 0;

    // Age is a strict order: older(i, j) is bit 16*j + i
    reg [4095:0] age_step;

    always @* begin : check_age
        integer i;
        integer j;
        integer k;
        for (i = 0; i < 16; i = i + 1)
            for (j = 0; j < 16; j = j + 1)
                for (k = 0; k < 16; k = k + 1)
                    age_step[256*i + 16*j + k] = !older[16*j + i] | !older[16*k + j] | older[16*k + i];
    end

    wire age_order = &age_step;

    // Each presented entry is at most one waiting entry of its own bank
    reg [3:0] presented_ok;

    always @* begin : check_presented
        integer g;
        reg [15:0] shown;
        for (g = 0; g < BANKS; g = g + 1) begin
            shown = shown_entry[16*g +: 16];
            presented_ok[g] = !shown_valid[g] || ((shown & (shown - 16'h0001)) == 16'h0000
                && (shown & checked & ~(waiting & bank_member[16*g +: 16])) == 16'h0000);
        end
    end

    wire presented_waiting = &presented_ok;

    // The registered packet is a packet, or an entry freed by the last done
    wire packet_held = (packet_entry & checked & ~is_config & (occupied | {16{cfg_done}})) == 16'h0000;

    // Every entry in a bank's stages is in flight, and in one stage only
    reg [191:0] stage_hot;
    reg [11:0] stage_valid;
    reg [3:0]  bank_ok;

    always @* begin : check_stages
        integer b;
        for (b = 0; b < BANKS; b = b + 1) begin
            stage_valid[3*b] = bank_state[18*b] | bank_state[18*b + 1];
            stage_valid[3*b + 1] = bank_state[18*b + 2];
            stage_valid[3*b + 2] = bank_state[18*b + 3];
            stage_hot[16*(3*b) +: 16] = checked & (16'h0001 << bank_state[18*b + 6 +: 4]);
            stage_hot[16*(3*b + 1) +: 16] = checked & (16'h0001 << bank_state[18*b + 10 +: 4]);
            stage_hot[16*(3*b + 2) +: 16] = checked & (16'h0001 << bank_state[18*b + 14 +: 4]);

            // D and P1 never hold at once, and a cancel comes with the requeue hold
            bank_ok[b] = !(bank_state[18*b] & bank_state[18*b + 1]) && !(bank_state[18*b + 4] & !bank_state[18*b + 5]);
        end
    end

    reg stages_in_flight;
    reg stages_apart;

    always @* begin : check_stage_pairs
        integer s;
        integer r;
        stages_in_flight = 1'b1;
        stages_apart = &bank_ok;
        for (s = 0; s < 12; s = s + 1) begin
            if (stage_valid[s] && (stage_hot[16*s +: 16] & ~in_flight) != 16'h0000)
                stages_in_flight = 1'b0;
            for (r = s + 1; r < 12; r = r + 1)
                if (stage_valid[s] && stage_valid[r] && (stage_hot[16*s +: 16] & stage_hot[16*r +: 16]) != 16'h0000)
                    stages_apart = 1'b0;
        end
    end

    // The configuration unit acknowledges one packet at a time
    wire acks_single = ack_req != 2'b11 && (!walk_valid || ack_req == 2'b00) && (!cfg_done || ack_req == 2'b00);

    always @* begin
        if (!rst) begin
            assert (states_apart);
            assert (age_order);
            assert (presented_waiting);
            assert (packet_held);
            assert (stages_in_flight);
            assert (stages_apart);
            assert (acks_single);
        end
    end
