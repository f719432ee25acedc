// Update queue
module btb_update_queue #(
    parameter BANKS = 4
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                rst_n,
    input  wire                rst_q,
    input  wire                scan_en,
    input  wire                update0_valid,
    input  wire                update0_kind,
    input  wire [47:0]         update0_addr,
    input  wire [3:0]          update0_start,
    input  wire [1:0]          update0_type,
    input  wire                update0_taken,
    input  wire [47:0]         update0_target,
    output reg                 update0_ready,
    input  wire                update1_valid,
    input  wire                update1_kind,
    input  wire [47:0]         update1_addr,
    input  wire [3:0]          update1_start,
    input  wire [1:0]          update1_type,
    input  wire                update1_taken,
    input  wire [47:0]         update1_target,
    output reg                 update1_ready,
    output wire [BANKS-1:0]    disp_valid,
    output wire [4*BANKS-1:0]  disp_entry,
    output wire [46*BANKS-1:0] disp_addr,
    output wire [4*BANKS-1:0]  disp_start,
    output wire [2*BANKS-1:0]  disp_type,
    output wire [BANKS-1:0]    disp_taken,
    output wire [30*BANKS-1:0] disp_target,
    output wire [2*BANKS-1:0]  disp_repeat,
    input  wire [BANKS-1:0]    disp_ready,
    input  wire [BANKS-1:0]    done_valid,
    input  wire [4*BANKS-1:0]  done_entry,
    input  wire [BANKS-1:0]    done_requeue,
    input  wire [BANKS-1:0]    done_write,
    input  wire [16*BANKS-1:0] cancel_mask,
    input  wire [BANKS-1:0]    busy,
    input  wire                walk_active,
    output wire                cfg_valid,
    output wire [1:0]          cfg_opcode,
    output wire                cfg_taken,
    output wire [7:0]          cfg_operand,
    output wire                cfg_port,
    input  wire                cfg_done
);

    localparam BB = (BANKS == 4) ? 2 : 1;

    // Inclusive prefix OR in four levels
    function [15:0] prefix_or;
        input [15:0] bits;
        reg [15:0] level1;
        reg [15:0] level2;
        reg [15:0] level3;
        begin
            level1 = bits | {bits[14:0], 1'b0};
            level2 = level1 | {level1[13:0], 2'b00};
            level3 = level2 | {level2[11:0], 4'h0};
            prefix_or = level3 | {level3[7:0], 8'h00};
        end
    endfunction

    // Keep the lowest set bit
    function [15:0] lowest;
        input [15:0] bits;
        reg [15:0] seen;
        begin
            seen = prefix_or(bits);
            lowest = bits & ~{seen[14:0], 1'b0};
        end
    endfunction

    // Encode a one-hot vector
    function [3:0] onehot_index;
        input [15:0] onehot;
        begin
            onehot_index[0] = |(onehot & 16'haaaa);
            onehot_index[1] = |(onehot & 16'hcccc);
            onehot_index[2] = |(onehot & 16'hf0f0);
            onehot_index[3] = |(onehot & 16'hff00);
        end
    endfunction

    // Count set bits
    function [4:0] count_ones;
        input [15:0] bits;
        reg [2:0] quarter0;
        reg [2:0] quarter1;
        reg [2:0] quarter2;
        reg [2:0] quarter3;
        begin
            quarter0 = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
            quarter1 = {2'b00, bits[4]} + {2'b00, bits[5]} + {2'b00, bits[6]} + {2'b00, bits[7]};
            quarter2 = {2'b00, bits[8]} + {2'b00, bits[9]} + {2'b00, bits[10]} + {2'b00, bits[11]};
            quarter3 = {2'b00, bits[12]} + {2'b00, bits[13]} + {2'b00, bits[14]} + {2'b00, bits[15]};
            count_ones = ({2'b00, quarter0} + {2'b00, quarter1}) + ({2'b00, quarter2} + {2'b00, quarter3});
        end
    endfunction

    // Port registers
    reg        port0_valid;
    reg        port0_kind;
    reg [47:2] port0_addr;
    reg [3:0]  port0_start;
    reg [1:0]  port0_type;
    reg        port0_taken;
    reg [31:0] port0_target;
    reg        port1_valid;
    reg        port1_kind;
    reg [47:2] port1_addr;
    reg [3:0]  port1_start;
    reg [1:0]  port1_type;
    reg        port1_taken;
    reg [31:0] port1_target;

    reg [15:0] youngest;

    // Flattened entry fields
    wire [15:0]      entry_port;
    wire [16*46-1:0] entry_addr;
    wire [16*4-1:0]  entry_start;
    wire [16*2-1:0]  entry_type;
    wire [15:0]      entry_taken;
    wire [16*30-1:0] entry_target;
    wire [16*2-1:0]  entry_repeat;
    wire [16*BB-1:0] entry_bank;
    wire [15:0]      waiting;
    wire [15:0]      in_flight;
    wire [15:0]      is_config;

    wire [15:0] occupied = waiting | in_flight | is_config;

    // Register the packet for the configuration path
    reg        packet_valid;
    reg [15:0] packet_entry;
    reg [1:0]  packet_opcode;
    reg        packet_taken;
    reg [7:0]  packet_operand;
    reg        packet_port;

    // Count entries that writes and acknowledgements free at this edge
    // An M step with nothing to write is left out, because its completion comes late from the merge logic, so its
    // entry counts as free one edge later.
    reg [2:0] freed_count;

    always @* begin : count_freed
        integer b;
        freed_count = {2'b00, cfg_done & (|(packet_entry & is_config))};
        for (b = 0; b < BANKS; b = b + 1) begin
            freed_count = freed_count + {2'b00, done_write[b]};
        end
    end

    // Compute readiness from taken entries and port registers
    wire [4:0] occupied_count = count_ones(occupied);
    wire [4:0] committed = occupied_count + {4'b0000, port0_valid} + {4'b0000, port1_valid} - {2'b00, freed_count};
    wire room_for_none = committed <= 5'd14;
    wire room_for_one = committed <= 5'd13;
    wire room_for_two = committed <= 5'd12;
    wire accept0 = update0_valid & update0_ready;
    wire accept1 = update1_valid & update1_ready;
    wire room = (accept0 & accept1) ? room_for_two : ((accept0 | accept1) ? room_for_one : room_for_none);

    // Register readies at the pins
    always @(posedge clk) begin
        update0_ready <= rst_n & rst_q & room;
        update1_ready <= rst_n & rst_q & room;
    end

    // Register updates at the pins
    always @(posedge clk) begin
        if (rst) begin
            port0_valid <= 1'b0;
            port1_valid <= 1'b0;
        end else begin
            port0_valid <= accept0;
            port1_valid <= accept1;
        end
    end

    always @(posedge clk) begin
        port0_kind <= update0_kind;
        port0_addr <= update0_addr[47:2];
        port0_start <= update0_start;
        port0_type <= update0_type;
        port0_taken <= update0_taken;
        port0_target <= update0_target[31:0];
        port1_kind <= update1_kind;
        port1_addr <= update1_addr[47:2];
        port1_start <= update1_start;
        port1_type <= update1_type;
        port1_taken <= update1_taken;
        port1_target <= update1_target[31:0];
    end

    wire [BB-1:0] port0_bank = port0_addr[6 +: BB];
    wire [BB-1:0] port1_bank = port1_addr[6 +: BB];
    wire port0_branch = port0_valid & !port0_kind;
    wire port0_packet = port0_valid & port0_kind;
    wire port1_branch = port1_valid & !port1_kind;

    // Match entries by bank
    reg [16*BANKS-1:0] bank_member;
    reg [15:0] port0_bank_member;
    reg [15:0] port1_bank_member;

    always @* begin : match_banks
        integer i;
        integer b;
        for (i = 0; i < 16; i = i + 1) begin
            for (b = 0; b < BANKS; b = b + 1) begin
                bank_member[16*b + i] = entry_bank[BB*i +: BB] == b;
            end
            port0_bank_member[i] = entry_bank[BB*i +: BB] == port0_bank;
            port1_bank_member[i] = entry_bank[BB*i +: BB] == port1_bank;
        end
    end

    // Order entries by age
    // Bit (i, j) with i < j is set when entry i is older than entry j. Bits of free entries go stale and are always masked.
    reg  [255:0] older;
    wire [255:0] age_pair;

    always @* begin : expand_age
        integer i;
        integer j;
        for (i = 0; i < 16; i = i + 1) begin
            for (j = 0; j < 16; j = j + 1) begin
                if (i < j) begin
                    older[16*j + i] = age_pair[16*j + i];
                end else if (i > j) begin
                    older[16*j + i] = !age_pair[16*i + j];
                end else begin
                    older[16*j + i] = 1'b0;
                end
            end
        end
    end

    // Find entries behind a waiting packet and the packet that is oldest
    reg [15:0] behind_packet;
    reg [15:0] oldest_packet;

    always @* begin : find_packets
        integer j;
        for (j = 0; j < 16; j = j + 1) begin
            behind_packet[j] = |(is_config & older[16*j +: 16]);
            oldest_packet[j] = is_config[j] & !(|(occupied & older[16*j +: 16]));
        end
    end

    // Collect completions and cancels of every bank
    reg [15:0] done_hit;
    reg [15:0] requeue_hit;
    reg [15:0] cancel_hit;

    always @* begin : collect_completions
        integer i;
        integer b;
        done_hit = 16'h0000;
        requeue_hit = 16'h0000;
        cancel_hit = 16'h0000;
        for (b = 0; b < BANKS; b = b + 1) begin
            for (i = 0; i < 16; i = i + 1) begin
                done_hit[i] = done_hit[i] | (done_valid[b] & (done_entry[4*b +: 4] == i));
                requeue_hit[i] = requeue_hit[i] | (done_valid[b] & done_requeue[b] & (done_entry[4*b +: 4] == i));
            end
            cancel_hit = cancel_hit | cancel_mask[16*b +: 16];
        end
    end

    // Pick free entries for the two ports
    wire [15:0] free_entries = ~occupied;
    wire [15:0] first_free = lowest(free_entries);
    wire [15:0] second_free = lowest(free_entries & ~first_free);

    // Declare allocation results used before they are computed
    wire        new0;
    wire        new1;
    wire [15:0] store0;
    wire [15:0] store1;
    wire [15:0] port1_slot = new0 ? second_free : first_free;
    wire        any_packet = |is_config;

    // Present the oldest waiting entry of every bank from registers
    wire [16*BANKS-1:0] presented;
    reg  [15:0] dispatch_fire;

    genvar g;
    generate
        for (g = 0; g < BANKS; g = g + 1) begin : bank_dispatch
            reg        valid;
            reg [15:0] entry;
            reg [47:2] addr;
            reg [3:0]  start;
            reg [1:0]  branch_type;
            reg        taken;
            reg [31:2] target;

            wire [15:0] shown = {16{valid}} & entry;
            wire fire = valid & disp_ready[g];
            wire withdraw = (done_valid[g] & done_requeue[g]) | (|cancel_mask[16*g +: 16]);

            // Choose the oldest waiting entry ahead of every packet
            wire [15:0] request = waiting & bank_member[16*g +: 16] & ~shown & ~behind_packet;
            reg  [15:0] select;

            always @* begin : choose_oldest
                integer j;
                for (j = 0; j < 16; j = j + 1) begin
                    select[j] = request[j] & !(|(request & older[16*j +: 16]));
                end
            end

            wire bank_open = !walk_active;
            wire found = (|select) & bank_open;

            // Hand a new update straight to an idle bank
            wire bypass0 = bank_open & !any_packet & port0_branch & (port0_bank == g);
            wire bypass1 = bank_open & !any_packet & !port0_packet & port1_branch & (port1_bank == g);

            reg [45:0] select_addr;
            reg [3:0]  select_start;
            reg [1:0]  select_type;
            reg        select_taken;
            reg [29:0] select_target;
            reg [1:0]  shown_repeat;

            // Select fields of the chosen entry
            always @* begin : select_fields
                integer e;
                select_addr = 46'd0;
                select_start = 4'h0;
                select_type = 2'b00;
                select_taken = 1'b0;
                select_target = 30'd0;
                shown_repeat = 2'b00;
                for (e = 0; e < 16; e = e + 1) begin
                    select_addr = select_addr | ({46{select[e]}} & entry_addr[46*e +: 46]);
                    select_start = select_start | ({4{select[e]}} & entry_start[4*e +: 4]);
                    select_type = select_type | ({2{select[e]}} & entry_type[2*e +: 2]);
                    select_taken = select_taken | (select[e] & entry_taken[e]);
                    select_target = select_target | ({30{select[e]}} & entry_target[30*e +: 30]);
                    shown_repeat = shown_repeat | ({2{entry[e]}} & entry_repeat[2*e +: 2]);
                end
            end

            // Gate the presentation register
            wire present_clk;
            btb_clock_gate u_present_gate (
                .clk(clk),
                .enable(rst | withdraw | fire | (!valid & (found | bypass0 | bypass1))),
                .test_enable(scan_en),
                .gated_clk(present_clk)
            );

            // Reload after a handshake, drop on a requeue or cancel
            always @(posedge present_clk) begin
                if (rst | withdraw) begin
                    valid <= 1'b0;
                end else begin
                    valid <= found | bypass0 | bypass1;
                end
            end

            always @(posedge present_clk) begin
                if (found) begin
                    entry <= select;
                    addr <= select_addr;
                    start <= select_start;
                    branch_type <= select_type;
                    taken <= select_taken;
                    target <= select_target;
                end else if (bypass0) begin
                    entry <= first_free;
                    addr <= port0_addr;
                    start <= port0_start;
                    branch_type <= port0_type;
                    taken <= port0_taken;
                    target <= port0_target[31:2];
                end else begin
                    entry <= port1_slot;
                    addr <= port1_addr;
                    start <= port1_start;
                    branch_type <= port1_type;
                    taken <= port1_taken;
                    target <= port1_target[31:2];
                end
            end

            // Read the repeat count live, since coalescing may raise it while the entry waits here
            assign presented[16*g +: 16] = shown;
            assign disp_valid[g] = valid;
            assign disp_entry[4*g +: 4] = onehot_index(entry);
            assign disp_addr[46*g +: 46] = addr;
            assign disp_start[4*g +: 4] = start;
            assign disp_type[2*g +: 2] = branch_type;
            assign disp_taken[g] = taken;
            assign disp_target[30*g +: 30] = target;
            assign disp_repeat[2*g +: 2] = shown_repeat;
        end
    endgenerate

    // Mark entries taken at this edge
    always @* begin : collect_dispatches
        integer b;
        dispatch_fire = 16'h0000;
        for (b = 0; b < BANKS; b = b + 1) begin
            dispatch_fire = dispatch_fire | ({16{disp_ready[b]}} & presented[16*b +: 16]);
        end
    end

    // Copy the fields of the youngest branch of every bank
    // A port that coalesces carries the same fields as its entry, so the copy loads from the port registers without waiting for the decision.
    wire [BANKS-1:0] port0_equal;
    wire [BANKS-1:0] port1_equal;
    wire [82:0] port0_fields = {port0_addr, port0_start, port0_type, port0_taken, port0_target[31:2]};
    wire [82:0] port1_fields = {port1_addr, port1_start, port1_type, port1_taken, port1_target[31:2]};

    generate
        for (g = 0; g < BANKS; g = g + 1) begin : bank_youngest
            reg [82:0] fields;

            wire from_port0 = port0_branch & (port0_bank == g);
            wire from_port1 = port1_branch & (port1_bank == g);

            wire fields_clk;
            btb_clock_gate u_fields_gate (
                .clk(clk),
                .enable(from_port0 | from_port1),
                .test_enable(scan_en),
                .gated_clk(fields_clk)
            );

            always @(posedge fields_clk) begin
                fields <= from_port1 ? port1_fields : port0_fields;
            end

            // Compare against both ports here, so that the port bank picks a result
            assign port0_equal[g] = fields == port0_fields;
            assign port1_equal[g] = fields == port1_fields;
        end
    endgenerate

    // Find the coalescing candidate of each port
    wire [15:0] port0_candidate = youngest & waiting & port0_bank_member;
    wire [15:0] port1_candidate = youngest & waiting & port1_bank_member;

    reg [1:0] candidate0_repeat;
    reg [1:0] candidate1_repeat;

    always @* begin : select_candidates
        integer i;
        candidate0_repeat = 2'b00;
        candidate1_repeat = 2'b00;
        for (i = 0; i < 16; i = i + 1) begin
            candidate0_repeat = candidate0_repeat | ({2{port0_candidate[i]}} & entry_repeat[2*i +: 2]);
            candidate1_repeat = candidate1_repeat | ({2{port1_candidate[i]}} & entry_repeat[2*i +: 2]);
        end
    end

    // Compare branch fields
    wire equal0 = port0_equal[port0_bank];
    wire equal1 = port1_equal[port1_bank];
    wire equal_ports = port0_fields == port1_fields;

    // Skip an entry that its bank takes at this edge
    wire blocked0 = |(port0_candidate & dispatch_fire);
    wire blocked1 = |(port1_candidate & dispatch_fire);

    // Decide coalescing for update 0
    wire coalesce0 = port0_branch & (|port0_candidate) & equal0 & (candidate0_repeat != 2'd3) & !blocked0;

    // Decide coalescing for update 1, behind update 0 of the same bank
    wire follow_port0 = port0_branch & (port0_bank == port1_bank);
    wire merge1_into_port0 = port1_branch & follow_port0 & equal_ports & !(coalesce0 & (candidate0_repeat == 2'd2));
    wire merge1_into_queue = port1_branch & !port0_packet & !follow_port0 & (|port1_candidate) & equal1 & (candidate1_repeat != 2'd3) & !blocked1;
    wire coalesce1 = merge1_into_port0 | merge1_into_queue;

    wire [15:0] merge_step = ({16{coalesce0}} & port0_candidate) | ({16{merge1_into_queue}} & port1_candidate);
    wire [15:0] merge_double = {16{coalesce0 & merge1_into_port0}} & port0_candidate;

    // Allocate free entries
    assign new0 = port0_valid & !coalesce0;
    assign new1 = port1_valid & !coalesce1;
    assign store0 = {16{new0}} & first_free;
    assign store1 = {16{new1}} & port1_slot;

    // Track the youngest branch entry of every bank
    wire packet_stored = (new0 & port0_kind) | (new1 & port1_kind);
    wire branch0_stored = new0 & !port0_kind;
    wire branch1_stored = new1 & !port1_kind;
    wire port0_superseded = new1 & (port1_kind | (port0_bank == port1_bank));
    reg [15:0] youngest_next;

    always @* begin : follow_youngest
        integer i;
        for (i = 0; i < 16; i = i + 1) begin
            if (store0[i]) begin
                youngest_next[i] = branch0_stored & !port0_superseded;
            end else if (store1[i]) begin
                youngest_next[i] = branch1_stored;
            end else begin
                youngest_next[i] = youngest[i] & !packet_stored & !(branch0_stored & port0_bank_member[i]) & !(branch1_stored & port1_bank_member[i]);
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            youngest <= 16'h0000;
        end else begin
            youngest <= youngest_next;
        end
    end

    // Age new entries against every other entry
    // Update 1 always takes the higher of two new entries, so a pair stored together needs no extra term.
    reg [255:0] age_pair_next;

    always @* begin : age_new_entries
        integer i;
        integer j;
        age_pair_next = 256'd0;
        for (i = 0; i < 16; i = i + 1) begin
            for (j = i + 1; j < 16; j = j + 1) begin
                if (store0[j] | store1[j]) begin
                    age_pair_next[16*j + i] = 1'b1;
                end else if (store0[i] | store1[i]) begin
                    age_pair_next[16*j + i] = 1'b0;
                end else begin
                    age_pair_next[16*j + i] = age_pair[16*j + i];
                end
            end
        end
    end

    // Gate the age bits, which change only when an entry is stored
    wire age_clk;
    btb_clock_gate u_age_gate (
        .clk(clk),
        .enable(rst | new0 | new1),
        .test_enable(scan_en),
        .gated_clk(age_clk)
    );

    generate
        for (g = 1; g < 16; g = g + 1) begin : age_column
            reg [g-1:0] entry_older;

            always @(posedge age_clk) begin
                if (rst) begin
                    entry_older <= {g{1'b0}};
                end else begin
                    entry_older <= age_pair_next[16*g +: g];
                end
            end

            assign age_pair[16*g +: 16] = {{(16-g){1'b0}}, entry_older};
        end
    endgenerate

    assign age_pair[15:0] = 16'h0000;

    // Fold packet operand bits 1:0 into the unused word offset
    wire [47:2] port0_store_addr = {port0_addr[47:4], port0_kind ? port0_target[1:0] : port0_addr[3:2]};
    wire [47:2] port1_store_addr = {port1_addr[47:4], port1_kind ? port1_target[1:0] : port1_addr[3:2]};

    // Share one write bus for the first free entry, so that the coalescing decision fans out once
    wire        first_port = !new0;
    wire        first_kind = new0 ? port0_kind : port1_kind;
    wire [47:2] first_addr = new0 ? port0_store_addr : port1_store_addr;
    wire [3:0]  first_start = new0 ? port0_start : port1_start;
    wire [1:0]  first_type = new0 ? port0_type : port1_type;
    wire        first_taken = new0 ? port0_taken : port1_taken;
    wire [31:2] first_target = new0 ? port0_target[31:2] : port1_target[31:2];
    wire        first_repeat = new0 & merge1_into_port0;

    // Queue entries
    generate
        for (g = 0; g < 16; g = g + 1) begin : queue_entry
            reg        port;
            reg [47:2] addr;
            reg [3:0]  start;
            reg [1:0]  branch_type;
            reg        taken;
            reg [31:2] target;
            reg        wait_dispatch;
            reg        flight;
            reg        packet;
            reg [1:0]  repeat_count;

            wire stored = store0[g] | store1[g];
            wire dispatched = dispatch_fire[g];
            wire cancelled = cancel_hit[g];
            wire completed = done_hit[g];
            wire config_freed = cfg_done & packet_entry[g];
            wire at_first = first_free[g];
            wire free = !(wait_dispatch | flight | packet);
            wire stored_packet = at_first ? first_kind : port1_kind;

            // Gate payload
            wire payload_clk;
            btb_clock_gate u_payload_gate (
                .clk(clk),
                .enable(stored),
                .test_enable(scan_en),
                .gated_clk(payload_clk)
            );

            // Store payload from its port register
            always @(posedge payload_clk) begin
                port <= at_first ? first_port : 1'b1;
                addr <= at_first ? first_addr : port1_store_addr;
                start <= at_first ? first_start : port1_start;
                branch_type <= at_first ? first_type : port1_type;
                taken <= at_first ? first_taken : port1_taken;
                target <= at_first ? first_target : port1_target[31:2];
            end

            // Gate state
            wire control_clk;
            btb_clock_gate u_control_gate (
                .clk(clk),
                .enable(rst | stored | dispatched | ((cancelled | completed) & !free) | config_freed | merge_step[g]),
                .test_enable(scan_en),
                .gated_clk(control_clk)
            );

            // Step entry state
            always @(posedge control_clk) begin
                if (rst) begin
                    wait_dispatch <= 1'b0;
                    flight <= 1'b0;
                    packet <= 1'b0;
                    repeat_count <= 2'd0;
                end else if (free) begin
                    wait_dispatch <= !stored_packet;
                    flight <= 1'b0;
                    packet <= stored_packet;
                    repeat_count <= {1'b0, at_first & first_repeat};
                end else if (dispatched) begin
                    wait_dispatch <= 1'b0;
                    flight <= 1'b1;
                end else if (cancelled) begin
                    wait_dispatch <= 1'b1;
                    flight <= 1'b0;
                end else if (completed) begin
                    flight <= 1'b0;
                    wait_dispatch <= requeue_hit[g];
                    if (requeue_hit[g]) begin
                        repeat_count <= repeat_count - 2'd1;
                    end
                end else if (config_freed) begin
                    packet <= 1'b0;
                end else if (merge_step[g]) begin
                    repeat_count <= repeat_count + (merge_double[g] ? 2'd2 : 2'd1);
                end
            end

            assign entry_port[g] = port;
            assign entry_addr[46*g +: 46] = addr;
            assign entry_start[4*g +: 4] = start;
            assign entry_type[2*g +: 2] = branch_type;
            assign entry_taken[g] = taken;
            assign entry_target[30*g +: 30] = target;
            assign entry_repeat[2*g +: 2] = repeat_count;
            assign entry_bank[BB*g +: BB] = addr[6 +: BB];
            assign waiting[g] = wait_dispatch;
            assign in_flight[g] = flight;
            assign is_config[g] = packet;
        end
    endgenerate

    // Select the oldest packet once every engine is idle
    reg [1:0] oldest_type;
    reg       oldest_taken;
    reg [7:0] oldest_operand;
    reg       oldest_port;

    always @* begin : select_packet
        integer i;
        oldest_type = 2'b00;
        oldest_taken = 1'b0;
        oldest_operand = 8'h00;
        oldest_port = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            oldest_type = oldest_type | ({2{oldest_packet[i]}} & entry_type[2*i +: 2]);
            oldest_taken = oldest_taken | (oldest_packet[i] & entry_taken[i]);
            oldest_operand = oldest_operand | ({8{oldest_packet[i]}} & {entry_target[30*i +: 6], entry_addr[46*i +: 2]});
            oldest_port = oldest_port | (oldest_packet[i] & entry_port[i]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            packet_valid <= 1'b0;
            packet_entry <= 16'h0000;
        end else begin
            packet_valid <= (|oldest_packet) & !(|busy) & !cfg_done;
            packet_entry <= oldest_packet;
        end
    end

    always @(posedge clk) begin
        packet_opcode <= oldest_type;
        packet_taken <= oldest_taken;
        packet_operand <= oldest_operand;
        packet_port <= oldest_port;
    end

    assign cfg_valid = packet_valid;
    assign cfg_opcode = packet_opcode;
    assign cfg_taken = packet_taken;
    assign cfg_operand = packet_operand;
    assign cfg_port = packet_port;

endmodule
