module khiva_oc_tb;

  import oc_pkg::*;
  import oc_model_pkg::*;

  // clocks and resets
  real period;
  real pclk_period;
  real pclk_offset;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // issue
  logic iss_valid;
  logic iss_ready;
  logic [PAIR_W-1:0] iss_pair;

  // apb
  logic [APB_ADDR_W-1:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  // operands
  logic [SLOTS-1:0] opd_valid;
  logic [SLOTS*WARP_W-1:0] opd_warp;
  logic [SLOTS*TAG_W-1:0] opd_tag;
  logic [PAIR_SOURCES*LANES*32-1:0] opd_data;

  // results
  logic [SLOTS-1:0] wb_valid;
  logic [SLOTS*WARP_W-1:0] wb_warp;
  logic [SLOTS*5-1:0] wb_reg;
  logic [SLOTS*LANES-1:0] wb_mask;
  logic [SLOTS*LANES*32-1:0] wb_data;

  // load return and scan
  logic ldret_in_valid;
  logic [511:0] ldret_in_data;
  logic ldret_out_valid;
  logic [511:0] ldret_out_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  khiva_oc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_pair(iss_pair),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .opd_valid(opd_valid),
    .opd_warp(opd_warp),
    .opd_tag(opd_tag),
    .opd_data(opd_data),
    .wb_valid(wb_valid),
    .wb_warp(wb_warp),
    .wb_reg(wb_reg),
    .wb_mask(wb_mask),
    .wb_data(wb_data),
    .ldret_in_valid(ldret_in_valid),
    .ldret_in_data(ldret_in_data),
    .ldret_out_valid(ldret_out_valid),
    .ldret_out_data(ldret_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_PAIR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h010;
  localparam logic [11:0] ADDR_UNIFORM_ADDR = 12'h020;
  localparam logic [11:0] ADDR_UNIFORM_LOW = 12'h024;
  localparam logic [11:0] ADDR_UNIFORM_HIGH = 12'h028;
  localparam logic [11:0] ADDR_UNIFORM_WRITE = 12'h02C;

  localparam int APB_OKAY = 0;
  localparam int APB_SLVERR = 1;
  localparam int APB_ABANDONED = 2;

  // traffic kinds
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_CLEAN = 1;
  localparam int TRAFFIC_CONFLICT = 2;
  localparam int TRAFFIC_WORKLOAD = 3;
  localparam int TRAFFIC_BALANCED = 4;

  localparam realtime NEVER = 1.0e15;

  typedef struct {
    logic [PAIR_W-1:0] bits;
    logic [1:0]        destination_valid;
    logic [7:0]        destination_warp;
    logic [9:0]        destination_number;
    int                label;
    bit                scheduled;
  } offer_t;

  // a result planned relative to the acceptance edge of a labelled pair
  typedef struct {
    int           label;
    int           offset;
    int           port;
    logic [3:0]   warp;
    logic [4:0]   number;
    logic [15:0]  mask;
    logic [511:0] data;
  } anchored_t;

  typedef struct {
    offer_t  offer;
    longint  accept_edge;
    realtime accept_time;
    int      shuffles;
    bit      conflict;
    bit      clean;
    bit      exact;
    bit      scheduled;
    bit      schedule_start;
  } pending_t;

  typedef struct {
    logic [1:0]    valid;
    logic [7:0]    warp;
    logic [9:0]    number;
    logic [31:0]   mask;
    logic [1023:0] data;
  } wb_beat_t;

  typedef struct {
    longint edge_number;
    bit     waited;
    int     seen_before2;
    int     seen_before1;
    bit     seen_same;
  } probe_t;

  typedef struct {
    realtime fall_time;
    realtime left_time;
  } core_epoch_t;

  typedef struct {
    realtime start_time;
    realtime end_time;
  } interval_t;

  // run control
  string test_name;
  int seed;
  int max_errors;
  bit trace;
  int error_count;
  longint watchdog_edges;
  oc_model model;

  // clk side state
  longint edge_number;
  longint processed_edge;
  bit checks_on;
  bit prelude;
  int release_count;
  bit core_active;
  bit core_active_before;
  bit sample_accept;
  bit sample_stall;
  bit sample_rst;
  longint release_edge1;
  longint first_accept_edge;
  longint last_empty_edge;
  longint last_delivery_edge;
  longint accepted_total;
  int pair_count;
  int stall_count_low;
  int stall_count_high;
  int pair_count_history [longint];
  int stall_low_history [longint];
  int stall_high_history [longint];
  bit overrun_history [longint];
  bit error_unknown;
  core_epoch_t core_epochs [$];
  bit core_left_recorded;
  longint fall_edge_number;
  logic [PAIR_SOURCES*LANES*32-1:0] opd_data_held;
  bit opd_data_known;

  // issue traffic
  offer_t offer_queue [$];
  offer_t offer;
  bit offer_active;
  pending_t pending [$];
  int traffic;
  int traffic_budget;
  int idle_pct;
  int shuffle_pct;
  int uniform_pct;
  int invalid_pct;
  int none_pct;
  bit balanced_phase;
  longint label_edge [int];
  logic [PAIR_W-1:0] double_shuffle_accepted;
  bit expect_gap;

  // register working set
  int set_warps;
  int set_rows;
  int uniform_warps;

  // results and alu
  wb_beat_t wb_plan [longint];
  anchored_t anchored [$];
  int next_label;
  wb_beat_t wb_driven;
  bit alu_enabled;
  int alu_delay;
  bit alu_limit;
  int alu_bucket [4];
  probe_t probes [int unsigned];
  longint results_sent;

  // load return
  bit ldret_enabled;
  int ldret_valid_pct;
  bit ldret_driven_valid;
  logic [511:0] ldret_driven_data;
  bit ldret_previous_valid;
  logic [511:0] ldret_previous_data;
  bit ldret_checking;
  bit ldret_data_known;
  logic [511:0] ldret_last_data;
  longint ldret_beats;

  // read schedule of directed pairs, banks 0 to 3 then uniform memories 0 and 1
  longint resource_free [6];
  longint schedule_last;
  int write_slot_memory;
  bit write_slot_used;
  int scheduled_pairs;
  longint scheduled_accepts [$];

  // latency figures
  int read_latency_max;
  int shuffle_latency_max;
  int clean_pairs;
  int clean_shuffled_pairs;

  // apb side state
  event clk_step_done;
  event pclk_drive;
  event pclk_sample;
  bit apb_checks_on;
  bit apb_prelude;
  bit apb_release;
  int pclk_edges_since_release;
  int presetn_fall_count;
  bit sample_apb_ready;
  bit sample_apb_slverr;
  logic [31:0] sample_apb_rdata;
  logic [8:0] uniform_address_register;
  logic [31:0] uniform_low_register;
  logic [31:0] uniform_high_register;
  interval_t uniform_accesses [$];
  int apb_max_cycles;
  int local_checked;
  int setup_after_release;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (edge %0d, time %0.3f ns)", message, edge_number, $realtime);
    error_count++;
    if (error_count >= max_errors) $finish;
  endfunction

  function automatic longint edge_at(realtime t);
    return longint'($floor(t / period + 0.5));
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'($urandom_range(limit - 1));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_lanes();
    logic [511:0] value;
    for (int l = 0; l < 16; l++) value[32*l +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [PAIR_W-1:0] random_pair();
    return PAIR_W'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  // pair construction

  function automatic logic [7:0] random_swizzle();
    if (chance(30)) return 8'hE4;
    return 8'($urandom);
  endfunction

  function automatic source_t vector_source(logic [3:0] warp, int bank);
    source_t source;
    int row = random_below(set_rows);
    source.kind = KIND_VECTOR;
    source.number = {1'($urandom), 3'(row), 2'((bank - int'(warp[1:0]) + 4) % 4)};
    source.swizzle = random_swizzle();
    return source;
  endfunction

  function automatic source_t register_source(logic [3:0] warp, logic [4:0] number);
    source_t source;
    source.kind = KIND_VECTOR;
    source.number = {1'($urandom), number};
    source.swizzle = random_swizzle();
    return source;
  endfunction

  // uniform registers in the working set lie in words 2k and 2k+1 of each warp
  function automatic source_t uniform_source(logic [3:0] warp, int memory);
    source_t source;
    logic [3:0] word = 4'((int'(warp) * 5 + 3) % 16);
    source.kind = KIND_UNIFORM;
    source.number = {word, 1'(memory), 1'($urandom)};
    source.swizzle = 8'($urandom);
    return source;
  endfunction

  function automatic source_t empty_source();
    source_t source;
    source.kind = chance(70) ? KIND_NONE : KIND_RESERVED;
    source.number = 6'($urandom);
    source.swizzle = 8'($urandom);
    return source;
  endfunction

  function automatic slot_t blank_slot(bit valid);
    slot_t slot;
    slot = slot_t'({$urandom, $urandom, 4'($urandom)});
    slot.valid = valid;
    slot.warp = 4'(random_below(set_warps));
    slot.shuffle_en = 0;
    return slot;
  endfunction

  function automatic void set_source(ref slot_t slot, input int s, input source_t source);
    case (s)
      0: slot.source0 = source;
      1: slot.source1 = source;
      default: slot.source2 = source;
    endcase
  endfunction

  function automatic void add_shuffle(ref slot_t slot);
    slot.shuffle_en = 1;
    slot.shuffle_mode = 2'($urandom);
    slot.shuffle_lane = 4'($urandom);
  endfunction

  // a shuffle field on a slot whose source 0 is not a vector has no effect
  function automatic void add_idle_shuffle(ref slot_t slot);
    if (slot.source0.kind != KIND_VECTOR && chance(40)) add_shuffle(slot);
  endfunction

  function automatic void shuffle_list(ref int items [$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      int held = items[i];
      items[i] = items[j];
      items[j] = held;
    end
  endfunction

  function automatic offer_t plain_offer(logic [PAIR_W-1:0] bits);
    offer_t result;
    result.bits = bits;
    result.destination_valid = '0;
    result.destination_warp = '0;
    result.destination_number = '0;
    result.label = 0;
    result.scheduled = 0;
    return result;
  endfunction

  // Conflict-free pair: every vector source in its own bank, every uniform
  // source in its own memory.
  function automatic logic [PAIR_W-1:0] clean_pair(int shuffles);
    slot_t slots [2];
    int banks [$] = '{0, 1, 2, 3};
    int memories [$] = '{0, 1};
    int shuffle_slots [$] = '{0, 1};
    shuffle_list(banks);
    shuffle_list(memories);
    shuffle_list(shuffle_slots);
    for (int k = 0; k < 2; k++) begin
      slots[k] = blank_slot(shuffles > 0 || !chance(invalid_pct));
      slots[k].source0.kind = KIND_NONE;
    end
    for (int i = 0; i < shuffles; i++) begin
      int k = shuffle_slots[i];
      slots[k].source0 = vector_source(slots[k].warp, banks.pop_front());
      add_shuffle(slots[k]);
    end
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 3; s++) begin
        int pick = random_below(100);
        if (s == 0 && slots[k].shuffle_en) continue;
        if (pick < uniform_pct && memories.size() > 0 && slots[k].warp < uniform_warps) begin
          set_source(slots[k], s, uniform_source(slots[k].warp, memories.pop_front()));
        end else if (pick < uniform_pct + none_pct || banks.size() == 0) begin
          set_source(slots[k], s, empty_source());
        end else begin
          set_source(slots[k], s, vector_source(slots[k].warp, banks.pop_front()));
        end
      end
      if (!slots[k].shuffle_en) add_idle_shuffle(slots[k]);
    end
    return {slots[1], slots[0]};
  endfunction

  // Random pair that may ask one bank or memory more than once.
  function automatic logic [PAIR_W-1:0] conflict_pair();
    slot_t slots [2];
    int hot_bank = random_below(4);
    for (int k = 0; k < 2; k++) begin
      slots[k] = blank_slot(!chance(invalid_pct));
      for (int s = 0; s < 3; s++) begin
        int pick = random_below(100);
        if (pick < uniform_pct && slots[k].warp < uniform_warps) begin
          set_source(slots[k], s, uniform_source(slots[k].warp, random_below(2)));
        end else if (pick < uniform_pct + none_pct) begin
          set_source(slots[k], s, empty_source());
        end else begin
          set_source(slots[k], s, vector_source(slots[k].warp, chance(50) ? hot_bank : random_below(4)));
        end
      end
      if (chance(shuffle_pct) && slots[k].source0.kind == KIND_VECTOR) add_shuffle(slots[k]);
      else add_idle_shuffle(slots[k]);
    end
    return {slots[1], slots[0]};
  endfunction

  // Workload pair: both slots valid, two vector sources each in four distinct
  // banks, and at times a uniform source in each slot's own memory. A source
  // reads the register of a result arriving at the acceptance edge or the one
  // after when the bank allows, so write-back latency is measured in traffic.
  function automatic logic [PAIR_W-1:0] workload_pair(longint accept_edge);
    slot_t slots [2];
    int banks [$] = '{0, 1, 2, 3};
    bit bank_used [4] = '{default: 0};
    int order [$] = '{0, 1, 2, 3};
    bit uniform = chance(50);
    shuffle_list(banks);
    shuffle_list(order);
    for (int k = 0; k < 2; k++) begin
      slots[k] = blank_slot(1);
      slots[k].source2 = uniform ? uniform_source(slots[k].warp, k) : empty_source();
      slots[k].source0.kind = KIND_NONE;
      slots[k].source1.kind = KIND_NONE;
    end
    for (int offset = 1; offset >= 0; offset--) begin
      if (!wb_plan.exists(accept_edge + offset)) continue;
      for (int port = 0; port < 2; port++) begin
        wb_beat_t beat = wb_plan[accept_edge + offset];
        logic [3:0] warp = beat.warp[4*port +: 4];
        logic [4:0] number = beat.number[5*port +: 5];
        int bank = bank_of(warp, number);
        if (!beat.valid[port] || bank_used[bank]) continue;
        for (int i = 0; i < 4; i++) begin
          int k = order[i] / 2;
          int s = order[i] % 2;
          source_t current = source_of(slots[k], s);
          if (current.kind != KIND_NONE) continue;
          if (slots[k].warp != warp && (source_of(slots[k], 1 - s).kind != KIND_NONE)) continue;
          slots[k].warp = warp;
          set_source(slots[k], s, register_source(warp, number));
          bank_used[bank] = 1;
          break;
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 2; s++) begin
        source_t current = source_of(slots[k], s);
        if (current.kind != KIND_NONE) continue;
        for (int b = 0; b < 4; b++) begin
          if (bank_used[banks[b]]) continue;
          set_source(slots[k], s, vector_source(slots[k].warp, banks[b]));
          bank_used[banks[b]] = 1;
          break;
        end
      end
      if (uniform && slots[k].warp < uniform_warps) slots[k].source2 = uniform_source(slots[k].warp, k);
      else slots[k].source2 = empty_source();
    end
    return {slots[1], slots[0]};
  endfunction

  // Pairs alternate between two reads each of banks 0 and 1 and two reads
  // each of banks 2 and 3.
  function automatic logic [PAIR_W-1:0] balanced_pair();
    slot_t slots [2];
    int banks [$];
    int base = balanced_phase ? 2 : 0;
    banks = '{base, base, base + 1, base + 1};
    shuffle_list(banks);
    balanced_phase = !balanced_phase;
    for (int k = 0; k < 2; k++) begin
      slots[k] = blank_slot(1);
      slots[k].source0 = vector_source(slots[k].warp, banks[2*k]);
      slots[k].source1 = vector_source(slots[k].warp, banks[2*k + 1]);
      slots[k].source2 = empty_source();
    end
    return {slots[1], slots[0]};
  endfunction

  // Destinations keep to the pair rule: in any k consecutive delivered pairs
  // at most k+1 destinations in one bank. alu_bucket holds the excess of each
  // bank, which is also the occupancy of its write queue at the ports.
  function automatic void choose_destinations(ref offer_t chosen);
    slot_t slots [2];
    int count [4] = '{default: 0};
    slots[0] = slot_of(chosen.bits, 0);
    slots[1] = slot_of(chosen.bits, 1);
    for (int k = 0; k < 2; k++) begin
      int bank = -1;
      logic [3:0] warp;
      logic [4:0] number;
      int banks [$] = '{0, 1, 2, 3};
      if (!slots[k].valid) continue;
      shuffle_list(banks);
      if (alu_limit) banks.push_front(0);
      foreach (banks[i]) begin
        if (count[banks[i]] < 2 - alu_bucket[banks[i]]) begin
          bank = banks[i];
          break;
        end
      end
      if (bank < 0) continue;
      count[bank]++;
      warp = 4'(random_below(set_warps));
      number = {3'(random_below(set_rows)), 2'((bank - int'(warp[1:0]) + 4) % 4)};
      chosen.destination_valid[k] = 1;
      chosen.destination_warp[4*k +: 4] = warp;
      chosen.destination_number[5*k +: 5] = number;
    end
  endfunction

  // Leave out a pair with neither slot valid. It is accepted but never
  // delivered, so counted as a pair it would drain the buckets without taking
  // a delivery cycle and let k+2 results reach one bank in k cycles.
  function automatic void update_buckets(offer_t accepted);
    int count [4] = '{default: 0};
    if (!slot_of(accepted.bits, 0).valid && !slot_of(accepted.bits, 1).valid) return;

    for (int k = 0; k < 2; k++) begin
      if (accepted.destination_valid[k])
        count[bank_of(accepted.destination_warp[4*k +: 4], accepted.destination_number[5*k +: 5])]++;
    end
    for (int b = 0; b < 4; b++) begin
      alu_bucket[b] = alu_bucket[b] + count[b] - 1;
      if (alu_bucket[b] < 0) alu_bucket[b] = 0;
      if (alu_bucket[b] > 1) fail("bench pair rule broken");
    end
  endfunction

  function automatic bit next_offer(ref offer_t chosen);
    if (offer_queue.size() > 0) begin
      chosen = offer_queue.pop_front();
      if (alu_enabled) choose_destinations(chosen);
      return 1;
    end
    if (traffic == TRAFFIC_NONE || traffic_budget == 0) return 0;
    if (chance(idle_pct)) return 0;
    case (traffic)
      TRAFFIC_CLEAN: begin
        int shuffles = 0;
        if (chance(shuffle_pct)) shuffles = chance(35) ? 2 : 1;
        chosen = plain_offer(clean_pair(shuffles));
      end
      TRAFFIC_CONFLICT: chosen = plain_offer(chance(15) ? clean_pair(0) : conflict_pair());
      TRAFFIC_WORKLOAD: chosen = plain_offer(workload_pair(edge_number + 1));
      default: chosen = plain_offer(balanced_pair());
    endcase
    if (alu_enabled) choose_destinations(chosen);
    if (traffic_budget > 0) traffic_budget--;
    return 1;
  endfunction

  // results

  function automatic void plan_result(longint at_edge, int port, logic [3:0] warp,
                                      logic [4:0] number, logic [15:0] mask, logic [511:0] data);
    wb_beat_t beat;
    if (wb_plan.exists(at_edge)) begin
      beat = wb_plan[at_edge];
    end else begin
      beat.valid = '0;
      beat.warp = '0;
      beat.number = '0;
      beat.mask = '0;
      beat.data = '0;
    end
    if (trace) $display("plan result edge %0d port %0d warp %0d reg %0d mask %h (edge %0d)", at_edge, port, warp,
                        number, mask, edge_number);
    if (beat.valid[port]) fail($sformatf("bench result port %0d busy at edge %0d", port, at_edge));
    if (at_edge <= edge_number) fail($sformatf("bench result planned for past edge %0d", at_edge));
    beat.valid[port] = 1;
    beat.warp[4*port +: 4] = warp;
    beat.number[5*port +: 5] = number;
    beat.mask[16*port +: 16] = mask;
    beat.data[512*port +: 512] = data;
    wb_plan[at_edge] = beat;
  endfunction

  function automatic logic [15:0] alu_mask();
    int pick = random_below(100);
    if (pick < 70) return 16'hFFFF;
    if (pick < 75) return 16'h0000;
    return 16'($urandom);
  endfunction

  // acceptance, delivery and results, once per clk edge

  function automatic bit uniform_access_overlaps(realtime t0, realtime t1);
    foreach (uniform_accesses[i])
      if (uniform_accesses[i].start_time <= t1 && uniform_accesses[i].end_time >= t0) return 1;
    return 0;
  endfunction

  function automatic void accept_pair(longint e);
    pending_t entry;
    entry.offer = offer;
    entry.accept_edge = e;
    entry.accept_time = $realtime - 0.3 * period;
    entry.shuffles = shuffle_count(offer.bits);
    entry.conflict = has_conflict(offer.bits);
    entry.clean = !entry.conflict && !uniform_access_overlaps(entry.accept_time - 3.0 * period, NEVER);
    foreach (pending[i]) if (!pending[i].clean) entry.clean = 0;
    entry.exact = entry.clean && (e - last_empty_edge > 12);
    entry.scheduled = offer.scheduled;
    foreach (pending[i]) if (!pending[i].scheduled) entry.scheduled = 0;
    entry.schedule_start = pending.size() == 0;
    if (entry.scheduled) scheduled_accepts.push_back(e);
    accepted_total++;
    if (core_active_before) pair_count++;
    if (first_accept_edge < 0) first_accept_edge = e;
    if (offer.label != 0) label_edge[offer.label] = e;
    if (alu_enabled) update_buckets(offer);
    for (int i = anchored.size() - 1; i >= 0; i--) begin
      if (offer.label == 0 || anchored[i].label != offer.label) continue;
      plan_result(e + anchored[i].offset, anchored[i].port, anchored[i].warp, anchored[i].number,
                  anchored[i].mask, anchored[i].data);
      anchored.delete(i);
    end
    expect_gap = (entry.shuffles == 2);
    if (slot_of(offer.bits, 0).valid || slot_of(offer.bits, 1).valid) pending.push_back(entry);
    else last_empty_edge = e;
  endfunction

  function automatic void record_probe(int unsigned id, longint accept_edge, int seen);
    int offset;
    if (!probes.exists(id)) return;
    offset = int'(accept_edge - probes[id].edge_number);
    if (offset == -2 && seen >= 0) probes[id].seen_before2 = seen;
    if (offset == -1 && seen >= 0) probes[id].seen_before1 = seen;
    if (offset == 0 && seen == 1) probes[id].seen_same = 1;
  endfunction

  function automatic void check_source(pending_t entry, longint d, int k, int s);
    slot_t slot = slot_of(entry.offer.bits, k);
    operand_t candidates [$];
    int unsigned ids [$];
    int unsigned seen_ids [$];
    int matching [$];
    logic [511:0] observed = opd_data[(3*k + s)*512 +: 512];
    realtime deliver_time = $realtime - 0.3 * period;
    model.source_candidates(slot, s, entry.accept_edge, d, entry.accept_time, deliver_time,
                            entry.exact, candidates, ids, seen_ids);
    foreach (candidates[i]) if (oc_model::accepts(candidates[i], observed)) matching.push_back(i);
    if (matching.size() == 0) begin
      source_t source = source_of(slot, s);
      fail($sformatf("operand slot %0d source %0d: pair accepted at edge %0d, delivered at %0d, warp %0d kind %0d reg %0d swizzle %h shuffle %0d/%0d/%0d",
                     k, s, entry.accept_edge, d, slot.warp, source.kind, source.number,
                     source.swizzle, slot.shuffle_en, slot.shuffle_mode, slot.shuffle_lane));
      for (int l = 0; l < 16; l++) begin
        string line = $sformatf("  lane %2d observed %h expected", l, observed[32*l +: 32]);
        foreach (candidates[i])
          line = {line, candidates[i].known[l] ? $sformatf(" %h", candidates[i].data[32*l +: 32]) : " any"};
        $display("%s", line);
      end
      return;
    end
    if (!entry.exact || source_of(slot, s).kind != KIND_VECTOR) return;
    foreach (seen_ids[i]) record_probe(seen_ids[i], entry.accept_edge, 1);
    foreach (ids[j]) begin
      int low = matching[0];
      int high = matching[matching.size() - 1];
      if (low >= j + 1) record_probe(ids[j], entry.accept_edge, 1);
      else if (high <= j) record_probe(ids[j], entry.accept_edge, 0);
    end
  endfunction

  // Delivery edge of a directed pair. Each bank and uniform memory serves one
  // read per cycle, oldest pair first, from four edges after acceptance. A
  // pair is delivered on the edge after its last read, and never before the
  // edge after the pair ahead of it.
  function automatic longint schedule_edge(pending_t entry, ref longint free [6], input longint last);
    int reads [6] = '{default: 0};
    longint ready = entry.accept_edge + 5;
    for (int k = 0; k < 2; k++) begin
      slot_t slot = slot_of(entry.offer.bits, k);
      for (int s = 0; s < 3; s++) begin
        source_t source = source_of(slot, s);
        if (is_vector(slot, s)) reads[bank_of(slot.warp, source.number[4:0])]++;
        if (is_uniform(slot, s)) reads[4 + int'(source.number[1])]++;
      end
    end
    for (int r = 0; r < 6; r++) begin
      longint start = entry.accept_edge + 4;
      if (reads[r] == 0) continue;
      if (free[r] > start) start = free[r];
      free[r] = start + reads[r];
      if (free[r] > ready) ready = free[r];
    end
    return (last + 1 > ready) ? last + 1 : ready;
  endfunction

  // An apb uniform write may take one cycle of its memory once while the slot is open.
  function automatic void check_schedule(pending_t entry, longint d);
    longint free [6];
    longint expected;
    if (entry.schedule_start) begin
      foreach (resource_free[r]) resource_free[r] = -1;
      schedule_last = -1;
    end
    free = resource_free;
    expected = schedule_edge(entry, free, schedule_last);
    if (d != expected && write_slot_memory >= 0 && !write_slot_used) begin
      longint shifted [6] = resource_free;
      longint later;
      if (shifted[4 + write_slot_memory] < entry.accept_edge + 4)
        shifted[4 + write_slot_memory] = entry.accept_edge + 4;
      shifted[4 + write_slot_memory]++;
      later = schedule_edge(entry, shifted, schedule_last);
      if (d == later) begin
        write_slot_used = 1;
        free = shifted;
        expected = later;
      end
    end
    resource_free = free;
    schedule_last = expected;
    scheduled_pairs++;
    if (d != expected)
      fail($sformatf("directed pair accepted at edge %0d delivered at %0d, expected %0d", entry.accept_edge, d,
                     expected));
  endfunction

  function automatic void deliver_pair(longint d);
    pending_t entry = pending.pop_front();
    slot_t slots [2];
    int latency = int'(d - entry.accept_edge);
    realtime deliver_time = $realtime - 0.3 * period;
    slots[0] = slot_of(entry.offer.bits, 0);
    slots[1] = slot_of(entry.offer.bits, 1);
    if (opd_valid !== {slots[1].valid, slots[0].valid}) begin
      fail($sformatf("opd_valid %b for pair accepted at edge %0d, expected %b", opd_valid,
                     entry.accept_edge, {slots[1].valid, slots[0].valid}));
    end
    for (int k = 0; k < 2; k++) begin
      if (!slots[k].valid) continue;
      if (opd_warp[4*k +: 4] !== slots[k].warp)
        fail($sformatf("opd_warp slot %0d is %0d, expected %0d", k, opd_warp[4*k +: 4], slots[k].warp));
      if (opd_tag[8*k +: 8] !== slots[k].tag)
        fail($sformatf("opd_tag slot %0d is %h, expected %h", k, opd_tag[8*k +: 8], slots[k].tag));
      for (int s = 0; s < 3; s++) check_source(entry, d, k, s);
    end
    if (entry.scheduled) check_schedule(entry, d);

    // Latency is measured only over pairs that have no conflict themselves,
    // follow no pair in flight that had one, and meet no uniform write.
    if (entry.clean && uniform_access_overlaps(entry.accept_time - 3.0 * period, deliver_time))
      entry.clean = 0;
    if (entry.clean) begin
      int base = (entry.shuffles == 0) ? 5 : (entry.shuffles == 1) ? 7 : 8;
      longint expected = entry.accept_edge + base;
      if (last_delivery_edge + 1 > expected) expected = last_delivery_edge + 1;
      if (entry.shuffles == 0) begin
        clean_pairs++;
        if (latency > read_latency_max) read_latency_max = latency;
        if (latency > 7) fail($sformatf("read latency %0d over the limit of 7", latency));
      end else begin
        clean_shuffled_pairs++;
        if (latency > shuffle_latency_max) shuffle_latency_max = latency;
        if (latency > 9) fail($sformatf("shuffle latency %0d over the limit of 9", latency));
      end
      if (entry.exact && d != expected)
        fail($sformatf("pair accepted at edge %0d with %0d shuffled sources delivered at %0d, expected %0d",
                       entry.accept_edge, entry.shuffles, d, expected));
    end
    if (trace) $display("deliver at edge %0d pair accepted at %0d latency %0d", d, entry.accept_edge, latency);
    last_delivery_edge = d;

    // alu returns each slot's result a fixed time after its operands
    for (int k = 0; k < 2; k++) begin
      if (!entry.offer.destination_valid[k]) continue;
      plan_result(d + alu_delay, k, entry.offer.destination_warp[4*k +: 4],
                  entry.offer.destination_number[5*k +: 5], alu_mask(), random_lanes());
    end
  endfunction

  function automatic void take_results(longint e);
    bit dropped [2];
    bit waited [2];
    int unsigned ids [2];
    model.result_edge(e, core_active, wb_driven.valid, wb_driven.warp, wb_driven.number,
                      wb_driven.mask, wb_driven.data, dropped, waited, ids);
    for (int k = 0; k < 2; k++) begin
      if (!wb_driven.valid[k] || dropped[k]) continue;
      results_sent++;
      if (wb_driven.mask[16*k +: 16] == 0) continue;
      probes[ids[k]] = '{edge_number: e, waited: waited[k], seen_before2: -1, seen_before1: -1,
                         seen_same: 0};
    end
  endfunction

  function automatic void check_ldret();
    if (ldret_checking && checks_on) begin
      if (ldret_out_valid !== ldret_previous_valid)
        fail($sformatf("ldret_out_valid %b, expected %b", ldret_out_valid, ldret_previous_valid));
      if (ldret_previous_valid && ldret_out_data !== ldret_previous_data)
        fail("ldret_out_data differs from the beat taken two edges earlier");
      if (!ldret_previous_valid && ldret_data_known && ldret_out_data !== ldret_last_data)
        fail("ldret_out_data does not hold the last beat");
    end
    if (ldret_previous_valid) begin
      ldret_last_data = ldret_previous_data;
      ldret_data_known = ldret_checking;
      ldret_beats++;
    end
    if (!ldret_previous_valid && checks_on) ldret_checking = 1;
    ldret_previous_valid = ldret_driven_valid;
    ldret_previous_data = ldret_driven_data;
  endfunction

  task automatic clk_step();
    longint e = edge_number;

    // reset state at this edge
    core_active_before = core_active;
    if (!sample_rst) begin
      release_count = 0;
    end else if (release_count < 5) begin
      release_count++;
    end
    core_active = sample_rst && release_count >= 5;
    if (core_active && !core_active_before && checks_on) begin
      core_epochs[core_epochs.size() - 1].left_time = $realtime - 0.3 * period;
    end

    // handshake at this edge
    if (sample_accept && checks_on) begin
      accept_pair(e);
      offer_active = 0;
    end else if (sample_accept) begin
      offer_active = 0;
    end
    if (trace && sample_stall && checks_on) $display("stall at edge %0d", e);
    if (trace && sample_accept && checks_on)
      $display("accept at edge %0d: shuffles %0d conflict %0d", e, shuffle_count(offer.bits), has_conflict(offer.bits));
    if (sample_stall && core_active) begin
      stall_count_high++;
      if (core_active_before) stall_count_low++;
    end

    // results taken at this edge
    if (checks_on) take_results(e);
    else model.core_reset();
    if (wb_plan.exists(e)) wb_plan.delete(e);

    // operands and load return after this edge
    if (checks_on) begin
      if (opd_valid !== 2'b00) begin
        if (!rst_n) fail("opd_valid high while rst_n is low");
        else if (pending.size() == 0) fail($sformatf("opd_valid %b with no pair outstanding", opd_valid));
        else deliver_pair(e);
      end
      if (pending.size() > 0 && e - pending[0].accept_edge > 64)
        fail($sformatf("pair accepted at edge %0d not delivered", pending[0].accept_edge));

      // The output registers load only for a delivery, but the dispatch
      // stages ahead of them run on through the first three edges after
      // rst_n falls, until the pipelined reset reaches them.
      if (opd_data_known && opd_valid === 2'b00 && e - fall_edge_number > 3 && opd_data !== opd_data_held)
        fail($sformatf("opd_data changed with no pair delivered (edge %0d after rst_n fell)", e - fall_edge_number));
      opd_data_held = opd_data;
      opd_data_known = 1;
    end
    check_ldret();

    // history for counter and error reads
    processed_edge = e;
    pair_count_history[e] = pair_count;
    stall_low_history[e] = stall_count_low;
    stall_high_history[e] = stall_count_high;
    overrun_history[e] = model.overrun;
    if (pair_count_history.exists(e - 4000)) begin
      pair_count_history.delete(e - 4000);
      stall_low_history.delete(e - 4000);
      stall_high_history.delete(e - 4000);
      overrun_history.delete(e - 4000);
    end
    model.commit((pending.size() > 0 ? pending[0].accept_edge : e) - 1,
                 pending.size() > 0 ? pending[0].accept_time : $realtime - 0.3 * period);
    while (uniform_accesses.size() > 0 && uniform_accesses[0].end_time < $realtime - 100.0)
      void'(uniform_accesses.pop_front());

    if (e > watchdog_edges) begin
      fail("watchdog");
      $finish;
    end

    // inputs for the next edge
    if (prelude) begin
      iss_valid = 1'($urandom);
      iss_pair = random_pair();
      wb_valid = 2'($urandom);
      wb_warp = 8'($urandom);
      wb_reg = 10'($urandom);
      wb_mask = 32'($urandom);
      wb_data = {random_lanes(), random_lanes()};
      ldret_driven_valid = 1'($urandom);
      ldret_driven_data = random_lanes();
      ldret_in_valid = ldret_driven_valid;
      ldret_in_data = ldret_driven_data;
      wb_driven.valid = '0;
      return;
    end
    if (!offer_active && rst_n) offer_active = next_offer(offer);
    iss_valid = offer_active;
    iss_pair = offer_active ? offer.bits : random_pair();
    if (wb_plan.exists(e + 1)) begin
      wb_driven = wb_plan[e + 1];
    end else begin
      wb_driven.valid = '0;
      wb_driven.warp = 8'($urandom);
      wb_driven.number = 10'($urandom);
      wb_driven.mask = $urandom;
      wb_driven.data = {random_lanes(), random_lanes()};
    end
    wb_valid = wb_driven.valid;
    wb_warp = wb_driven.warp;
    wb_reg = wb_driven.number;
    wb_mask = wb_driven.mask;
    wb_data = wb_driven.data;
    ldret_driven_valid = ldret_enabled && chance(ldret_valid_pct);
    ldret_driven_data = ldret_driven_valid ? random_lanes() : {16{$urandom}};
    ldret_in_valid = ldret_driven_valid;
    ldret_in_data = ldret_driven_data;
  endtask

  // just before an edge: what the edge will take
  function automatic void clk_presample();
    sample_rst = rst_n;
    sample_accept = iss_valid && iss_ready && !prelude;
    sample_stall = iss_valid && !iss_ready && !prelude;
    if (!checks_on) return;
    if (!rst_n && iss_ready !== 1'b0) fail("iss_ready high while rst_n is low");
    if (!rst_n && opd_valid !== 2'b00) fail("opd_valid high while rst_n is low");
    if (rst_n && !core_active && iss_ready !== 1'b0)
      fail($sformatf("iss_ready high before the release ends (release edge %0d)", release_count));
    if (expect_gap && iss_ready !== 1'b0) fail("iss_ready high in the cycle after a pair with two shuffled sources");
    expect_gap = 0;
  endfunction

  // apb master and monitor

  function automatic void pclk_presample();
    sample_apb_ready = apb_ready;
    sample_apb_slverr = apb_slverr;
    sample_apb_rdata = apb_rdata;
    if (!apb_checks_on) return;
    if (!presetn && apb_ready !== 1'b0) fail("apb_ready high while presetn is low");
    if (presetn && pclk_edges_since_release < 2 && apb_ready !== 1'b0)
      fail($sformatf("apb_ready high at pclk edge %0d after presetn rose", pclk_edges_since_release + 1));
    if (apb_slverr === 1'b1 && apb_ready !== 1'b1) fail("apb_slverr high without apb_ready");
    if (!(apb_sel && apb_enable && !apb_write && apb_ready) && apb_rdata !== 32'h0)
      fail($sformatf("apb_rdata %h outside a completing read", apb_rdata));
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit immediate, output int outcome, output logic [31:0] rdata,
                            output realtime start_time, output realtime end_time, output int cycles);
    int reset_mark;
    bit uniform = write && address[11:2] == ADDR_UNIFORM_WRITE[11:2];
    cycles = 0;
    if (!immediate) @(pclk_drive);
    while (!presetn) @(pclk_drive);
    reset_mark = presetn_fall_count;
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : $urandom;
    rdata = '0;
    @(pclk_sample);
    start_time = $realtime + 0.1 * pclk_period;
    setup_after_release = pclk_edges_since_release + 1;
    if (uniform) uniform_accesses.push_back('{start_time: start_time, end_time: NEVER});
    @(pclk_drive);
    if (presetn_fall_count == reset_mark) apb_enable = 1;
    forever begin
      if (presetn_fall_count != reset_mark) begin
        outcome = APB_ABANDONED;
        end_time = $realtime;
        break;
      end
      @(pclk_sample);
      if (presetn_fall_count != reset_mark) continue;
      cycles++;
      if (sample_apb_ready) begin
        outcome = sample_apb_slverr ? APB_SLVERR : APB_OKAY;
        rdata = sample_apb_rdata;
        end_time = $realtime + 0.1 * pclk_period;
        apb_release = 1;
        break;
      end
      if (cycles >= 8) begin
        fail($sformatf("apb access to %h not complete after 8 pclk cycles", address));
        outcome = APB_ABANDONED;
        end_time = $realtime;
        apb_release = 1;
        break;
      end
    end
    if (cycles > apb_max_cycles) apb_max_cycles = cycles;
    if (uniform) begin
      foreach (uniform_accesses[i])
        if (uniform_accesses[i].start_time == start_time)
          uniform_accesses[i].end_time = end_time + (outcome == APB_ABANDONED ? 100.0 : 0.0);
    end
  endtask

  // CORE_READY is 0 from a fall of rst_n until the clk domain has left reset,
  // may be either for four pclk cycles after that, and is 1 afterwards.
  function automatic void core_ready_state(realtime t, inout bit can_low, inout bit can_high);
    int index = -1;
    foreach (core_epochs[i]) if (core_epochs[i].fall_time <= t) index = i;
    if (index < 0) begin
      can_low = 1;
      can_high = 1;
    end else if (t < core_epochs[index].left_time) begin
      can_low = 1;
    end else if (t < core_epochs[index].left_time + 4.0 * pclk_period) begin
      can_low = 1;
      can_high = 1;
    end else begin
      can_high = 1;
    end
  endfunction

  function automatic void core_ready_range(realtime t0, realtime t1, output bit can_low,
                                           output bit can_high, output bit fell);
    realtime points [$];
    bit low = 0;
    bit high = 0;
    fell = 0;
    points.push_back(t0);
    points.push_back(t1);
    foreach (core_epochs[i]) begin
      if (core_epochs[i].fall_time > t0 && core_epochs[i].fall_time <= t1) fell = 1;
      if (core_epochs[i].fall_time > t0 && core_epochs[i].fall_time < t1) points.push_back(core_epochs[i].fall_time);
      if (core_epochs[i].left_time > t0 && core_epochs[i].left_time < t1) points.push_back(core_epochs[i].left_time);
      if (core_epochs[i].left_time + 4.0 * pclk_period > t0 &&
          core_epochs[i].left_time + 4.0 * pclk_period < t1)
        points.push_back(core_epochs[i].left_time + 4.0 * pclk_period);
    end
    foreach (points[i]) core_ready_state(points[i], low, high);
    can_low = low;
    can_high = high;
  endfunction

  function automatic bit counter_in_range(logic [31:0] value, ref int low_history [longint],
                                          ref int high_history [longint], longint first, longint last);
    int low = 0;
    int high = 0;
    if (low_history.exists(first)) low = low_history[first];
    if (high_history.exists(last)) high = high_history[last];
    return int'(value) >= low && int'(value) <= high;
  endfunction

  // Perform one access and judge its outcome, read data and effect.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output int outcome, output logic [31:0] rdata, input bit immediate = 0);
    realtime start_time;
    realtime end_time;
    logic [11:0] offset = {address[11:2], 2'b00};
    bit mapped;
    bit read_only;
    bit core_register;
    bit can_low;
    bit can_high;
    bit fell;
    logic [8:0] held_address = uniform_address_register;
    logic [31:0] held_low = uniform_low_register;
    logic [31:0] held_high = uniform_high_register;
    int unsigned uniform_id = 0;
    int cycles;
    bit local_access;
    fork
      apb_access(write, address, wdata, immediate, outcome, rdata, start_time, end_time, cycles);
      if (write && offset == ADDR_UNIFORM_WRITE) begin
        @(pclk_sample);
        uniform_id = model.uniform_write_start($realtime + 0.1 * pclk_period, held_address,
                                               held_low, held_high);
      end
    join
    if (trace) $display("apb %s %h %h outcome %0d rdata %h from %0.3f to %0.3f", write ? "write" : "read",
                        address, wdata, outcome, rdata, start_time, end_time);
    // A failed uniform write must have no effect. When rst_n fell more than
    // one clk cycle after the setup edge, the clk domain may already have
    // written the word before the reset, and the bench then allows either.
    if (uniform_id != 0) begin
      bit late_fall = 0;
      foreach (core_epochs[i])
        if (core_epochs[i].fall_time > start_time + period && core_epochs[i].fall_time <= end_time) late_fall = 1;
      model.uniform_write_end(uniform_id, outcome == APB_SLVERR && !late_fall,
                              outcome == APB_ABANDONED || (outcome == APB_SLVERR && late_fall),
                              end_time + (outcome == APB_OKAY ? 0.0 : 100.0));
    end
    mapped = offset inside {ADDR_ID, ADDR_STATUS, ADDR_ERROR, ADDR_PAIR_COUNT, ADDR_STALL_COUNT,
                            ADDR_UNIFORM_ADDR, ADDR_UNIFORM_LOW, ADDR_UNIFORM_HIGH, ADDR_UNIFORM_WRITE};
    read_only = offset inside {ADDR_ID, ADDR_STATUS, ADDR_PAIR_COUNT, ADDR_STALL_COUNT};
    core_register = offset inside {ADDR_ERROR, ADDR_PAIR_COUNT, ADDR_STALL_COUNT, ADDR_UNIFORM_WRITE};
    if (outcome == APB_ABANDONED) begin
      if (write && offset == ADDR_ERROR && wdata[0]) error_unknown = 1;
      return;
    end

    // accesses that stay in the pclk domain have exactly one wait state
    local_access = !mapped || (write && read_only) || !core_register || (!write && offset == ADDR_UNIFORM_WRITE);
    if (!local_access) begin
      core_ready_range(start_time, start_time + pclk_period, can_low, can_high, fell);
      local_access = !can_high;
    end
    // an access set up on the first edge after presetn rose waits one more
    // cycle, until the pclk logic leaves reset on the second edge
    if (local_access) begin
      int expected_cycles = (setup_after_release == 1) ? 3 : 2;
      local_checked++;
      if (cycles != expected_cycles)
        fail($sformatf("%s of %h completed in access-phase cycle %0d, expected %0d (setup on pclk edge %0d after presetn rose)",
                       write ? "write" : "read", address, cycles, expected_cycles, setup_after_release));
    end
    if (!mapped || (write && read_only)) begin
      if (outcome != APB_SLVERR)
        fail($sformatf("%s of %h completed without apb_slverr", write ? "write" : "read", address));
    end else if (core_register) begin
      core_ready_range(start_time, end_time, can_low, can_high, fell);
      if (outcome == APB_OKAY && (fell || !can_high))
        fail($sformatf("access to clk register %h completed without error while the clk domain was in reset", address));
      if (outcome == APB_SLVERR && !can_low && !fell)
        fail($sformatf("access to clk register %h failed with the clk domain out of reset", address));
    end else if (outcome != APB_OKAY) begin
      fail($sformatf("%s of %h failed", write ? "write" : "read", address));
    end
    if (!write && outcome == APB_SLVERR && rdata !== 32'h0)
      fail($sformatf("failed read of %h returned %h", address, rdata));

    // read data
    if (!write && outcome == APB_OKAY) begin
      longint first = edge_at(start_time);
      longint last = (edge_at(end_time) < processed_edge) ? edge_at(end_time) : processed_edge;
      case (offset)
        ADDR_ID: if (rdata !== ID_VALUE) fail($sformatf("ID read %h", rdata));
        ADDR_STATUS: begin
          core_ready_range(start_time, end_time, can_low, can_high, fell);
          if (rdata[31:1] !== 0 || (rdata[0] && !can_high) || (!rdata[0] && !can_low))
            fail($sformatf("STATUS read %h", rdata));
        end
        ADDR_ERROR: begin
          bit may_set = 0;
          bit may_clear = 0;
          for (longint i = first - 4; i <= last; i++) begin
            if (!overrun_history.exists(i)) continue;
            if (overrun_history[i]) may_set = 1;
            else may_clear = 1;
          end
          if (rdata[31:1] !== 0) fail($sformatf("ERROR read %h", rdata));
          else if (!error_unknown && ((rdata[0] && !may_set) || (!rdata[0] && !may_clear)))
            fail($sformatf("ERROR.WB_OVERRUN read %0d, bench expects %0d", rdata[0], model.overrun));
        end
        ADDR_PAIR_COUNT: begin
          if (!counter_in_range(rdata, pair_count_history, pair_count_history, first, last))
            fail($sformatf("PAIR_COUNT read %0d, bench counted %0d to %0d", rdata,
                           pair_count_history[first], pair_count_history[last]));
        end
        ADDR_STALL_COUNT: begin
          if (!counter_in_range(rdata, stall_low_history, stall_high_history, first, last))
            fail($sformatf("STALL_COUNT read %0d, bench counted %0d to %0d", rdata,
                           stall_low_history[first], stall_high_history[last]));
        end
        ADDR_UNIFORM_ADDR: if (rdata !== {23'h0, held_address}) fail($sformatf("UNIFORM_ADDR read %h, expected %h", rdata, held_address));
        ADDR_UNIFORM_LOW: if (rdata !== held_low) fail($sformatf("UNIFORM_DATA_LO read %h, expected %h", rdata, held_low));
        ADDR_UNIFORM_HIGH: if (rdata !== held_high) fail($sformatf("UNIFORM_DATA_HI read %h, expected %h", rdata, held_high));
        ADDR_UNIFORM_WRITE: if (rdata !== 32'h0) fail($sformatf("UNIFORM_WRITE read %h", rdata));
        default: ;
      endcase
    end

    // effect of a write
    if (write && outcome == APB_OKAY) begin
      case (offset)
        ADDR_UNIFORM_ADDR: uniform_address_register = wdata[8:0];
        ADDR_UNIFORM_LOW: uniform_low_register = wdata;
        ADDR_UNIFORM_HIGH: uniform_high_register = wdata;
        ADDR_ERROR: if (wdata[0]) begin
          model.overrun = 0;
          error_unknown = 0;
        end
        default: ;
      endcase
    end
  endtask

  task automatic read_register(logic [11:0] address);
    int outcome;
    logic [31:0] rdata;
    apb_transfer(0, address, 32'h0, outcome, rdata);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] wdata);
    int outcome;
    logic [31:0] rdata;
    apb_transfer(1, address, wdata, outcome, rdata);
  endtask

  task automatic apb_read_value(logic [11:0] address, output logic [31:0] rdata);
    int outcome;
    apb_transfer(0, address, 32'h0, outcome, rdata);
  endtask

  task automatic write_uniform_word(logic [3:0] warp, logic [4:0] pair_number, logic [31:0] low,
                                    logic [31:0] high);
    write_register(ADDR_UNIFORM_ADDR, {23'h0, warp, pair_number});
    write_register(ADDR_UNIFORM_LOW, low);
    write_register(ADDR_UNIFORM_HIGH, high);
    write_register(ADDR_UNIFORM_WRITE, $urandom);
  endtask

  // reset control

  function automatic bit pclk_quiet(realtime t);
    real position = t - pclk_offset;
    position = position - pclk_period * $floor(position / pclk_period);
    return position > 0.1 && position < 0.8 * pclk_period;
  endfunction

  task automatic release_core();
    release_edge1 = edge_number + 1;
    first_accept_edge = -1;
    rst_n = 1;
  endtask

  // rst_n falls at a phase of a clk cycle, away from every sample point
  task automatic core_reset(real low_ns, real phase);
    do begin
      @(posedge clk);
      #(phase * period);
    end while (!pclk_quiet($realtime) || !pclk_quiet($realtime + low_ns));
    rst_n = 0;
    #(low_ns);
    release_core();
  endtask

  task automatic apb_reset(real low_ns, real phase);
    @(posedge pclk);
    #((0.35 + 0.45 * phase) * pclk_period);
    presetn = 0;
    #(low_ns);
    presetn = 1;
  endtask

  always @(negedge rst_n) begin
    if (trace) $display("rst_n falls at %0.3f after edge %0d", $realtime, edge_number);
    if (checks_on || prelude) begin
      checks_on = 1;
      prelude = 0;
      pending.delete();
      offer_active = 0;
      iss_valid = 0;
      model.core_reset();
      pair_count = 0;
      stall_count_low = 0;
      stall_count_high = 0;
      error_unknown = 0;
      last_delivery_edge = -100;
      expect_gap = 0;
      for (int b = 0; b < 4; b++) alu_bucket[b] = 0;
      core_epochs.push_back('{fall_time: $realtime, left_time: NEVER});
      fall_edge_number = edge_number;
    end
  end

  always @(posedge rst_n) begin
    if (trace) $display("rst_n rises at %0.3f after edge %0d", $realtime, edge_number);
  end

  always @(negedge presetn) begin
    presetn_fall_count++;
    apb_prelude = 0;
    apb_checks_on = 1;
    apb_sel = 0;
    apb_enable = 0;
    uniform_address_register = '0;
    uniform_low_register = '0;
    uniform_high_register = '0;
  end

  // run steps

  task automatic wait_edges(int count);
    repeat (count) @(clk_step_done);
  endtask

  task automatic wait_idle();
    int guard = 0;
    while ((offer_queue.size() > 0 || offer_active || pending.size() > 0 || wb_plan.size() > 0 ||
            (traffic != TRAFFIC_NONE && traffic_budget != 0)) && guard < 4000) begin
      @(clk_step_done);
      guard++;
    end
    if (guard >= 4000) fail("traffic did not drain");
    wait_edges(6);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status = 0;
    int guard = 0;
    while (!status[0] && guard < 20) begin
      apb_read_value(ADDR_STATUS, status);
      guard++;
    end
    if (!status[0]) fail("CORE_READY did not rise");
  endtask

  // random inputs, then both resets together at their minimum lengths
  task automatic start_run();
    prelude = 1;
    wait_edges(40);
    fork
      core_reset(2.0, 0.5);
      apb_reset(10.0, 0.5);
    join
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
    wait_edges(8);
    wait_core_ready();
  endtask

  task automatic init_vectors(int warps, int rows);
    offer_t unused;
    longint at_edge = edge_number + 3;
    int port = 0;
    set_warps = warps;
    set_rows = rows;
    for (int w = 0; w < warps; w++) begin
      for (int r = 0; r < 4 * rows; r++) begin
        plan_result(at_edge, port, 4'(w), 5'(r), 16'hFFFF, random_lanes());
        port++;
        if (port == 2) begin
          port = 0;
          at_edge++;
        end
      end
    end
    wait_idle();
  endtask

  task automatic init_uniforms(int warps);
    uniform_warps = warps;
    for (int w = 0; w < warps; w++) begin
      logic [3:0] word = 4'((w * 5 + 3) % 16);
      write_uniform_word(4'(w), {word, 1'b0}, $urandom, $urandom);
      write_uniform_word(4'(w), {word, 1'b1}, $urandom, $urandom);
    end
  endtask

  // probes

  function automatic offer_t probe_offer(logic [3:0] warp, logic [4:0] number, int label);
    slot_t slots [2];
    offer_t probe;
    slots[0] = blank_slot(1);
    slots[1] = blank_slot(0);
    slots[0].warp = warp;
    slots[0].source0 = register_source(warp, number);
    slots[0].source1 = empty_source();
    slots[0].source2 = empty_source();
    probe = plain_offer({slots[1], slots[0]});
    probe.label = label;
    return probe;
  endfunction

  function automatic void anchor_result(int label, int offset, int port, logic [3:0] warp,
                                        logic [4:0] number, logic [15:0] mask);
    anchored.push_back('{label: label, offset: offset, port: port, warp: warp, number: number,
                         mask: mask, data: random_lanes()});
  endfunction

  function automatic logic [4:0] register_in_bank(logic [3:0] warp, int bank, int row);
    return {3'(row), 2'((bank - int'(warp[1:0]) + 4) % 4)};
  endfunction

  // Pairs that read one register every edge from the label pair on, so the
  // edges around a planned result give its write-back latency.
  task automatic probe_run(int label, logic [3:0] warp, logic [4:0] number, int count);
    offer_queue.push_back(probe_offer(warp, number, label));
    for (int i = 1; i < count; i++) offer_queue.push_back(probe_offer(warp, number, 0));
    wait_idle();
  endtask

  // a result two edges after the label pair; with waited set, a result on
  // port 0 in the same bank makes it wait
  task automatic probe_writeback(int count, bit waited);
    for (int i = 0; i < count; i++) begin
      int label = next_label++;
      logic [3:0] warp = 4'(random_below(set_warps));
      int bank = random_below(4);
      int row = random_below(set_rows);
      logic [4:0] number = register_in_bank(warp, bank, row);
      anchor_result(label, 2, waited ? 1 : random_below(2), warp, number, 16'hFFFF);
      if (waited) anchor_result(label, 2, 0, warp, register_in_bank(warp, bank, (row + 1) % 8), 16'hFFFF);
      probe_run(label, warp, number, 6);
    end
  endtask

  // six results in one bank over five edges, the most the rule allows
  task automatic limit_burst();
    int label = next_label++;
    logic [3:0] warp = 4'(random_below(set_warps));
    int bank = random_below(4);
    int rows [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int target = random_below(6);
    int offsets [6] = '{2, 2, 3, 4, 5, 6};
    int ports [6] = '{0, 1, 0, 1, 1, 0};
    shuffle_list(rows);
    for (int i = 0; i < 6; i++)
      anchor_result(label, offsets[i], ports[i], warp, register_in_bank(warp, bank, rows[i]), 16'hFFFF);
    probe_run(label, warp, register_in_bank(warp, bank, rows[target]), offsets[target] + 3);
  endtask

  // two results in one bank at two edges in a row: the fourth is dropped
  task automatic overrun_burst();
    int label = next_label++;
    logic [3:0] warp = 4'(random_below(set_warps));
    int bank = random_below(4);
    int rows [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    shuffle_list(rows);
    for (int i = 0; i < 4; i++)
      anchor_result(label, 2 + i / 2, i % 2, warp, register_in_bank(warp, bank, rows[i]), 16'hFFFF);
    probe_run(label, warp, register_in_bank(warp, bank, rows[3]), 10);
  endtask

  // two results to one register at one edge, lanes partly shared
  task automatic same_register_pair();
    int label = next_label++;
    logic [3:0] warp = 4'(random_below(set_warps));
    logic [4:0] number = register_in_bank(warp, random_below(4), random_below(set_rows));
    anchor_result(label, 2, 0, warp, number, 16'($urandom) | 16'h00F0);
    anchor_result(label, 2, 1, warp, number, 16'($urandom) | 16'h00F0);
    probe_run(label, warp, number, 8);
  endtask

  task automatic latency_phase(int count, int shuffles);
    traffic = TRAFFIC_CLEAN;
    traffic_budget = count;
    idle_pct = 10;
    shuffle_pct = shuffles;
    uniform_pct = (uniform_warps > 0) ? 20 : 0;
    invalid_pct = 10;
    none_pct = 15;
    wait_idle();
    traffic = TRAFFIC_NONE;
    probe_writeback(3, 0);
  endtask

  task automatic measure_throughput(string figure);
    longint start;
    longint count;
    wait_edges(100);
    start = accepted_total;
    wait_edges(1000);
    count = accepted_total - start;
    $display("FIGURE %s %0d", figure, count);
    if (count < 1000) fail($sformatf("%s %0d below one pair per cycle", figure, count));
  endtask

  task automatic finish_run();
    int latency = 0;
    traffic = TRAFFIC_NONE;
    alu_enabled = 0;
    wait_idle();
    read_register(ADDR_ERROR);
    if (clean_pairs == 0) fail("no pair without conflicts measured for read latency");
    $display("FIGURE read_latency_cycles %0d", read_latency_max);
    if (clean_shuffled_pairs > 0) $display("FIGURE shuffle_latency_cycles %0d", shuffle_latency_max);
    foreach (probes[id]) begin
      int measured = 0;
      if (probes[id].seen_before2 == 1) measured = 2;
      else if (probes[id].seen_before1 == 1) measured = 3;
      else if (probes[id].seen_before1 == 0 && probes[id].seen_same) measured = 4;
      if (measured > latency) latency = measured;
      if (trace && measured > 0)
        $display("result %0d at edge %0d waited %0d: probes %0d %0d %0d, latency %0d", id,
                 probes[id].edge_number, probes[id].waited, probes[id].seen_before2,
                 probes[id].seen_before1, probes[id].seen_same, measured);
    end
    if (results_sent > 0) begin
      if (latency == 0) fail("no result measured for write-back latency");
      $display("FIGURE writeback_latency_cycles %0d", latency);
      if (latency > 4) fail($sformatf("write-back latency %0d over the limit of 4", latency));
    end
    $display("run %s: %0d pairs, %0d results, %0d load beats, %0d apb cycles at most, %0d pclk-domain accesses timed",
             test_name, accepted_total, results_sent, ldret_beats, apb_max_cycles, local_checked);
    if (local_checked == 0) fail("no pclk-domain access timed");
    if (error_count == 0) $display("BENCH PASS");
    $finish;
  endtask

  // runs

  task automatic start_traffic(int kind, int budget, int idle, int shuffles, int uniforms);
    traffic = kind;
    traffic_budget = budget;
    idle_pct = idle;
    shuffle_pct = shuffles;
    uniform_pct = uniforms;
    invalid_pct = 10;
    none_pct = 15;
  endtask

  task automatic stop_traffic();
    traffic = TRAFFIC_NONE;
    traffic_budget = 0;
    wait_idle();
  endtask

  task automatic test_workload();
    bit measuring = 1;
    start_run();
    fork
      init_vectors(4, 4);
      init_uniforms(4);
    join
    latency_phase(100, 0);
    ldret_enabled = 1;
    ldret_valid_pct = 70;
    alu_enabled = 1;
    start_traffic(TRAFFIC_WORKLOAD, -1, 0, 0, 0);
    fork
      begin
        measure_throughput("pairs_per_kcycle");
        measuring = 0;
      end
      while (measuring) begin
        read_register(ADDR_PAIR_COUNT);
        read_register(ADDR_STALL_COUNT);
        read_register(ADDR_STATUS);
      end
    join
    stop_traffic();
    finish_run();
  endtask

  // pairs that need two reads of a bank, balanced over two pairs, still run at one a cycle
  task automatic test_balanced();
    start_run();
    init_vectors(4, 4);
    latency_phase(60, 0);
    start_traffic(TRAFFIC_BALANCED, -1, 0, 0, 0);
    measure_throughput("balanced_pairs_per_kcycle");
    stop_traffic();
    finish_run();
  endtask

  // Pairs back to back whose reads all fall in one bank (resource 0 to 3) or
  // one uniform memory (4 or 5), from one to four reads each.
  task automatic contention_burst(int resource);
    int count = 2 + random_below(5);
    for (int i = 0; i < count; i++) begin
      slot_t slots [2];
      offer_t item;
      int places [$] = '{0, 1, 2, 3, 4, 5};
      int reads = 1 + random_below(4);
      shuffle_list(places);
      for (int k = 0; k < 2; k++) begin
        slots[k] = blank_slot(1);
        if (resource >= 4) slots[k].warp = 4'(random_below(uniform_warps));
        for (int s = 0; s < 3; s++) set_source(slots[k], s, empty_source());
      end
      for (int j = 0; j < reads; j++) begin
        int k = places[j] / 3;
        set_source(slots[k], places[j] % 3, (resource < 4) ? vector_source(slots[k].warp, resource)
                                                           : uniform_source(slots[k].warp, resource - 4));
      end
      for (int k = 0; k < 2; k++) add_idle_shuffle(slots[k]);
      item = plain_offer({slots[1], slots[0]});
      item.scheduled = 1;
      offer_queue.push_back(item);
    end
    wait_idle();
  endtask

  task automatic test_conflict();
    start_run();
    fork
      init_vectors(8, 8);
      init_uniforms(2);
    join
    latency_phase(80, 0);
    alu_enabled = 1;
    start_traffic(TRAFFIC_CONFLICT, 1200, 25, 0, 15);
    wait_idle();
    start_traffic(TRAFFIC_CONFLICT, 600, 0, 0, 15);
    wait_idle();

    // exact delivery under contention, mostly in uniform memory 1
    for (int i = 0; i < 160; i++) contention_burst((i % 10 < 5) ? 5 : (i % 10 < 7) ? 4 : random_below(4));
    $display("directed contention: %0d pairs delivered on schedule", scheduled_pairs);
    if (scheduled_pairs < 400) fail("too few directed pairs");
    finish_run();
  endtask

  // P0 reads one bank twice, P1 has a shuffled source in that bank and P2 one
  // in the next bank, so after P0's wait both shuffled sources reach the
  // exchange in the same cycle.
  task automatic exchange_collision(output bit consecutive);
    int labels [3];
    int bank = random_below(4);
    logic [3:0] warp = 4'(random_below(set_warps));
    slot_t slots [2];
    for (int i = 0; i < 3; i++) begin
      offer_t item;
      labels[i] = next_label++;
      slots[0] = blank_slot(1);
      slots[1] = blank_slot(chance(50));
      slots[0].warp = warp;
      slots[0].source1 = empty_source();
      slots[0].source2 = empty_source();
      slots[1].source0 = empty_source();
      slots[1].source1 = empty_source();
      slots[1].source2 = empty_source();
      if (i == 0) begin
        slots[0].source0 = vector_source(warp, bank);
        slots[0].source1 = vector_source(warp, bank);
      end else begin
        slots[0].source0 = vector_source(warp, (bank + i - 1) % 4);
        add_shuffle(slots[0]);
      end
      if (slots[1].valid) slots[1].source2 = vector_source(slots[1].warp, (bank + 2) % 4 + (i == 2 ? 1 : 0));
      item = plain_offer({slots[1], slots[0]});
      item.label = labels[i];
      offer_queue.push_back(item);
    end
    wait_idle();
    consecutive = label_edge.exists(labels[0]) && label_edge.exists(labels[2]) &&
                  label_edge[labels[1]] == label_edge[labels[0]] + 1 &&
                  label_edge[labels[2]] == label_edge[labels[1]] + 1;
  endtask

  // Single and double shuffles back to back and mixed with plain pairs must
  // stay within 7 and 9 cycles, including the pairs queued behind them.
  task automatic test_shuffle();
    int reached = 0;
    int patterns [8] = '{2, 2, 1, 0, 1, 2, 0, 1};
    start_run();
    fork
      init_vectors(4, 8);
      init_uniforms(2);
    join
    latency_phase(60, 0);
    start_traffic(TRAFFIC_CLEAN, 500, 0, 60, 15);
    wait_idle();
    for (int i = 0; i < 48; i++) offer_queue.push_back(plain_offer(clean_pair(patterns[i % 8])));
    wait_idle();
    for (int i = 0; i < 40; i++) begin
      bit consecutive;
      exchange_collision(consecutive);
      if (consecutive) reached++;
    end
    $display("exchange collision reached %0d of 40 times", reached);
    if (reached == 0) fail("two shuffled sources never met at the exchange");
    start_traffic(TRAFFIC_CONFLICT, 600, 10, 40, 10);
    wait_idle();
    finish_run();
  endtask

  // A uniform write to a memory that a stream of pairs reads every cycle must
  // delay the stream by exactly one cycle.
  task automatic uniform_write_stream(int memory, output bit covered);
    logic [3:0] warp = 4'(random_below(uniform_warps));
    logic [3:0] word = 4'((int'(warp) * 5 + 3) % 16);
    longint write_first;
    longint write_last;
    bit consecutive = 1;
    write_register(ADDR_UNIFORM_ADDR, {23'h0, warp, word, 1'(memory)});
    write_register(ADDR_UNIFORM_LOW, $urandom);
    write_register(ADDR_UNIFORM_HIGH, $urandom);
    wait_idle();
    scheduled_accepts.delete();
    for (int i = 0; i < 48; i++) begin
      slot_t slots [2];
      offer_t item;
      int k = random_below(2);
      slots[0] = blank_slot(1);
      slots[1] = blank_slot(chance(70));
      for (int j = 0; j < 2; j++)
        for (int s = 0; s < 3; s++) set_source(slots[j], s, empty_source());
      slots[k].valid = 1;
      slots[k].warp = 4'(random_below(uniform_warps));
      set_source(slots[k], random_below(3), uniform_source(slots[k].warp, memory));
      item = plain_offer({slots[1], slots[0]});
      item.scheduled = 1;
      offer_queue.push_back(item);
    end
    wait_edges(6 + random_below(4));
    write_slot_memory = memory;
    write_slot_used = 0;
    write_first = edge_number;
    write_register(ADDR_UNIFORM_WRITE, $urandom);
    write_last = edge_number + 1;
    wait_idle();
    write_slot_memory = -1;
    for (int i = 1; i < scheduled_accepts.size(); i++)
      if (scheduled_accepts[i] != scheduled_accepts[i - 1] + 1) consecutive = 0;
    covered = consecutive && scheduled_accepts.size() == 48 && scheduled_accepts[0] + 4 < write_first &&
              scheduled_accepts[47] + 4 > write_last;
    if (covered && !write_slot_used) fail("uniform write did not delay a stream that reads its memory every cycle");
  endtask

  // uniform writes from APB must still get a memory cycle while every pair reads that memory
  task automatic test_uniform();
    bit reading = 1;
    int streams = 0;
    start_run();
    fork
      init_vectors(4, 4);
      init_uniforms(4);
    join
    latency_phase(80, 0);
    start_traffic(TRAFFIC_CLEAN, -1, 0, 0, 90);
    none_pct = 0;
    wait_edges(20);
    for (int i = 0; i < 14; i++) begin
      logic [3:0] warp = 4'(random_below(uniform_warps));
      logic [3:0] word = 4'((int'(warp) * 5 + 3) % 16);
      write_uniform_word(warp, {word, 1'(random_below(2))}, $urandom, $urandom);
    end
    stop_traffic();

    // exact delay of a write under a stream that reads its memory every cycle
    for (int i = 0; i < 12; i++) begin
      bit covered;
      uniform_write_stream(i % 2, covered);
      if (covered) streams++;
    end
    $display("uniform write streams: %0d of 12 covered the write", streams);
    if (streams < 6) fail("too few uniform write streams covered the write");
    finish_run();
  endtask

  // results that meet in one bank over two cycles wait in the queue and are not dropped
  task automatic test_writeback();
    start_run();
    init_vectors(4, 8);
    latency_phase(60, 0);
    probe_writeback(6, 0);
    probe_writeback(6, 1);
    for (int i = 0; i < 8; i++) limit_burst();
    for (int i = 0; i < 6; i++) same_register_pair();
    read_register(ADDR_ERROR);
    overrun_burst();
    read_register(ADDR_ERROR);
    write_register(ADDR_ERROR, 32'h0);
    read_register(ADDR_ERROR);
    write_register(ADDR_ERROR, 32'hFFFF_FFFF);
    read_register(ADDR_ERROR);
    overrun_burst();
    read_register(ADDR_ERROR);
    write_register(ADDR_ERROR, 32'h1);
    read_register(ADDR_ERROR);

    // results behind pairs that bunched after conflicts, at the pair rule's limit
    model.dropped_count = 0;
    alu_enabled = 1;
    alu_limit = 1;
    start_traffic(TRAFFIC_CONFLICT, 900, 5, 0, 0);
    wait_idle();
    alu_enabled = 0;
    alu_limit = 0;
    if (model.dropped_count != 0) fail("bench broke the write-back rule");
    read_register(ADDR_ERROR);
    finish_run();
  endtask

  // One access to a random register, back to back with the last one or after
  // idle cycles that carry random bus values.
  task automatic random_access();
    logic [11:0] addresses [8] = '{ADDR_PAIR_COUNT, ADDR_STALL_COUNT, ADDR_ERROR, ADDR_ERROR, ADDR_UNIFORM_WRITE,
                                   ADDR_STATUS, ADDR_UNIFORM_ADDR, ADDR_UNIFORM_LOW};
    int pick = random_below(8);
    int outcome;
    logic [31:0] rdata;
    bit write = (pick == 3 || pick == 7 || (pick == 4 && chance(20)));
    if (chance(40)) repeat (1 + random_below(2)) @(pclk_drive);
    apb_transfer(write, addresses[pick] | 12'(random_below(4)), $urandom, outcome, rdata);
  endtask

  task automatic test_apb();
    logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] read_only [4] = '{ADDR_ID, ADDR_STATUS, ADDR_PAIR_COUNT, ADDR_STALL_COUNT};
    bit reading = 1;
    start_run();
    init_vectors(4, 4);
    latency_phase(40, 0);

    // reset values and read-back
    for (logic [11:0] a = 12'h000; a <= 12'h02C; a += 12'h004)
      if (!(a inside {12'h014, 12'h018, 12'h01C})) read_register(a);
    write_register(ADDR_UNIFORM_ADDR, 32'hFFFF_FFFF);
    read_register(ADDR_UNIFORM_ADDR);
    write_register(ADDR_UNIFORM_LOW, $urandom);
    write_register(ADDR_UNIFORM_HIGH, $urandom);
    read_register(ADDR_UNIFORM_LOW);
    read_register(ADDR_UNIFORM_HIGH);
    write_register(ADDR_UNIFORM_ADDR, {23'h0, 9'($urandom)});
    read_register(ADDR_UNIFORM_ADDR);

    // reads drive random write data and must leave the registers as they are
    for (int i = 0; i < 8; i++) begin
      write_register(ADDR_UNIFORM_ADDR + 12'(4 * random_below(3)), $urandom);
      repeat (2) begin
        read_register(ADDR_UNIFORM_ADDR);
        read_register(ADDR_UNIFORM_LOW);
        read_register(ADDR_UNIFORM_HIGH);
      end
    end

    // read-only and unmapped registers
    foreach (read_only[i]) begin
      write_register(read_only[i], $urandom);
      read_register(read_only[i]);
    end
    foreach (unmapped[i]) begin
      read_register(unmapped[i]);
      write_register(unmapped[i], $urandom);
    end
    for (int i = 1; i < 4; i++) read_register(ADDR_ID + 12'(i));
    write_register(ADDR_UNIFORM_ADDR + 12'h3, $urandom);
    read_register(ADDR_UNIFORM_ADDR + 12'h2);
    read_register(ADDR_UNIFORM_WRITE + 12'h1);

    // counters against the bench's count, with stalls and empty pairs
    fork
      begin
        start_traffic(TRAFFIC_CLEAN, 300, 15, 50, 0);
        invalid_pct = 30;
        wait_idle();
        start_traffic(TRAFFIC_CONFLICT, 300, 0, 30, 0);
        wait_idle();
        for (int i = 0; i < 12; i++) begin
          slot_t slots [2];
          slots[0] = blank_slot(0);
          slots[1] = blank_slot(0);
          offer_queue.push_back(plain_offer({slots[1], slots[0]}));
        end
        wait_idle();
        reading = 0;
      end
      while (reading) random_access();
    join
    read_register(ADDR_PAIR_COUNT);
    read_register(ADDR_STALL_COUNT);

    // write one to clear
    overrun_burst();
    read_register(ADDR_ERROR);
    write_register(ADDR_ERROR, 32'hFFFF_FFFE);
    read_register(ADDR_ERROR);
    write_register(ADDR_ERROR, 32'h1);
    read_register(ADDR_ERROR);
    finish_run();
  endtask

  // rst_n falls after a chosen edge, at a phase clear of the pclk sample points
  task automatic core_reset_at(longint fall_edge, real phase, real low_ns);
    real chosen = -1.0;
    while (edge_number < fall_edge) @(clk_step_done);
    for (real p = phase; p <= 0.8; p += 0.05) begin
      if (chosen < 0.0 && pclk_quiet($realtime + (p - 0.3) * period) &&
          pclk_quiet($realtime + (p - 0.3) * period + low_ns))
        chosen = p;
    end
    if (chosen < 0.0) begin
      core_reset(low_ns, 0.5);
      return;
    end
    #((chosen - 0.3) * period);
    rst_n = 0;
    #(low_ns);
    release_core();
  endtask

  // After rst_n rises, a result at release edge 4 is dropped, one at edge 5
  // is written, and a pair offered through the release is accepted at edge 6
  // and reads both, together with a result taken just before the fall.
  task automatic core_reset_case(real phase, real low_ns, bit apb_first);
    logic [3:0] warp = 4'(random_below(set_warps));
    logic [4:0] dropped_register = register_in_bank(warp, 0, random_below(set_rows));
    logic [4:0] written_register = register_in_bank(warp, 1, random_below(set_rows));
    logic [4:0] before_register = register_in_bank(warp, 2, random_below(set_rows));
    longint fall_edge = edge_number + 14;
    slot_t slots [2];
    offer_t first;

    // results up to the fall are written, those after it are dropped
    alu_enabled = 0;
    while (edge_number < fall_edge - 2) @(clk_step_done);
    plan_result(fall_edge, 0, warp, before_register, 16'hFFFF, random_lanes());
    for (int i = 1; i < 3; i++) begin
      for (int port = 0; port < 2; port++) begin
        logic [3:0] other_warp = 4'(random_below(set_warps));
        plan_result(fall_edge + i, port, other_warp, register_in_bank(other_warp, random_below(4),
                    random_below(set_rows)), alu_mask(), random_lanes());
      end
    end
    core_reset_at(fall_edge, phase, low_ns);
    stop_traffic_now();

    // first result and first pair after the release
    plan_result(release_edge1 + 3, 0, warp, dropped_register, 16'hFFFF, random_lanes());
    plan_result(release_edge1 + 4, 1, warp, written_register, 16'hFFFF, random_lanes());
    slots[0] = blank_slot(1);
    slots[1] = blank_slot(chance(50));
    slots[0].warp = warp;
    slots[0].source0 = register_source(warp, dropped_register);
    slots[0].source1 = register_source(warp, written_register);
    slots[0].source2 = register_source(warp, before_register);
    slots[0].source0.swizzle = 8'hE4;
    slots[0].source1.swizzle = 8'hE4;
    slots[0].source2.swizzle = 8'hE4;
    slots[1].source0 = empty_source();
    slots[1].source1 = empty_source();
    slots[1].source2 = empty_source();
    first = plain_offer({slots[1], slots[0]});
    offer_queue.push_back(first);
    if (apb_first) apb_read_now(ADDR_PAIR_COUNT);
    wait_idle();
    if (first_accept_edge != release_edge1 + 5)
      fail($sformatf("first pair after rst_n accepted at release edge %0d, expected 6",
                     first_accept_edge - release_edge1 + 1));
  endtask

  task automatic stop_traffic_now();
    traffic = TRAFFIC_NONE;
    traffic_budget = 0;
    alu_enabled = 0;
    offer_queue.delete();
  endtask

  task automatic apb_read_now(logic [11:0] address);
    int outcome;
    logic [31:0] rdata;
    apb_transfer(0, address, 32'h0, outcome, rdata, 1);
  endtask

  // Every part of the clk domain must leave reset on the same edge, so the
  // first result and pair after each release are checked in all 16 lanes.
  // The fall lands while a pair is offered, which iss_ready must not accept.
  task automatic test_reset_core();
    start_run();
    fork
      init_vectors(4, 4);
      init_uniforms(1);
    join
    latency_phase(60, 0);
    write_register(ADDR_UNIFORM_ADDR, 32'h155);
    ldret_enabled = 1;
    for (int i = 0; i < 10; i++) begin
      alu_enabled = 1;
      start_traffic(TRAFFIC_CLEAN, -1, 10, 20, 10);
      wait_edges(10 + random_below(10));
      core_reset_case(0.35 + 0.05 * (i % 10), (i == 9) ? 7.0 : 2.0, i % 3 == 0);
      read_register(ADDR_STATUS);
      read_register(ADDR_PAIR_COUNT);
      read_register(ADDR_STALL_COUNT);
      read_register(ADDR_ERROR);
    end
    read_register(ADDR_UNIFORM_ADDR);
    finish_run();
  endtask

  // presetn in each cycle of an apb transfer, then an access in the first cycle after
  task automatic apb_reset_case(bit write, logic [11:0] address, int cycle, real phase);
    int outcome;
    logic [31:0] rdata;
    fork
      apb_transfer(write, address, $urandom, outcome, rdata);
      begin
        @(pclk_drive);
        repeat (cycle) @(posedge pclk);
        apb_reset(10.0, phase);
      end
    join
    apb_read_now(ADDR_ID);
    read_register(ADDR_UNIFORM_ADDR);
  endtask

  // apb_ready must not complete a transfer on the edge where presetn is asserted
  task automatic test_reset_apb();
    logic [11:0] addresses [5] = '{ADDR_UNIFORM_WRITE, ADDR_ID, ADDR_UNIFORM_ADDR, ADDR_PAIR_COUNT, ADDR_UNIFORM_LOW};
    bit writes [5] = '{1, 0, 1, 0, 0};
    start_run();
    fork
      init_vectors(4, 4);
      init_uniforms(2);
    join
    latency_phase(60, 0);
    alu_enabled = 1;
    ldret_enabled = 1;
    start_traffic(TRAFFIC_CLEAN, -1, 10, 10, 30);
    for (int i = 0; i < 5; i++) begin
      for (int cycle = 0; cycle < 8; cycle++) begin
        if (writes[i] && addresses[i] == ADDR_UNIFORM_WRITE) begin
          logic [3:0] warp = 4'(random_below(uniform_warps));
          write_register(ADDR_UNIFORM_ADDR, {23'h0, warp, 4'((int'(warp) * 5 + 3) % 16), 1'(random_below(2))});
          write_register(ADDR_UNIFORM_LOW, $urandom);
          write_register(ADDR_UNIFORM_HIGH, $urandom);
        end
        apb_reset_case(writes[i], addresses[i], cycle, (cycle % 4) / 4.0);
      end
    end
    read_register(ADDR_PAIR_COUNT);
    read_register(ADDR_STALL_COUNT);
    stop_traffic();
    init_uniforms(2);
    start_traffic(TRAFFIC_CLEAN, 200, 0, 10, 60);
    wait_idle();
    finish_run();
  endtask

  // rst_n in each cycle of an apb transfer to a clk register; an access
  // reported as failed must never take effect
  task automatic cross_reset_case(bit write, logic [11:0] address, int cycle, real delay);
    int outcome;
    logic [31:0] rdata;
    logic [3:0] warp = 4'(random_below(uniform_warps));
    logic [3:0] word = 4'((int'(warp) * 5 + 3) % 16);
    if (address == ADDR_UNIFORM_WRITE) begin
      write_register(ADDR_UNIFORM_ADDR, {23'h0, warp, word, 1'(random_below(2))});
      write_register(ADDR_UNIFORM_LOW, $urandom);
      write_register(ADDR_UNIFORM_HIGH, $urandom);
    end
    fork
      apb_transfer(write, address, $urandom, outcome, rdata);
      begin
        @(pclk_drive);
        repeat (cycle) @(posedge pclk);
        #(delay);
        stop_traffic_now();
        core_reset(2.0, 0.4 + 0.1 * random_below(4));
      end
    join
    uniform_readers(warp, 6);
    wait_edges(40);
    uniform_readers(warp, 4);
  endtask

  task automatic uniform_readers(logic [3:0] warp, int count);
    for (int i = 0; i < count; i++) begin
      slot_t slots [2];
      slots[0] = blank_slot(1);
      slots[1] = blank_slot(1);
      slots[0].warp = warp;
      slots[1].warp = warp;
      slots[0].source0 = uniform_source(warp, 0);
      slots[0].source1 = uniform_source(warp, 1);
      slots[0].source2 = empty_source();
      slots[1].source0 = vector_source(warp, random_below(4));
      slots[1].source1 = empty_source();
      slots[1].source2 = empty_source();
      offer_queue.push_back(plain_offer({slots[1], slots[0]}));
    end
    wait_idle();
  endtask

  task automatic test_reset_cross();
    start_run();
    fork
      init_vectors(4, 4);
      init_uniforms(2);
    join
    latency_phase(60, 0);
    ldret_enabled = 1;
    for (int cycle = 0; cycle < 9; cycle++) begin
      cross_reset_case(1, ADDR_UNIFORM_WRITE, cycle, 0.0);
      cross_reset_case(1, ADDR_UNIFORM_WRITE, cycle, 2.6);
    end
    for (int cycle = 0; cycle < 5; cycle++) begin
      cross_reset_case(0, ADDR_PAIR_COUNT, cycle, 1.3);
      cross_reset_case(1, ADDR_ERROR, cycle, 3.1);
    end

    // both resets together at their minimum lengths
    for (int i = 0; i < 6; i++) begin
      alu_enabled = 1;
      start_traffic(TRAFFIC_CLEAN, -1, 10, 10, 20);
      wait_edges(15);
      fork
        core_reset_case(0.4 + 0.08 * i, 2.0, 0);
        begin
          #(0.9 * i);
          apb_reset(10.0, 0.2 * (i % 5));
          apb_read_now(ADDR_ID);
        end
      join
      read_register(ADDR_UNIFORM_ADDR);
      read_register(ADDR_PAIR_COUNT);
    end
    finish_run();
  endtask

  // the load-return stations belong to the L1 and must not be cleared by rst_n
  task automatic test_ldret();
    start_run();
    init_vectors(4, 4);
    latency_phase(40, 0);
    ldret_enabled = 1;
    ldret_valid_pct = 75;
    for (int i = 0; i < 24; i++) begin
      alu_enabled = 1;
      start_traffic(TRAFFIC_CLEAN, -1, 30, 10, 0);
      wait_edges(20 + random_below(40));
      stop_traffic_now();
      core_reset(2.0 + 1.0 * (i % 4), 0.35 + 0.02 * (i % 20));
      wait_edges(random_below(12));
    end
    wait_edges(100);
    if (ldret_beats < 800) fail("too few load-return beats");
    finish_run();
  endtask

  // all kinds of traffic together, with core resets in between
  task automatic test_mixed();
    start_run();
    fork
      init_vectors(8, 4);
      init_uniforms(4);
    join
    latency_phase(60, 20);
    ldret_enabled = 1;
    for (int i = 0; i < 6; i++) begin
      alu_enabled = 1;
      start_traffic(TRAFFIC_CONFLICT, 250, 10, 25, 20);
      fork
        wait_idle();
        for (int j = 0; j < 2; j++) begin
          logic [3:0] warp = 4'(random_below(uniform_warps));
          logic [3:0] word = 4'((int'(warp) * 5 + 3) % 16);
          write_uniform_word(warp, {word, 1'(random_below(2))}, $urandom, $urandom);
          read_register(ADDR_PAIR_COUNT);
        end
      join
      if (i % 2 == 1) begin
        alu_enabled = 1;
        start_traffic(TRAFFIC_CLEAN, -1, 10, 20, 20);
        core_reset_case(0.4 + 0.07 * i, 2.0, 1);
      end
    end
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "balanced": test_balanced();
      "conflict": test_conflict();
      "shuffle": test_shuffle();
      "uniform": test_uniform();
      "writeback": test_writeback();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_cross": test_reset_cross();
      "ldret": test_ldret();
      "mixed": test_mixed();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  endtask

  // clocks and the per-edge processes
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("watchdog=%d", watchdog_edges)) watchdog_edges = 30000;
    void'($urandom(seed));
    pclk_period = 5.0;
    pclk_offset = 0.23 + 0.61 * (seed % 7);
    clk = 0;
    pclk = 0;
    rst_n = 1;
    presetn = 1;
    scan_en = 0;
    scan_in = '0;
    iss_valid = 0;
    iss_pair = '0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
    wb_valid = '0;
    wb_warp = '0;
    wb_reg = '0;
    wb_mask = '0;
    wb_data = '0;
    ldret_in_valid = 0;
    ldret_in_data = '0;
    model = new();
    error_count = 0;
    edge_number = 0;
    processed_edge = 0;
    checks_on = 0;
    prelude = 1;
    release_count = 0;
    core_active = 0;
    core_active_before = 0;
    sample_accept = 0;
    sample_stall = 0;
    sample_rst = 1;
    release_edge1 = 0;
    first_accept_edge = -1;
    last_empty_edge = -100;
    last_delivery_edge = -100;
    accepted_total = 0;
    pair_count = 0;
    stall_count_low = 0;
    stall_count_high = 0;
    error_unknown = 0;
    offer_active = 0;
    offer = plain_offer('0);
    traffic = TRAFFIC_NONE;
    traffic_budget = 0;
    idle_pct = 0;
    shuffle_pct = 0;
    uniform_pct = 0;
    invalid_pct = 0;
    none_pct = 0;
    balanced_phase = 0;
    expect_gap = 0;
    set_warps = 4;
    set_rows = 4;
    uniform_warps = 0;
    wb_driven.valid = '0;
    next_label = 1;
    alu_enabled = 0;
    alu_delay = 3;
    alu_limit = 0;
    for (int b = 0; b < 4; b++) alu_bucket[b] = 0;
    results_sent = 0;
    ldret_enabled = 0;
    ldret_valid_pct = 60;
    ldret_driven_valid = 0;
    ldret_driven_data = '0;
    ldret_previous_valid = 0;
    ldret_previous_data = '0;
    ldret_checking = 0;
    ldret_data_known = 0;
    ldret_last_data = '0;
    fall_edge_number = 0;
    opd_data_held = '0;
    opd_data_known = 0;
    ldret_beats = 0;
    read_latency_max = 0;
    shuffle_latency_max = 0;
    clean_pairs = 0;
    clean_shuffled_pairs = 0;
    apb_checks_on = 0;
    apb_prelude = 1;
    apb_release = 0;
    pclk_edges_since_release = 0;
    presetn_fall_count = 0;
    sample_apb_ready = 0;
    sample_apb_slverr = 0;
    sample_apb_rdata = '0;
    uniform_address_register = '0;
    uniform_low_register = '0;
    uniform_high_register = '0;
    apb_max_cycles = 0;
    local_checked = 0;
    setup_after_release = 0;
    foreach (resource_free[r]) resource_free[r] = -1;
    schedule_last = -1;
    write_slot_memory = -1;
    write_slot_used = 0;
    scheduled_pairs = 0;
    fork
      forever begin
        #(period / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_offset);
        forever begin
          pclk = ~pclk;
          #(pclk_period / 2.0);
        end
      end
      forever begin
        @(posedge clk);
        edge_number++;
        #(0.3 * period);
        clk_step();
        ->clk_step_done;
        #(0.6 * period);
        clk_presample();
      end
      forever begin
        @(posedge pclk);
        if (!presetn) pclk_edges_since_release = 0;
        else pclk_edges_since_release++;
        #(0.3 * pclk_period);
        if (apb_release) begin
          apb_sel = 0;
          apb_enable = 0;
          apb_release = 0;
        end
        if (apb_prelude) begin
          apb_sel = 1'($urandom);
          apb_enable = 1'($urandom);
          apb_write = 1'($urandom);
          apb_addr = 12'($urandom);
          apb_wdata = $urandom;
        end else if (!apb_sel) begin
          apb_write = 1'($urandom);
          apb_addr = 12'($urandom);
          apb_wdata = $urandom;
        end
        ->pclk_drive;
        #(0.6 * pclk_period);
        pclk_presample();
        ->pclk_sample;
      end
      run_test();
    join_none
  end

endmodule
