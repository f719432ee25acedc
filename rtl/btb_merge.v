// Merge step of one update
module btb_merge (
  input  wire [383:0] set_data,
  input  wire [8:0]   good,
  input  wire [3:0]   way_disable,
  input  wire [20:0]  tag,
  input  wire [3:0]   offset,
  input  wire [3:0]   start,
  input  wire [1:0]   branch_type,
  input  wire         taken,
  input  wire [29:0]  target,
  input  wire [1:0]   repeat_count,
  output wire [383:0] merged_data,
  output wire [8:0]   merged_good,
  output wire [3:0]   write_way,
  output wire         write,
  output wire         split
);

  // Apply the confidence rule up to four times
  function [3:0] confidence_rule;
    input       exit_is_branch;
    input [1:0] confidence;
    input       outcome;
    input [2:0] applications;
    reg         at_branch;
    reg [1:0]   count;
    reg         moved;
    reg         retarget;
    integer     k;
    begin
      at_branch = exit_is_branch;
      count = confidence;
      moved = 1'b0;
      retarget = 1'b0;
      for (k = 0; k < 4; k = k + 1) begin
        if (k < applications) begin
          if (outcome) begin
            if (at_branch) begin
              if (count != 2'd3)
                count = count + 2'd1;
              retarget = 1'b1;
            end
            else if (count < 2'd2) begin
              at_branch = 1'b1;
              moved = 1'b1;
              count = 2'd2;
              retarget = 1'b1;
            end
            else begin
              count = count - 2'd1;
            end
          end
          else if (at_branch) begin
            if (count != 2'd0)
              count = count - 2'd1;
          end
        end
      end
      confidence_rule = {moved, retarget, count};
    end
  endfunction

  // Point the PLRU away from a written way
  function [2:0] plru_touch;
    input [2:0] bits;
    input [3:0] way;
    begin
      plru_touch[0] = (way[0] | way[1]) ? 1'b1 : ((way[2] | way[3]) ? 1'b0 : bits[0]);
      plru_touch[1] = way[0] ? 1'b1 : (way[1] ? 1'b0 : bits[1]);
      plru_touch[2] = way[2] ? 1'b1 : (way[3] ? 1'b0 : bits[2]);
    end
  endfunction

  // Clamp the fetch start to the branch
  wire [3:0] fetch_start;
  assign fetch_start = (start > offset) ? offset : start;

  wire [6:0] new_slot;
  assign new_slot = {1'b1, offset, branch_type};

  wire [2:0] applications;
  assign applications = {1'b0, repeat_count} + 3'd1;

  // Take the PLRU bits and way enables
  wire [2:0] plru;
  assign plru = set_data[382:380];

  wire [3:0] enabled;
  assign enabled = ~way_disable;

  // Compute each way's result as if it covered the branch
  wire [3:0]   hit;
  wire [3:0]   covers_fetch;
  wire [3:0]   replaceable;
  wire [3:0]   splits;
  wire [3:0]   retargets;
  wire [255:0] candidate_desc;
  wire [255:0] candidate_tail;
  wire [119:0] candidate_tail_target;
  wire         lower_allowed;

  assign lower_allowed = ~|covers_fetch;

  genvar w;
  genvar k;
  generate
    for (w = 0; w < 4; w = w + 1) begin : way

      wire [63:0] desc;
      wire        valid;
      wire [20:0] way_tag;
      wire [3:0]  way_start;
      wire [3:0]  way_len;
      wire [27:0] slots;
      wire [1:0]  exit_index;
      wire [1:0]  confidence;
      wire [29:0] old_target;
      wire        usable;
      wire        tag_match;
      wire [3:0]  way_end;

      assign desc = set_data[64*w +: 64];
      assign valid = desc[63];
      assign way_tag = desc[62:42];
      assign way_start = desc[41:38];
      assign way_len = desc[37:34];
      assign slots = {desc[12:6], desc[19:13], desc[26:20], desc[33:27]};
      assign exit_index = desc[5:4];
      assign confidence = desc[3:2];
      assign old_target = set_data[256 + 31*w +: 30];

      // Match tag and range
      assign usable = enabled[w] & valid & good[w] & good[4+w];
      assign tag_match = (way_tag == tag);
      assign way_end = way_start + way_len;
      assign hit[w] = usable & tag_match & (way_start <= offset) & (offset <= way_end);
      assign covers_fetch[w] = usable & tag_match & (way_start <= fetch_start) & (fetch_start <= way_end);
      assign replaceable[w] = enabled[w] & ~(valid & good[w] & good[4+w]);

      // Compare slot offsets with the branch
      wire [3:0] slot_match;
      wire [3:0] slot_below;
      wire [27:0] insert_slots;
      wire [27:0] match_slots;
      wire [6:0]  fifth_slot;

      for (k = 0; k < 4; k = k + 1) begin : slot
        assign slot_match[k] = slots[7*k+6] & (slots[7*k+5 -: 4] == offset);
        assign slot_below[k] = slots[7*k+6] & (slots[7*k+5 -: 4] < offset);
        assign match_slots[7*k +: 7] = slot_match[k] ? new_slot : slots[7*k +: 7];
        if (k == 0) begin : first
          assign insert_slots[6:0] = slot_below[0] ? slots[6:0] : new_slot;
        end
        else begin : later
          assign insert_slots[7*k +: 7] = slot_below[k] ? slots[7*k +: 7] : (slot_below[k-1] ? new_slot : slots[7*(k-1) +: 7]);
        end
      end

      assign fifth_slot = slot_below[3] ? new_slot : slots[27:21];

      // Find the branch index
      wire       match;
      wire       full;
      wire [2:0] below_count;
      wire [1:0] match_index;
      wire       exit_is_branch;
      wire [2:0] shifted_exit;
      wire [2:0] branch_index;

      assign match = |slot_match;
      assign full = slots[27];
      assign splits[w] = full & ~match;
      assign below_count = slot_below[3] ? 3'd4 : (slot_below[2] ? 3'd3 : (slot_below[1] ? 3'd2 : (slot_below[0] ? 3'd1 : 3'd0)));
      assign match_index = {slot_match[3] | slot_match[2], slot_match[3] | slot_match[1]};
      assign exit_is_branch = slot_match[exit_index];
      assign shifted_exit = (~match & ({1'b0, exit_index} >= below_count)) ? ({1'b0, exit_index} + 3'd1) : {1'b0, exit_index};
      assign branch_index = match ? {1'b0, match_index} : below_count;

      // Apply confidence, once only for a split
      wire [3:0] rule;
      wire [2:0] final_exit;
      wire [1:0] final_confidence;
      wire [29:0] final_target;

      assign rule = confidence_rule(exit_is_branch, confidence, taken, splits[w] ? 3'd1 : applications);
      assign retargets[w] = rule[2];
      assign final_exit = rule[3] ? branch_index : shifted_exit;
      assign final_confidence = rule[1:0];
      assign final_target = rule[2] ? target : old_target;

      // Lower the start when nothing covers the fetch start
      // Every length is computed for both starts and selected late, so that no subtraction follows the covering check.
      wire       lower;
      wire [3:0] new_start;
      wire [3:0] merged_len;

      assign lower = lower_allowed & (way_start > fetch_start);
      assign new_start = lower ? fetch_start : way_start;
      assign merged_len = lower ? (way_end - fetch_start) : way_len;

      // Build the head and tail of a split
      wire [1:0]  head_last;
      wire        head_has_exit;
      wire [27:0] head_slots;
      wire [34:0] five_slots;
      wire [34:0] tail_shifted;
      wire [3:0]  tail_start;
      wire [2:0]  tail_exit;

      wire [3:0] head_len_lowered;
      wire [3:0] head_len_kept;
      wire [3:0] head_len;
      wire [3:0] tail_len;

      assign head_last = below_count[2] ? 2'd3 : below_count[1:0];
      assign head_len_lowered = below_count[2] ? (offset - fetch_start - 4'd1) : (offset - fetch_start);
      assign head_len_kept = below_count[2] ? (offset - way_start - 4'd1) : (offset - way_start);
      assign head_len = lower ? head_len_lowered : head_len_kept;
      assign tail_len = below_count[2] ? (way_end - offset) : (way_end - offset - 4'd1);
      assign head_has_exit = (final_exit <= {1'b0, head_last});
      assign head_slots[6:0] = insert_slots[6:0];
      assign head_slots[13:7] = (head_last >= 2'd1) ? insert_slots[13:7] : 7'd0;
      assign head_slots[20:14] = (head_last >= 2'd2) ? insert_slots[20:14] : 7'd0;
      assign head_slots[27:21] = (head_last == 2'd3) ? insert_slots[27:21] : 7'd0;
      assign five_slots = {fifth_slot, insert_slots};
      assign tail_shifted = five_slots >> (7 * ({1'b0, head_last} + 3'd1));
      assign tail_start = below_count[2] ? offset : (offset + 4'd1);
      assign tail_exit = final_exit - {1'b0, head_last} - 3'd1;

      // Assemble the candidate descriptors
      wire [63:0] merged_desc;
      wire [63:0] head_desc;
      wire [27:0] merged_slots;

      assign merged_slots = match ? match_slots : insert_slots;
      assign merged_desc = {1'b1, way_tag, new_start, merged_len,
                            merged_slots[6:0], merged_slots[13:7], merged_slots[20:14], merged_slots[27:21],
                            final_exit[1:0], final_confidence, 2'b00};
      assign head_desc = {1'b1, way_tag, new_start, head_len,
                          head_slots[6:0], head_slots[13:7], head_slots[20:14], head_slots[27:21],
                          head_has_exit ? final_exit[1:0] : 2'd0,
                          head_has_exit ? final_confidence : 2'd0, 2'b00};
      assign candidate_desc[64*w +: 64] = splits[w] ? head_desc : merged_desc;
      assign candidate_tail[64*w +: 64] = {1'b1, way_tag, tail_start, tail_len,
                                           tail_shifted[6:0], tail_shifted[13:7], tail_shifted[20:14], tail_shifted[27:21],
                                           head_has_exit ? 2'd0 : tail_exit[1:0],
                                           head_has_exit ? 2'd0 : final_confidence, 2'b00};
      assign candidate_tail_target[30*w +: 30] = final_target;

    end
  endgenerate

  // Pick the covering way
  wire [3:0] covering;
  wire       any_covering;

  assign covering[0] = hit[0];
  assign covering[1] = hit[1] & ~hit[0];
  assign covering[2] = hit[2] & ~hit[1] & ~hit[0];
  assign covering[3] = hit[3] & ~hit[2] & ~hit[1] & ~hit[0];
  assign any_covering = |hit;

  // Choose the victim
  // A PLRU pick passes to the other pair when its pair is wholly disabled, and to the other way of the pair when its way is disabled. Every enabled way then takes its turn.
  wire [3:0] first_replaceable;
  wire [1:0] lower_pick;
  wire [1:0] upper_pick;
  wire       upper_pair;
  wire [3:0] victim;

  assign first_replaceable[0] = replaceable[0];
  assign first_replaceable[1] = replaceable[1] & ~replaceable[0];
  assign first_replaceable[2] = replaceable[2] & ~replaceable[1] & ~replaceable[0];
  assign first_replaceable[3] = replaceable[3] & ~replaceable[2] & ~replaceable[1] & ~replaceable[0];
  assign lower_pick = (&enabled[1:0]) ? {plru[1], ~plru[1]} : enabled[1:0];
  assign upper_pick = (&enabled[3:2]) ? {plru[2], ~plru[2]} : enabled[3:2];
  assign upper_pair = plru[0] ? (|enabled[3:2]) : ~(|enabled[1:0]);
  assign victim = (|replaceable) ? first_replaceable : (upper_pair ? {upper_pick, 2'b00} : {2'b00, lower_pick});

  // Choose the tail victim for each covering way
  // The head write points the PLRU root away from the covering pair and the pair bit away from the covering way, so the tail victim depends only on the covering way and is found before that way is known.
  wire [3:0]  tail_victim_lower;
  wire [3:0]  tail_victim_upper;
  wire [15:0] tail_victims;

  assign tail_victim_lower = (|replaceable) ? first_replaceable : {upper_pick, 2'b00};
  assign tail_victim_upper = (|replaceable) ? first_replaceable : {2'b00, lower_pick};

  // Stay in the covering pair when the other pair is disabled
  assign tail_victims[3:0] = (|tail_victim_lower) ? tail_victim_lower : {2'b00, enabled[1], ~enabled[1]};
  assign tail_victims[7:4] = (|tail_victim_lower) ? tail_victim_lower : {2'b00, ~enabled[0], enabled[0]};
  assign tail_victims[11:8] = (|tail_victim_upper) ? tail_victim_upper : {enabled[3], ~enabled[3], 2'b00};
  assign tail_victims[15:12] = (|tail_victim_upper) ? tail_victim_upper : {~enabled[2], enabled[2], 2'b00};

  // Allocate when nothing covers a taken branch
  wire [3:0]  allocated;
  wire [63:0] fresh_desc;

  assign allocated = (~any_covering & taken) ? victim : 4'd0;
  assign fresh_desc = {1'b1, tag, fetch_start, 4'd15 - fetch_start, new_slot, 21'd0,
                       2'd0, (repeat_count == 2'd0) ? 2'd2 : 2'd3, 2'b00};

  // Place the tail of a split
  wire [3:0]  head_way;
  wire [3:0]  tail_way;
  wire [63:0] tail_desc;
  wire [29:0] tail_target;

  assign head_way = covering | allocated;
  assign tail_way = ({4{covering[0] & splits[0]}} & tail_victims[3:0]) |
                    ({4{covering[1] & splits[1]}} & tail_victims[7:4]) |
                    ({4{covering[2] & splits[2]}} & tail_victims[11:8]) |
                    ({4{covering[3] & splits[3]}} & tail_victims[15:12]);
  assign tail_desc = ({64{covering[0]}} & candidate_tail[63:0]) |
                     ({64{covering[1]}} & candidate_tail[127:64]) |
                     ({64{covering[2]}} & candidate_tail[191:128]) |
                     ({64{covering[3]}} & candidate_tail[255:192]);
  assign tail_target = ({30{covering[0]}} & candidate_tail_target[29:0]) |
                       ({30{covering[1]}} & candidate_tail_target[59:30]) |
                       ({30{covering[2]}} & candidate_tail_target[89:60]) |
                       ({30{covering[3]}} & candidate_tail_target[119:90]);

  assign write_way = head_way | tail_way;
  assign write = |write_way;
  assign split = |(covering & splits);

  // Replace the written ways, keep the others
  // A tail whose victim is the covering way itself replaces the head there.
  generate
    for (w = 0; w < 4; w = w + 1) begin : result
      assign merged_data[64*w +: 64] = tail_way[w] ? tail_desc :
                                       (covering[w] ? candidate_desc[64*w +: 64] :
                                       (allocated[w] ? fresh_desc : set_data[64*w +: 64]));
      assign merged_data[256 + 31*w +: 30] = tail_way[w] ? tail_target :
                                             ((covering[w] & retargets[w]) | allocated[w]) ? target : set_data[256 + 31*w +: 30];
      assign merged_data[256 + 31*w + 30] = set_data[256 + 31*w + 30];
    end
  endgenerate

  // Touch the PLRU with the head, then with the tail
  assign merged_data[382:380] = plru_touch(plru_touch(plru, head_way), tail_way);
  assign merged_data[383] = set_data[383];

  // Mark written entries good, since the write gives them fresh parity
  assign merged_good[3:0] = good[3:0] | write_way;
  assign merged_good[7:4] = good[7:4] | write_way;
  assign merged_good[8] = good[8] | write;

endmodule
