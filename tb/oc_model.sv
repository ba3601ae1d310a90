package oc_model_pkg;

  import oc_pkg::*;

  // issue slot fields, most significant first
  typedef struct packed {
    logic [7:0] swizzle;
    logic [5:0] number;
    logic [1:0] kind;
  } source_t;

  typedef struct packed {
    logic [3:0] shuffle_lane;
    logic [1:0] shuffle_mode;
    logic       shuffle_en;
    source_t    source2;
    source_t    source1;
    source_t    source0;
    logic [7:0] tag;
    logic [3:0] warp;
    logic       valid;
  } slot_t;

  // one allowed value of a 16-lane operand, lanes with a clear known bit match anything
  typedef struct packed {
    logic [511:0] data;
    logic [15:0]  known;
  } operand_t;

  typedef struct {
    int unsigned  id;
    longint       edge_number;
    int           port;
    logic [3:0]   warp;
    logic [4:0]   number;
    logic [15:0]  mask;
    logic [511:0] data;
    bit           waited;
  } result_t;

  typedef struct {
    int unsigned id;
    realtime     start_time;
    realtime     complete_time;
    bit          abandoned;
    logic [3:0]  warp;
    logic [4:0]  pair_number;
    logic [31:0] low;
    logic [31:0] high;
  } uniform_write_t;

  function automatic source_t source_of(slot_t slot, int s);
    case (s)
      0: return slot.source0;
      1: return slot.source1;
      default: return slot.source2;
    endcase
  endfunction

  function automatic slot_t slot_of(logic [PAIR_W-1:0] pair, int k);
    return slot_t'(pair[k*SLOT_W +: SLOT_W]);
  endfunction

  function automatic int bank_of(logic [3:0] warp, logic [4:0] number);
    return (int'(number[1:0]) + int'(warp[1:0])) % 4;
  endfunction

  function automatic int row_of(logic [3:0] warp, logic [4:0] number);
    return int'({warp, number[4:2]});
  endfunction

  function automatic bit is_vector(slot_t slot, int s);
    source_t source = source_of(slot, s);
    return slot.valid && source.kind == KIND_VECTOR;
  endfunction

  function automatic bit is_uniform(slot_t slot, int s);
    source_t source = source_of(slot, s);
    return slot.valid && source.kind == KIND_UNIFORM;
  endfunction

  function automatic bit is_shuffled(slot_t slot);
    return slot.valid && slot.shuffle_en && slot.source0.kind == KIND_VECTOR;
  endfunction

  function automatic int shuffle_count(logic [PAIR_W-1:0] pair);
    return int'(is_shuffled(slot_of(pair, 0))) + int'(is_shuffled(slot_of(pair, 1)));
  endfunction

  // a pair conflicts when two of its reads need the same bank or uniform memory
  function automatic bit has_conflict(logic [PAIR_W-1:0] pair);
    int bank_reads [4];
    int memory_reads [2];
    bank_reads = '{default: 0};
    memory_reads = '{default: 0};
    for (int k = 0; k < SLOTS; k++) begin
      slot_t slot = slot_of(pair, k);
      for (int s = 0; s < SOURCES; s++) begin
        source_t source = source_of(slot, s);
        if (is_vector(slot, s)) bank_reads[bank_of(slot.warp, source.number[4:0])]++;
        if (is_uniform(slot, s)) memory_reads[source.number[1]]++;
      end
    end
    foreach (bank_reads[b]) if (bank_reads[b] > 1) return 1;
    foreach (memory_reads[m]) if (memory_reads[m] > 1) return 1;
    return 0;
  endfunction

  function automatic int shuffle_source_lane(logic [1:0] mode, logic [3:0] distance, int m);
    int n = int'(distance);
    case (mode)
      SHUF_IDX: return n;
      SHUF_UP: return (m >= n) ? m - n : m;
      SHUF_DOWN: return (m + n <= 15) ? m + n : m;
      default: return m ^ n;
    endcase
  endfunction

  // register lane that feeds operand lane l of a vector source
  function automatic int operand_source_lane(slot_t slot, int s, int l);
    source_t source = source_of(slot, s);
    int quad = l / 4;
    int select = int'(source.swizzle[2 * (l % 4) +: 2]);
    int m = 4 * quad + select;
    if (s == 0 && slot.shuffle_en) return shuffle_source_lane(slot.shuffle_mode, slot.shuffle_lane, m);
    return m;
  endfunction

  class oc_model;

    logic [511:0] vector_data [16][32];
    logic [15:0]  vector_known [16][32];
    result_t      results [$];

    bit           queue_full [4];
    bit           overrun;
    int unsigned  next_id;
    int unsigned  dropped_count;

    logic [31:0]  uniform_data [16][64];
    logic [31:0]  uniform_alternate [16][64];
    bit           uniform_known [16][64];
    bit           uniform_alternate_valid [16][64];
    uniform_write_t uniform_log [$];

    function new();
      foreach (vector_known[w, r]) begin
        vector_known[w][r] = '0;
        vector_data[w][r] = '0;
      end
      foreach (uniform_known[w, u]) begin
        uniform_known[w][u] = 0;
        uniform_alternate_valid[w][u] = 0;
        uniform_data[w][u] = '0;
        uniform_alternate[w][u] = '0;
      end
      queue_full = '{default: 0};
      overrun = 0;
      next_id = 1;
      dropped_count = 0;
    endfunction

    // write-back

    function void core_reset();
      queue_full = '{default: 0};
      overrun = 0;
    endfunction

    // Apply the write queue rule to the results taken at one edge. Results
    // outside an active cycle of the clk domain are dropped without an error.
    function void result_edge(longint edge_number, bit active, logic [1:0] valid,
                              logic [7:0] warp, logic [9:0] number, logic [31:0] mask,
                              logic [1023:0] data, output bit dropped [2], output bit waited [2],
                              output int unsigned id [2]);
      int candidates [4];
      for (int b = 0; b < 4; b++) candidates[b] = queue_full[b] ? 1 : 0;
      for (int k = 0; k < 2; k++) begin
        dropped[k] = 0;
        waited[k] = 0;
        id[k] = 0;
      end
      for (int k = 0; k < 2; k++) begin
        result_t entry;
        int bank;
        if (!valid[k]) continue;
        if (!active) begin
          dropped[k] = 1;
          continue;
        end
        entry.warp = warp[4*k +: 4];
        entry.number = number[5*k +: 5];
        entry.mask = mask[16*k +: 16];
        entry.data = data[512*k +: 512];
        entry.edge_number = edge_number;
        entry.port = k;
        bank = bank_of(entry.warp, entry.number);
        candidates[bank]++;
        if (candidates[bank] > 2) begin
          dropped[k] = 1;
          overrun = 1;
          dropped_count++;
          continue;
        end
        entry.waited = (candidates[bank] == 2);
        entry.id = next_id++;
        waited[k] = entry.waited;
        id[k] = entry.id;
        results.push_back(entry);
      end
      for (int b = 0; b < 4; b++) queue_full[b] = active && candidates[b] > 1;
    endfunction

    function automatic logic [511:0] merge(logic [511:0] old_data, logic [511:0] new_data,
                                           logic [15:0] mask);
      logic [511:0] merged = old_data;
      for (int l = 0; l < 16; l++) if (mask[l]) merged[32*l +: 32] = new_data[32*l +: 32];
      return merged;
    endfunction

    // Allowed values of register (warp, number) for a pair accepted at edge
    // accept_edge and delivered at deliver_edge. A result arriving at or
    // before acceptance is always seen. With exact set, the pair is known to
    // read at acceptance plus four, so a result arriving one edge after
    // acceptance that did not wait is also seen. Results arriving later, up
    // to delivery, may or may not be seen, in write order. ids lists those
    // optional results, so candidate i has the first i of them applied.
    function void vector_candidates(logic [3:0] warp, logic [4:0] number, longint accept_edge,
                                    longint deliver_edge, bit exact, ref operand_t candidates [$],
                                    ref int unsigned ids [$], ref int unsigned seen_ids [$]);
      operand_t current;
      bit optional_started = 0;
      current.data = vector_data[warp][number];
      current.known = vector_known[warp][number];
      candidates.delete();
      ids.delete();
      seen_ids.delete();
      foreach (results[i]) begin
        bit must;
        if (results[i].warp != warp || results[i].number != number) continue;
        if (results[i].edge_number >= deliver_edge) continue;
        must = results[i].edge_number <= accept_edge ||
               (exact && results[i].edge_number == accept_edge + 1 && !results[i].waited);
        if (must && !optional_started) begin
          current.data = merge(current.data, results[i].data, results[i].mask);
          current.known |= results[i].mask;
          seen_ids.push_back(results[i].id);
        end else begin
          if (!optional_started) candidates.push_back(current);
          optional_started = 1;
          current.data = merge(current.data, results[i].data, results[i].mask);
          current.known |= results[i].mask;
          candidates.push_back(current);
          ids.push_back(results[i].id);
        end
      end
      if (!optional_started) candidates.push_back(current);
    endfunction

    // Allowed values of uniform register u of a warp. A write completed
    // before acceptance is always seen; one in progress before delivery may
    // be seen. An abandoned write stays optional. With any set, the value is
    // not known and matches anything.
    function void uniform_candidates(logic [3:0] warp, logic [5:0] u, realtime accept_time,
                                     realtime deliver_time, ref logic [31:0] values [$],
                                     output bit any);
      any = !uniform_known[warp][u];
      values.delete();
      if (!any) begin
        values.push_back(uniform_data[warp][u]);
        if (uniform_alternate_valid[warp][u]) values.push_back(uniform_alternate[warp][u]);
      end
      foreach (uniform_log[i]) begin
        logic [31:0] value;
        if (uniform_log[i].warp != warp || uniform_log[i].pair_number != u[5:1]) continue;
        value = u[0] ? uniform_log[i].high : uniform_log[i].low;
        if (!uniform_log[i].abandoned && uniform_log[i].complete_time < accept_time) begin
          values.delete();
          values.push_back(value);
          any = 0;
        end else if (uniform_log[i].start_time < deliver_time) begin
          values.push_back(value);
        end
      end
    endfunction

    // A write is entered when its access starts, so that pairs delivered
    // meanwhile may see it, and is settled when the access ends.
    function int unsigned uniform_write_start(realtime start_time, logic [8:0] address,
                                              logic [31:0] low, logic [31:0] high);
      uniform_write_t entry;
      entry.id = next_id++;
      entry.start_time = start_time;
      entry.complete_time = 1.0e15;
      entry.abandoned = 0;
      entry.warp = address[8:5];
      entry.pair_number = address[4:0];
      entry.low = low;
      entry.high = high;
      uniform_log.push_back(entry);
      return entry.id;
    endfunction

    // a failed write has no effect, an abandoned one may or may not have
    function void uniform_write_end(int unsigned id, bit failed, bit abandoned, realtime end_time);
      for (int i = uniform_log.size() - 1; i >= 0; i--) begin
        if (uniform_log[i].id != id) continue;
        if (failed) begin
          uniform_log.delete(i);
        end else begin
          uniform_log[i].complete_time = end_time;
          uniform_log[i].abandoned = abandoned;
        end
      end
    endfunction

    // Fold into the register state every result at or before edge_limit and
    // every uniform write that ended before time_limit. No pending pair was
    // accepted before these limits.
    function void commit(longint edge_limit, realtime time_limit);
      while (results.size() > 0 && results[0].edge_number <= edge_limit) begin
        result_t entry = results.pop_front();
        vector_data[entry.warp][entry.number] =
          merge(vector_data[entry.warp][entry.number], entry.data, entry.mask);
        vector_known[entry.warp][entry.number] |= entry.mask;
      end
      while (uniform_log.size() > 0 && uniform_log[0].complete_time < time_limit) begin
        uniform_write_t entry = uniform_log.pop_front();
        for (int half = 0; half < 2; half++) begin
          logic [5:0] u = {entry.pair_number, half[0]};
          logic [31:0] value = (half == 1) ? entry.high : entry.low;
          if (!entry.abandoned) begin
            uniform_data[entry.warp][u] = value;
            uniform_known[entry.warp][u] = 1;
            uniform_alternate_valid[entry.warp][u] = 0;
          end else if (uniform_known[entry.warp][u] && !uniform_alternate_valid[entry.warp][u]) begin
            uniform_alternate[entry.warp][u] = value;
            uniform_alternate_valid[entry.warp][u] = 1;
          end else if (uniform_data[entry.warp][u] != value &&
                       !(uniform_alternate_valid[entry.warp][u] &&
                         uniform_alternate[entry.warp][u] == value)) begin
            uniform_known[entry.warp][u] = 0;
            uniform_alternate_valid[entry.warp][u] = 0;
          end
        end
      end
    endfunction

    // operands

    // Allowed operands of source s of a slot, lanes already shuffled and
    // swizzled. ids and seen_ids are filled for a vector source only.
    function void source_candidates(slot_t slot, int s, longint accept_edge, longint deliver_edge,
                                    realtime accept_time, realtime deliver_time, bit exact,
                                    ref operand_t candidates [$], ref int unsigned ids [$],
                                    ref int unsigned seen_ids [$]);
      source_t source = source_of(slot, s);
      candidates.delete();
      ids.delete();
      seen_ids.delete();
      case (source.kind)
        KIND_VECTOR: begin
          operand_t raw [$];
          vector_candidates(slot.warp, source.number[4:0], accept_edge, deliver_edge, exact,
                            raw, ids, seen_ids);
          foreach (raw[i]) begin
            operand_t mapped;
            for (int l = 0; l < 16; l++) begin
              int m = operand_source_lane(slot, s, l);
              mapped.data[32*l +: 32] = raw[i].data[32*m +: 32];
              mapped.known[l] = raw[i].known[m];
            end
            candidates.push_back(mapped);
          end
        end
        KIND_UNIFORM: begin
          logic [31:0] values [$];
          bit any;
          uniform_candidates(slot.warp, source.number, accept_time, deliver_time, values, any);
          if (any) begin
            operand_t open;
            open.data = '0;
            open.known = '0;
            candidates.push_back(open);
          end
          foreach (values[i]) begin
            operand_t broadcast;
            broadcast.data = {16{values[i]}};
            broadcast.known = '1;
            candidates.push_back(broadcast);
          end
        end
        default: begin
          operand_t zero;
          zero.data = '0;
          zero.known = '1;
          candidates.push_back(zero);
        end
      endcase
    endfunction

    static function bit accepts(operand_t candidate, logic [511:0] observed);
      for (int l = 0; l < 16; l++)
        if (candidate.known[l] && candidate.data[32*l +: 32] !== observed[32*l +: 32]) return 0;
      return 1;
    endfunction

  endclass

endpackage
