// Robin-BTB reference model
`timescale 1ns / 1ps

package btb_model_pkg;

  typedef struct packed {
    bit        kind;
    bit [1:0]  status;
    bit [47:0] addr;
    bit        hit;
    bit        taken;
    bit [1:0]  slot;
    bit [1:0]  btype;
    bit [1:0]  conf;
  } response_t;

  typedef struct packed {
    bit            valid;
    bit [20:0]     tag;
    bit [3:0]      start;
    bit [3:0]      len;
    bit [3:0]      slot_valid;
    bit [3:0][3:0] slot_offset;
    bit [3:0][1:0] slot_type;
    bit [1:0]      exit_index;
    bit [1:0]      conf;
  } descriptor_t;

  localparam bit [1:0] STATUS_HIT      = 2'd0;
  localparam bit [1:0] STATUS_MISS     = 2'd1;
  localparam bit [1:0] STATUS_CONFLICT = 2'd2;
  localparam bit [1:0] STATUS_DISABLED = 2'd3;

  localparam bit [1:0] OP_ENABLE     = 2'd0;
  localparam bit [1:0] OP_WAYS       = 2'd1;
  localparam bit [1:0] OP_SEED       = 2'd2;
  localparam bit [1:0] OP_INVALIDATE = 2'd3;

  // Descriptor encoding
  function automatic bit [63:0] encode(descriptor_t d);
    bit [63:0] raw;
    raw = '0;
    raw[63] = d.valid;
    raw[62:42] = d.tag;
    raw[41:38] = d.start;
    raw[37:34] = d.len;
    for (int k = 0; k < 4; k++) begin
      raw[33 - 7 * k] = d.slot_valid[k];
      raw[32 - 7 * k -: 4] = d.slot_offset[k];
      raw[28 - 7 * k -: 2] = d.slot_type[k];
    end
    raw[5:4] = d.exit_index;
    raw[3:2] = d.conf;
    raw[1] = ^raw[63:32];
    raw[0] = ^raw[31:2];
    return raw;
  endfunction

  function automatic descriptor_t decode(bit [63:0] raw);
    descriptor_t d;
    d.valid = raw[63];
    d.tag = raw[62:42];
    d.start = raw[41:38];
    d.len = raw[37:34];
    for (int k = 0; k < 4; k++) begin
      d.slot_valid[k] = raw[33 - 7 * k];
      d.slot_offset[k] = raw[32 - 7 * k -: 4];
      d.slot_type[k] = raw[28 - 7 * k -: 2];
    end
    d.exit_index = raw[5:4];
    d.conf = raw[3:2];
    return d;
  endfunction

  function automatic bit descriptor_good(bit [63:0] raw);
    return (raw[1] == ^raw[63:32]) && (raw[0] == ^raw[31:2]);
  endfunction

  function automatic int slot_count(descriptor_t d);
    int count;
    count = 0;
    for (int k = 0; k < 4; k++)
      if (d.slot_valid[k])
        count++;
    return count;
  endfunction

  function automatic int range_end(descriptor_t d);
    return int'(d.start) + int'(d.len);
  endfunction

  function automatic bit [47:0] next_region(bit [47:0] addr);
    return {addr[47:6], 6'b0} + 48'd64;
  endfunction

  function automatic response_t blocked_response(bit [47:0] addr, bit [1:0] status);
    response_t r;
    r = '0;
    r.status = status;
    r.addr = next_region(addr);
    return r;
  endfunction

  function automatic response_t ack_response(bit [1:0] opcode);
    response_t r;
    r = '0;
    r.kind = 1'b1;
    r.btype = opcode;
    return r;
  endfunction

  class btb_model;
    int banks;
    bit enable;
    bit [3:0] way_disable;
    bit [7:0] seed;
    bit [63:0] desc_mem [4][512][4];
    bit [127:0] target_mem [4][512];

    int writes;
    int allocations;
    int insertions;
    int splits;
    int lowered_starts;
    int dropped;

    function new(int bank_count);
      banks = bank_count;
      writes = 0;
      allocations = 0;
      insertions = 0;
      splits = 0;
      lowered_starts = 0;
      dropped = 0;
      reset();
    endfunction

    // Reset values and the walk that follows
    function void reset();
      enable = 1'b1;
      way_disable = 4'b0;
      seed = 8'b0;
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 512; s++) begin
          for (int w = 0; w < 4; w++)
            desc_mem[b][s][w] = '0;
          target_mem[b][s] = '0;
        end
    endfunction

    // Address split
    function int bank_of(bit [47:0] addr);
      return (banks == 4) ? int'(addr[7:6]) : int'(addr[6]);
    endfunction

    function bit [8:0] hash_of(bit [47:0] addr, bit [7:0] seed_value);
      if (banks == 4)
        return {1'b0, addr[23:16] ^ addr[31:24] ^ addr[39:32] ^ addr[47:40] ^ seed_value};
      return addr[24:16] ^ addr[33:25] ^ addr[42:34] ^ {4'b0, addr[47:43]} ^ {1'b0, seed_value};
    endfunction

    function int set_of(bit [47:0] addr);
      bit [8:0] h;
      h = hash_of(addr, seed);
      if (banks == 4)
        return int'(addr[15:8] ^ h[7:0]);
      return int'(addr[15:7] ^ h);
    endfunction

    function bit [20:0] tag_of(bit [47:0] addr);
      return addr[36:16] ^ {10'b0, addr[47:37]};
    endfunction

    // Build an address of a given bank, set and upper part with the current seed
    function bit [47:0] address(int bank, int set, bit [31:0] upper, int word);
      bit [47:0] addr;
      bit [8:0] h;
      bit [8:0] index;
      addr = '0;
      addr[47:16] = upper;
      h = hash_of(addr, seed);
      index = 9'(set) ^ h;
      if (banks == 4) begin
        addr[15:8] = index[7:0];
        addr[7:6] = 2'(bank);
      end
      else begin
        addr[15:7] = index;
        addr[6] = 1'(bank);
      end
      addr[5:2] = 4'(word);
      return addr;
    endfunction

    // Tree PLRU
    // The victim is taken among the enabled ways: a pair with no enabled way passes to the other pair, and a disabled
    // way to the other way of its pair, so that every enabled way takes its turn.
    function int enabled_plru_victim(bit [2:0] plru);
      int pair;
      int way;
      pair = plru[0] ? 1 : 0;
      if (way_disable[2 * pair] && way_disable[2 * pair + 1])
        pair = 1 - pair;
      way = 2 * pair + ((pair == 1) ? int'(plru[2]) : int'(plru[1]));
      if (way_disable[way])
        way = way ^ 1;
      return way;
    endfunction

    function bit [2:0] plru_touch(bit [2:0] plru, int way);
      bit [2:0] next;
      next = plru;
      case (way)
        0: begin next[0] = 1'b1; next[1] = 1'b1; end
        1: begin next[0] = 1'b1; next[1] = 1'b0; end
        2: begin next[0] = 1'b0; next[2] = 1'b1; end
        default: begin next[0] = 1'b0; next[2] = 1'b0; end
      endcase
      return next;
    endfunction

    function bit [29:0] target_entry(int bank, int set, int way);
      return target_mem[bank][set][31 * way +: 30];
    endfunction

    function bit target_good(int bank, int set, int way);
      bit [127:0] word;
      word = target_mem[bank][set];
      return word[31 * way + 30] == ^word[31 * way +: 30];
    endfunction

    function bit way_good(int bank, int set, int way);
      return descriptor_good(desc_mem[bank][set][way]) && target_good(bank, set, way);
    endfunction

    // Write one way and the target word with fresh parity
    function void write_way(int bank, int set, int way, descriptor_t d, bit [29:0] target);
      bit [127:0] word;
      bit [2:0] plru;
      bit keep [4];
      word = target_mem[bank][set];
      for (int w = 0; w < 4; w++)
        keep[w] = (w != way) && !target_good(bank, set, w);
      plru = plru_touch(word[126:124], way);
      desc_mem[bank][set][way] = encode(d);
      word[31 * way +: 30] = target;
      for (int w = 0; w < 4; w++)
        if (!keep[w])
          word[31 * w + 30] = ^word[31 * w +: 30];
      word[126:124] = plru;
      word[127] = ^plru;
      target_mem[bank][set] = word;
      writes++;
    endfunction

    // Invert one stored bit, as a planted macro fault does
    function void flip_descriptor(int bank, int set, int way, int bit_index);
      desc_mem[bank][set][way][bit_index] = ~desc_mem[bank][set][way][bit_index];
    endfunction

    function void flip_target(int bank, int set, int bit_index);
      target_mem[bank][set][bit_index] = ~target_mem[bank][set][bit_index];
    endfunction

    // Victim for an allocation or a tail install
    function int victim(int bank, int set);
      descriptor_t d;
      int way;
      for (int w = 0; w < 4; w++) begin
        d = decode(desc_mem[bank][set][w]);
        if (!way_disable[w] && (!d.valid || !way_good(bank, set, w)))
          return w;
      end
      if (&way_disable)
        return -1;
      return enabled_plru_victim(target_mem[bank][set][126:124]);
    endfunction

    // Confidence rule, one application
    function void confidence_rule(int index, bit taken, bit [29:0] target_new,
                                  inout int exit_index, inout int conf, inout bit [29:0] target);
      if (taken) begin
        if (exit_index == index) begin
          conf = (conf < 3) ? conf + 1 : 3;
          target = target_new;
        end
        else if (conf < 2) begin
          exit_index = index;
          conf = 2;
          target = target_new;
        end
        else begin
          conf = conf - 1;
        end
      end
      else if (exit_index == index) begin
        conf = (conf > 0) ? conf - 1 : 0;
      end
    endfunction

    // Configuration packet
    function void apply_packet(bit [1:0] opcode, bit taken, bit [47:0] operand);
      case (opcode)
        OP_ENABLE: enable = taken;
        OP_WAYS: way_disable = operand[3:0];
        OP_SEED: begin
          if (operand[7:0] != seed) begin
            seed = operand[7:0];
            clear();
          end
        end
        default: clear();
      endcase
    endfunction

    // Merge one branch update
    function void apply_update(bit [47:0] addr, bit [3:0] start, bit [1:0] btype,
                               bit taken, bit [47:0] branch_target);
      int bank;
      int set;
      bit [20:0] tag;
      int b;
      int a;
      int covering;
      bit covers_start;
      descriptor_t d;
      descriptor_t other;
      bit [29:0] target_new;
      bit [29:0] target;
      int index;
      int count;
      int exit_index;
      int conf;
      int way;

      bank = bank_of(addr);
      set = set_of(addr);
      tag = tag_of(addr);
      b = int'(addr[5:2]);
      a = (int'(start) > b) ? b : int'(start);
      target_new = branch_target[31:2];

      // Find the covering way
      covering = -1;
      for (int w = 0; w < 4; w++) begin
        other = decode(desc_mem[bank][set][w]);
        if (covering < 0 && !way_disable[w] && other.valid && way_good(bank, set, w) &&
            other.tag == tag && int'(other.start) <= b && b <= range_end(other))
          covering = w;
      end

      // Allocate a new descriptor
      if (covering < 0) begin
        if (!taken) begin
          dropped++;
          return;
        end
        way = victim(bank, set);
        if (way < 0) begin
          dropped++;
          return;
        end
        d = '0;
        d.valid = 1'b1;
        d.tag = tag;
        d.start = 4'(a);
        d.len = 4'(15 - a);
        d.slot_valid[0] = 1'b1;
        d.slot_offset[0] = 4'(b);
        d.slot_type[0] = btype;
        d.exit_index = 2'd0;
        d.conf = 2'd2;
        write_way(bank, set, way, d, target_new);
        allocations++;
        return;
      end

      d = decode(desc_mem[bank][set][covering]);
      target = target_entry(bank, set, covering);

      // Lower the start when no way covers the entry word
      covers_start = 1'b0;
      for (int w = 0; w < 4; w++) begin
        other = decode(desc_mem[bank][set][w]);
        if (!way_disable[w] && other.valid && way_good(bank, set, w) && other.tag == tag &&
            int'(other.start) <= a && a <= range_end(other))
          covers_start = 1'b1;
      end
      if (!covers_start && int'(d.start) > a) begin
        d.len = 4'(int'(d.len) + int'(d.start) - a);
        d.start = 4'(a);
        lowered_starts++;
      end

      // Find or insert the slot
      index = -1;
      count = slot_count(d);
      for (int k = 0; k < 4; k++)
        if (d.slot_valid[k] && int'(d.slot_offset[k]) == b)
          index = k;
      exit_index = int'(d.exit_index);
      conf = int'(d.conf);

      if (index >= 0) begin
        d.slot_type[index] = btype;
      end
      else if (count < 4) begin
        index = count;
        for (int k = 0; k < 4; k++)
          if (index == count && d.slot_valid[k] && int'(d.slot_offset[k]) > b)
            index = k;
        for (int k = 3; k > 0; k--)
          if (k > index) begin
            d.slot_valid[k] = d.slot_valid[k - 1];
            d.slot_offset[k] = d.slot_offset[k - 1];
            d.slot_type[k] = d.slot_type[k - 1];
          end
        d.slot_valid[index] = 1'b1;
        d.slot_offset[index] = 4'(b);
        d.slot_type[index] = btype;
        if (exit_index >= index)
          exit_index++;
        insertions++;
      end
      else begin
        split(bank, set, covering, d, target, b, btype, taken, target_new);
        return;
      end

      confidence_rule(index, taken, target_new, exit_index, conf, target);
      d.exit_index = 2'(exit_index);
      d.conf = 2'(conf);
      write_way(bank, set, covering, d, target);
    endfunction

    // Split a full descriptor at a new branch and install the tail
    function void split(int bank, int set, int covering, descriptor_t d, bit [29:0] target,
                        int b, bit [1:0] btype, bit taken, bit [29:0] target_new);
      int offsets [5];
      int types [5];
      int p;
      int exit_index;
      int conf;
      int end_word;
      int head_last;
      int tail_first;
      bit head_has_exit;
      descriptor_t head;
      descriptor_t tail;
      int way;

      // Order the five slots
      p = 4;
      for (int k = 3; k >= 0; k--)
        if (int'(d.slot_offset[k]) > b)
          p = k;
      for (int k = 0; k < 5; k++) begin
        if (k < p) begin
          offsets[k] = int'(d.slot_offset[k]);
          types[k] = int'(d.slot_type[k]);
        end
        else if (k == p) begin
          offsets[k] = b;
          types[k] = int'(btype);
        end
        else begin
          offsets[k] = int'(d.slot_offset[k - 1]);
          types[k] = int'(d.slot_type[k - 1]);
        end
      end
      exit_index = int'(d.exit_index);
      if (exit_index >= p)
        exit_index++;
      conf = int'(d.conf);
      confidence_rule(p, taken, target_new, exit_index, conf, target);

      // Cut the range
      end_word = range_end(d);
      head_last = (p == 4) ? p - 1 : p;
      tail_first = head_last + 1;
      head_has_exit = (exit_index <= head_last);

      head = '0;
      head.valid = 1'b1;
      head.tag = d.tag;
      head.start = d.start;
      head.len = 4'(((p == 4) ? b - 1 : b) - int'(d.start));
      for (int k = 0; k <= head_last; k++) begin
        head.slot_valid[k] = 1'b1;
        head.slot_offset[k] = 4'(offsets[k]);
        head.slot_type[k] = 2'(types[k]);
      end
      head.exit_index = head_has_exit ? 2'(exit_index) : 2'd0;
      head.conf = head_has_exit ? 2'(conf) : 2'd0;

      tail = '0;
      tail.valid = 1'b1;
      tail.tag = d.tag;
      tail.start = 4'((p == 4) ? b : b + 1);
      tail.len = 4'(end_word - int'(tail.start));
      for (int k = tail_first; k < 5; k++) begin
        tail.slot_valid[k - tail_first] = 1'b1;
        tail.slot_offset[k - tail_first] = 4'(offsets[k]);
        tail.slot_type[k - tail_first] = 2'(types[k]);
      end
      tail.exit_index = head_has_exit ? 2'd0 : 2'(exit_index - tail_first);
      tail.conf = head_has_exit ? 2'd0 : 2'(conf);

      write_way(bank, set, covering, head, target);
      splits++;

      way = victim(bank, set);
      if (way >= 0)
        write_way(bank, set, way, tail, target);
    endfunction

    // Lookup of a granted, enabled port
    function response_t lookup(bit [47:0] addr);
      response_t r;
      int bank;
      int set;
      bit [20:0] tag;
      int offset;
      int chosen;
      descriptor_t d;
      bit [29:0] target;
      int exit_index;

      if (!enable)
        return blocked_response(addr, STATUS_DISABLED);

      bank = bank_of(addr);
      set = set_of(addr);
      tag = tag_of(addr);
      offset = int'(addr[5:2]);

      // Select the lowest hitting way
      chosen = -1;
      for (int w = 0; w < 4; w++) begin
        d = decode(desc_mem[bank][set][w]);
        if (chosen < 0 && !way_disable[w] && d.valid && d.tag == tag &&
            int'(d.start) <= offset && offset <= range_end(d))
          chosen = w;
      end
      if (chosen < 0 || !way_good(bank, set, chosen))
        return blocked_response(addr, STATUS_MISS);

      // Select the slot
      d = decode(desc_mem[bank][set][chosen]);
      target = target_entry(bank, set, chosen);
      exit_index = int'(d.exit_index);
      r = '0;
      r.status = STATUS_HIT;
      r.hit = 1'b1;
      r.slot = d.exit_index;
      r.btype = d.slot_type[exit_index];
      r.conf = d.conf;
      r.taken = (d.conf >= 2) && d.slot_valid[exit_index] &&
                (int'(d.slot_offset[exit_index]) >= offset);
      if (r.taken)
        r.addr = {addr[47:32], target, 2'b00};
      else
        r.addr = {addr[47:6], 6'b0} + 48'(4 * (range_end(d) + 1));
      return r;
    endfunction
  endclass

endpackage
