module oc_bank_sched
  import oc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            core_sync_n,
  input  logic                            scan_en,

  // admission
  input  logic                            accept,
  input  logic                            offer_double_shuffle,
  output logic                            issue_ready,

  // decoded pair in the issue register
  input  logic                            alloc_valid,
  input  logic [PAIR_SOURCES-1:0]         source_request,
  input  logic [PAIR_SOURCES-1:0]         source_uniform,
  input  logic [PAIR_SOURCES*2-1:0]       source_target,
  input  logic [PAIR_SOURCES*8-1:0]       source_address,
  input  logic [PAIR_SOURCES-1:0]         source_half,
  input  logic [PAIR_SOURCES-1:0]         source_zero,
  input  logic [PAIR_SOURCES*8-1:0]       source_swizzle,
  input  logic [SLOTS-1:0]                slot_valid,
  input  logic [SLOTS*WARP_W-1:0]         slot_warp,
  input  logic [SLOTS*TAG_W-1:0]          slot_tag,
  input  logic [SLOTS-1:0]                slot_shuffled,
  input  logic [SLOTS*2-1:0]              slot_shuffle_mode,
  input  logic [SLOTS*4-1:0]              slot_shuffle_lane,

  // apb uniform write
  input  logic                            uniform_write_valid,
  input  logic                            uniform_write_memory,

  // bank read grants
  output logic [BANKS-1:0]                rd_valid,
  output logic [BANKS*ROW_W-1:0]          rd_row,
  output logic [BANKS*ENTRY_W-1:0]        rd_entry,
  output logic [BANKS*3-1:0]              rd_source,
  output logic [BANKS-1:0]                rd_exchange,

  // uniform memory grants
  output logic [1:0]                      uni_read,
  output logic [1:0]                      uni_write,
  output logic [2*8-1:0]                  uni_word,
  output logic [2*ENTRY_W-1:0]            uni_entry,
  output logic [2*3-1:0]                  uni_source,
  output logic [1:0]                      uni_half,

  // exchange grant
  output logic                            xchg_valid,
  output logic [ENTRY_W-1:0]              xchg_entry,
  output logic [2:0]                      xchg_source,
  output logic [1:0]                      xchg_mode,
  output logic [3:0]                      xchg_lane,

  // dispatch command
  output logic                            disp_valid,
  output logic [ENTRY_W-1:0]              disp_entry,
  output logic [PAIR_SOURCES-1:0]         disp_zero,
  output logic [PAIR_SOURCES*8-1:0]       disp_swizzle,
  output logic [SLOTS-1:0]                disp_slot_valid,
  output logic [SLOTS*WARP_W-1:0]         disp_warp,
  output logic [SLOTS*TAG_W-1:0]          disp_tag
);

  localparam int N = COLLECTOR_ENTRIES;
  localparam int S = PAIR_SOURCES;
  localparam int COUNT_W = $clog2(N + 2);

  function automatic logic [ENTRY_W-1:0] entry_index(input logic [N-1:0] onehot);
    entry_index = '0;
    for (int e = 0; e < N; e++) begin
      if (onehot[e]) entry_index = entry_index | ENTRY_W'(e);
    end
  endfunction

  function automatic logic [2:0] source_index(input logic [S-1:0] onehot);
    source_index = '0;
    for (int s = 0; s < S; s++) begin
      if (onehot[s]) source_index = source_index | 3'(s);
    end
  endfunction

  // entry ring state
  logic [N-1:0][S-1:0]            pending;
  logic [N-1:0]                   waiting;
  logic [N-1:0][1:0]              ready_wait;
  logic [N-1:0]                   head;
  logic [N-1:0]                   tail;
  logic [COUNT_W-1:0]             waiting_count;

  // entry contents, written once at allocation
  typedef struct packed {
    logic [S-1:0]            uniform;
    logic [S*2-1:0]          target;
    logic [S*8-1:0]          address;
    logic [S-1:0]            half;
    logic [S-1:0]            zero;
    logic [S*8-1:0]          swizzle;
    logic [SLOTS-1:0]        slot_valid;
    logic [SLOTS*WARP_W-1:0] warp;
    logic [SLOTS*TAG_W-1:0]  tag;
    logic [SLOTS-1:0]        shuffled;
    logic [SLOTS*2-1:0]      mode;
    logic [SLOTS*4-1:0]      lane;
  } entry_t;

  entry_t           incoming;
  entry_t [N-1:0]   entry;
  logic [N-1:0]     allocate;

  assign incoming.uniform = source_uniform;
  assign incoming.target = source_target;
  assign incoming.address = source_address;
  assign incoming.half = source_half;
  assign incoming.zero = source_zero;
  assign incoming.swizzle = source_swizzle;
  assign incoming.slot_valid = slot_valid;
  assign incoming.warp = slot_warp;
  assign incoming.tag = slot_tag;
  assign incoming.shuffled = slot_shuffled;
  assign incoming.mode = slot_shuffle_mode;
  assign incoming.lane = slot_shuffle_lane;

  // allocation at the tail
  assign allocate = tail & {N{alloc_valid}};

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    oc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[e] = stored;
  end

  // Only the oldest pending shuffled source may ask for its bank. It is
  // chosen a cycle ahead, from the oldest and the second oldest now, so that
  // the ring pick is not in series with the bank arbiters.
  logic [N*SLOTS-1:0] shuffle_candidate;
  logic [N*SLOTS-1:0] shuffle_first;
  logic [N*SLOTS-1:0] shuffle_second;
  logic [N*SLOTS-1:0] shuffle_incoming;
  logic [N*SLOTS-1:0] shuffle_eligible;
  logic [N*SLOTS-1:0] shuffle_eligible_next;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      for (int k = 0; k < SLOTS; k++) begin
        shuffle_candidate[e*SLOTS + k] = pending[e][SOURCES*k] & entry[e].shuffled[k];
        shuffle_incoming[e*SLOTS + k] = allocate[e] & slot_shuffled[k] & ~(k == 1 & slot_shuffled[0]);
      end
    end
  end

  oc_ring_arbiter #(
    .GROUPS  (N),
    .MEMBERS (SLOTS)
  ) u_shuffle_first (
    .request (shuffle_candidate),
    .head    (head),
    .grant   (shuffle_first)
  );

  oc_ring_arbiter #(
    .GROUPS  (N),
    .MEMBERS (SLOTS)
  ) u_shuffle_second (
    .request (shuffle_candidate & ~shuffle_first),
    .head    (head),
    .grant   (shuffle_second)
  );

  // eligible requests
  logic [N-1:0][S-1:0] exchange_source;
  logic [N-1:0][S-1:0] eligible;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      for (int s = 0; s < S; s++) begin
        exchange_source[e][s] = 1'b0;
        eligible[e][s] = pending[e][s];
      end
      for (int k = 0; k < SLOTS; k++) begin
        exchange_source[e][SOURCES*k] = entry[e].shuffled[k];
        eligible[e][SOURCES*k] = pending[e][SOURCES*k] & (~entry[e].shuffled[k] | shuffle_eligible[e*SLOTS + k]);
      end
    end
  end

  // requests per bank and per uniform memory
  logic [BANKS-1:0][N*S-1:0] bank_request;
  logic [BANKS-1:0][N*S-1:0] bank_grant;
  logic [1:0][N*S-1:0]       memory_request;
  logic [1:0][N*S-1:0]       memory_grant;
  logic [1:0]                write_block;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_block[m] = uniform_write_valid & (uniform_write_memory == m[0]);
    end
    for (int e = 0; e < N; e++) begin
      for (int s = 0; s < S; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          bank_request[b][e*S + s] = eligible[e][s] & ~entry[e].uniform[s] & (entry[e].target[2*s +: 2] == b[1:0]);
        end
        for (int m = 0; m < 2; m++) begin
          memory_request[m][e*S + s] = eligible[e][s] & entry[e].uniform[s] & (entry[e].target[2*s] == m[0]) & ~write_block[m];
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_arbiter
    oc_ring_arbiter #(
      .GROUPS  (N),
      .MEMBERS (S)
    ) u_arbiter (
      .request (bank_request[b]),
      .head    (head),
      .grant   (bank_grant[b])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_memory_arbiter
    oc_ring_arbiter #(
      .GROUPS  (N),
      .MEMBERS (S)
    ) u_arbiter (
      .request (memory_request[m]),
      .head    (head),
      .grant   (memory_grant[m])
    );
  end

  // grant contents
  logic [N-1:0][S-1:0]       granted;
  logic [N-1:0][S-1:0]       bank_granted;
  logic [N-1:0][SLOTS-1:0]   exchange_grant;
  logic [N-1:0]              exchange_granted;
  logic [BANKS-1:0][N-1:0]   bank_entry_grant;
  logic [BANKS-1:0][S-1:0]   bank_source_grant;
  logic [BANKS-1:0][7:0]     bank_address;
  logic [BANKS-1:0]          bank_exchange;
  logic [1:0][N-1:0]         memory_entry_grant;
  logic [1:0][S-1:0]         memory_source_grant;
  logic [1:0][7:0]           memory_address;
  logic [1:0]                memory_half;
  logic [S-1:0]              exchange_source_grant;
  logic [1:0]                exchange_mode;
  logic [3:0]                exchange_lane;

  always_comb begin
    granted = '0;
    bank_granted = '0;
    bank_entry_grant = '0;
    bank_source_grant = '0;
    bank_address = '0;
    bank_exchange = '0;
    memory_entry_grant = '0;
    memory_source_grant = '0;
    memory_address = '0;
    memory_half = '0;
    for (int e = 0; e < N; e++) begin
      for (int s = 0; s < S; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          bank_granted[e][s] = bank_granted[e][s] | bank_grant[b][e*S + s];
          bank_entry_grant[b][e] = bank_entry_grant[b][e] | bank_grant[b][e*S + s];
          bank_source_grant[b][s] = bank_source_grant[b][s] | bank_grant[b][e*S + s];
          bank_address[b] = bank_address[b] | ({8{bank_grant[b][e*S + s]}} & entry[e].address[8*s +: 8]);
          bank_exchange[b] = bank_exchange[b] | (bank_grant[b][e*S + s] & exchange_source[e][s]);
        end
        granted[e][s] = bank_granted[e][s];
        for (int m = 0; m < 2; m++) begin
          granted[e][s] = granted[e][s] | memory_grant[m][e*S + s];
          memory_entry_grant[m][e] = memory_entry_grant[m][e] | memory_grant[m][e*S + s];
          memory_source_grant[m][s] = memory_source_grant[m][s] | memory_grant[m][e*S + s];
          memory_address[m] = memory_address[m] | ({8{memory_grant[m][e*S + s]}} & entry[e].address[8*s +: 8]);
          memory_half[m] = memory_half[m] | (memory_grant[m][e*S + s] & entry[e].half[s]);
        end
      end
    end
  end

  // the shuffled source that won its bank, at most one
  always_comb begin
    exchange_source_grant = '0;
    exchange_mode = '0;
    exchange_lane = '0;
    for (int e = 0; e < N; e++) begin
      for (int k = 0; k < SLOTS; k++) begin
        exchange_grant[e][k] = bank_granted[e][SOURCES*k] & entry[e].shuffled[k];
        exchange_source_grant[SOURCES*k] = exchange_source_grant[SOURCES*k] | exchange_grant[e][k];
        exchange_mode = exchange_mode | ({2{exchange_grant[e][k]}} & entry[e].mode[2*k +: 2]);
        exchange_lane = exchange_lane | ({4{exchange_grant[e][k]}} & entry[e].lane[4*k +: 4]);
      end
      exchange_granted[e] = |exchange_grant[e];
    end
  end

  // the eligible source stays until its bank grants it, then the next oldest
  // follows, else the first of the pair being allocated
  always_comb begin
    if (|exchange_granted) begin
      shuffle_eligible_next = (|shuffle_second) ? shuffle_second : shuffle_incoming;
    end else begin
      shuffle_eligible_next = (|shuffle_first) ? shuffle_first : shuffle_incoming;
    end
  end

  // grant registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
      uni_read <= '0;
      uni_write <= '0;
      xchg_valid <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        rd_valid[b] <= |bank_entry_grant[b];
      end
      for (int m = 0; m < 2; m++) begin
        uni_read[m] <= |memory_entry_grant[m];
      end
      // no uniform write is granted once rst_n has fallen, so a write that
      // the apb side reports as failed is never performed after the reset
      uni_write <= write_block & {2{core_sync_n}};
      xchg_valid <= |exchange_granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      rd_row[ROW_W*b +: ROW_W] <= bank_address[b][ROW_W-1:0];
      rd_entry[ENTRY_W*b +: ENTRY_W] <= entry_index(bank_entry_grant[b]);
      rd_source[3*b +: 3] <= source_index(bank_source_grant[b]);
      rd_exchange[b] <= bank_exchange[b];
    end
    for (int m = 0; m < 2; m++) begin
      uni_word[8*m +: 8] <= memory_address[m];
      uni_entry[ENTRY_W*m +: ENTRY_W] <= entry_index(memory_entry_grant[m]);
      uni_source[3*m +: 3] <= source_index(memory_source_grant[m]);
      uni_half[m] <= memory_half[m];
    end
    xchg_entry <= entry_index(exchange_granted);
    xchg_source <= source_index(exchange_source_grant);
    xchg_mode <= exchange_mode;
    xchg_lane <= exchange_lane;
  end

  // head entry contents
  logic [S-1:0]            head_zero;
  logic [S*8-1:0]          head_swizzle;
  logic [SLOTS-1:0]        head_slot_valid;
  logic [SLOTS*WARP_W-1:0] head_warp;
  logic [SLOTS*TAG_W-1:0]  head_tag;

  always_comb begin
    head_zero = '0;
    head_swizzle = '0;
    head_slot_valid = '0;
    head_warp = '0;
    head_tag = '0;
    for (int e = 0; e < N; e++) begin
      head_zero = head_zero | ({S{head[e]}} & entry[e].zero);
      head_swizzle = head_swizzle | ({(S*8){head[e]}} & entry[e].swizzle);
      head_slot_valid = head_slot_valid | ({SLOTS{head[e]}} & entry[e].slot_valid);
      head_warp = head_warp | ({(SLOTS*WARP_W){head[e]}} & entry[e].warp);
      head_tag = head_tag | ({(SLOTS*TAG_W){head[e]}} & entry[e].tag);
    end
  end

  // dispatch of the head entry, in acceptance order
  logic dispatch;
  logic [N-1:0] head_next;
  logic [N-1:0] tail_next;

  always_comb begin
    dispatch = 1'b0;
    for (int e = 0; e < N; e++) begin
      dispatch = dispatch | (head[e] & waiting[e] & ~|pending[e] & (ready_wait[e] == 2'd0));
    end
    head_next = dispatch ? {head[N-2:0], head[N-1]} : head;
    tail_next = alloc_valid ? {tail[N-2:0], tail[N-1]} : tail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      disp_slot_valid <= '0;
    end else begin
      disp_valid <= dispatch;
      disp_slot_valid <= {SLOTS{dispatch}} & head_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    disp_entry <= entry_index(head);
    disp_zero <= head_zero;
    disp_swizzle <= head_swizzle;
    disp_warp <= head_warp;
    disp_tag <= head_tag;
  end

  // A source is ready three edges after its grant, five if it goes through
  // the exchange, and no entry sends its dispatch command before A3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      waiting <= '0;
      ready_wait <= '0;
      shuffle_eligible <= '0;
      head <= N'(1);
      tail <= N'(1);
      waiting_count <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (allocate[e]) begin
          pending[e] <= source_request;
          waiting[e] <= 1'b1;
          ready_wait[e] <= 2'd1;
        end else begin
          pending[e] <= pending[e] & ~granted[e];
          waiting[e] <= waiting[e] & ~(dispatch & head[e]);
          if (exchange_granted[e]) begin
            ready_wait[e] <= 2'd2;
          end else if (ready_wait[e] != 2'd0) begin
            ready_wait[e] <= ready_wait[e] - 2'd1;
          end
        end
      end
      head <= head_next;
      tail <= tail_next;
      shuffle_eligible <= shuffle_eligible_next;
      waiting_count <= waiting_count + COUNT_W'(alloc_valid) - COUNT_W'(dispatch);
    end
  end

  // An entry must be free at A1 of a pair accepted while ready is high.
  // Entries whose dispatch command is registered at this edge count as free,
  // because they leave at that A1 at the latest.
  logic [COUNT_W-1:0] occupied;
  logic               room_idle;
  logic               room_accept;

  always_comb begin
    occupied = waiting_count + COUNT_W'(alloc_valid) - COUNT_W'(dispatch);
    room_idle = occupied < COUNT_W'(N);
    room_accept = occupied < COUNT_W'(N - 1);
  end

  // accept and the shuffle count arrive late from the port, so they only select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ready <= 1'b0;
    end else if (accept) begin
      issue_ready <= room_accept & ~offer_double_shuffle;
    end else begin
      issue_ready <= room_idle;
    end
  end

  // checks
  // they start at the first reset seen once the reset pipeline from the
  // port (synchronizer and two stages, four edges) has filled, since before
  // that both the state and the reset itself are arbitrary
`ifndef SYNTHESIS
  int unsigned check_edges = 0;
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (check_edges < 8) begin
      check_edges <= check_edges + 1;
    end
    if (!rst_n && check_edges >= 8) begin
      checks_on <= 1'b1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_check_bank
    bank_never_idle : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (|bank_request[b]) |-> (|bank_grant[b]))
      else $error("bank %0d idles with an eligible request", b);
  end

  shuffle_oldest : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) shuffle_eligible == shuffle_first)
    else $error("the eligible shuffled source is not the oldest pending one");

  allocation_free : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) alloc_valid |-> ~|(tail & waiting))
    else $error("allocation into an entry that has not left");
`endif

endmodule
