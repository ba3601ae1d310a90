module oc_xbar
  import oc_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,

  // bank read commands and read data with tags
  input  logic [BANKS-1:0]                                  command_valid,
  input  logic [BANKS*ENTRY_W-1:0]                          command_entry,
  input  logic [BANKS*3-1:0]                                command_source,
  input  logic [BANKS-1:0]                                  command_exchange,
  input  logic [BANKS*SLICE_W-1:0]                          bank_data,
  input  logic [BANKS-1:0]                                  bank_valid,
  input  logic [BANKS*ENTRY_W-1:0]                          bank_entry,
  input  logic [BANKS*3-1:0]                                bank_source,
  input  logic [BANKS-1:0]                                  bank_exchange,

  // uniform broadcast
  input  logic [1:0]                                        uni_valid,
  input  logic [2*ENTRY_W-1:0]                              uni_entry,
  input  logic [2*3-1:0]                                    uni_source,
  input  logic [1:0]                                        uni_half,
  input  logic [2*64-1:0]                                   uni_data,

  // exchange out and return
  output logic [SLICE_W-1:0]                                xchg_out_data,
  input  logic                                              xchg_ret_valid,
  input  logic [ENTRY_W-1:0]                                xchg_ret_entry,
  input  logic [2:0]                                        xchg_ret_source,
  input  logic [SLICE_W-1:0]                                xchg_ret_data,

  // entry storage writes
  output logic [COLLECTOR_ENTRIES*PAIR_SOURCES-1:0]         entry_write_enable,
  output logic [COLLECTOR_ENTRIES*PAIR_SOURCES*SLICE_W-1:0] entry_write_data,

  // data arriving for the entry being dispatched
  input  logic [ENTRY_W-1:0]                                disp_entry,
  input  logic [ENTRY_W-1:0]                                dispatch_entry,
  output logic [PAIR_SOURCES-1:0]                           arrival_valid,
  output logic [PAIR_SOURCES*SLICE_W-1:0]                   arrival_data,
  output logic [SLOTS-1:0]                                  exchange_arrival
);

  localparam int UNIFORMS = 2;
  localparam int WORD_W = 64;
  localparam int LANE_W = SLICE_W / PART_LANES;
  localparam int EXCHANGE = BANKS + UNIFORMS;
  localparam int CANDIDATES = EXCHANGE + 1;
  localparam int OPERANDS = COLLECTOR_ENTRIES * PAIR_SOURCES;

  logic [UNIFORMS-1:0]        station_valid;
  logic [ENTRY_W-1:0]         station_entry [UNIFORMS];
  logic [2:0]                 station_source [UNIFORMS];
  logic [UNIFORMS-1:0]        station_half;
  logic [SLICE_W-1:0]         uniform_data [UNIFORMS];
  logic [UNIFORMS-1:0]        station_clk;

  logic [CANDIDATES-1:0]      candidate_valid;
  logic [ENTRY_W-1:0]         candidate_entry [CANDIDATES];
  logic [2:0]                 candidate_source [CANDIDATES];
  logic [SLICE_W-1:0]         candidate_data [CANDIDATES];

  logic [CANDIDATES-1:0]      write_hit [OPERANDS];
  logic [EXCHANGE-1:0]        next_valid;
  logic [ENTRY_W-1:0]         next_entry [EXCHANGE];
  logic [2:0]                 next_source [EXCHANGE];
  logic [EXCHANGE-1:0]        arrival_hit [PAIR_SOURCES];

  // only source 0 of a slot can be shuffled, so the exchange reaches sources 0 and 3 alone
  function automatic logic reachable(int candidate, int source);
    return candidate != EXCHANGE || source % SOURCES == 0;
  endfunction

  // uniform stations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= '0;
    end else begin
      station_valid <= uni_valid;
    end
  end

  for (genvar memory = 0; memory < UNIFORMS; memory++) begin : gen_uniform

    logic [WORD_W-1:0] data;

    always_ff @(posedge clk) begin
      station_entry[memory] <= uni_entry[memory*ENTRY_W +: ENTRY_W];
      station_source[memory] <= uni_source[memory*3 +: 3];
      station_half[memory] <= uni_half[memory];
    end

    oc_clock_gate u_station_gate (
      .clk         (clk),
      .enable      (uni_valid[memory]),
      .test_enable (scan_en),
      .gated_clk   (station_clk[memory])
    );

    always_ff @(posedge station_clk[memory]) begin
      data <= uni_data[memory*WORD_W +: WORD_W];
    end

    // the selected half in every lane
    assign uniform_data[memory] = {PART_LANES{station_half[memory] ? data[LANE_W +: LANE_W] : data[0 +: LANE_W]}};

  end

  // candidates: banks, uniform stations, exchange return
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      candidate_valid[bank] = bank_valid[bank] && !bank_exchange[bank];
      candidate_entry[bank] = bank_entry[bank*ENTRY_W +: ENTRY_W];
      candidate_source[bank] = bank_source[bank*3 +: 3];
      candidate_data[bank] = bank_data[bank*SLICE_W +: SLICE_W];
    end

    for (int memory = 0; memory < UNIFORMS; memory++) begin
      candidate_valid[BANKS+memory] = station_valid[memory];
      candidate_entry[BANKS+memory] = station_entry[memory];
      candidate_source[BANKS+memory] = station_source[memory];
      candidate_data[BANKS+memory] = uniform_data[memory];
    end

    candidate_valid[EXCHANGE] = xchg_ret_valid;
    candidate_entry[EXCHANGE] = xchg_ret_entry;
    candidate_source[EXCHANGE] = xchg_ret_source;
    candidate_data[EXCHANGE] = xchg_ret_data;
  end

  // entry storage writes
  always_comb begin
    for (int entry = 0; entry < COLLECTOR_ENTRIES; entry++) begin
      for (int source = 0; source < PAIR_SOURCES; source++) begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
          write_hit[entry*PAIR_SOURCES+source][candidate] = reachable(candidate, source)
                                                         && candidate_valid[candidate]
                                                         && candidate_entry[candidate] == ENTRY_W'(entry)
                                                         && candidate_source[candidate] == 3'(source);
        end
      end
    end
  end

  always_comb begin
    entry_write_data = '0;
    for (int operand = 0; operand < OPERANDS; operand++) begin
      entry_write_enable[operand] = |write_hit[operand];
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        entry_write_data[operand*SLICE_W +: SLICE_W] |= candidate_data[candidate] & {SLICE_W{write_hit[operand][candidate]}};
      end
    end
  end

  // arrivals for the dispatched entry
  // The bank and uniform matches are registered beside the dispatch station one edge ahead, from
  // the tags that the candidates will hold, so that the selects at D come straight from flops.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      next_valid[bank] = command_valid[bank] && !command_exchange[bank];
      next_entry[bank] = command_entry[bank*ENTRY_W +: ENTRY_W];
      next_source[bank] = command_source[bank*3 +: 3];
    end
    for (int memory = 0; memory < UNIFORMS; memory++) begin
      next_valid[BANKS+memory] = uni_valid[memory];
      next_entry[BANKS+memory] = uni_entry[memory*ENTRY_W +: ENTRY_W];
      next_source[BANKS+memory] = uni_source[memory*3 +: 3];
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < PAIR_SOURCES; source++) begin
      for (int candidate = 0; candidate < EXCHANGE; candidate++) begin
        arrival_hit[source][candidate] <= next_valid[candidate]
                                       && next_entry[candidate] == disp_entry
                                       && next_source[candidate] == 3'(source);
      end
    end
  end

  always_comb begin
    arrival_data = '0;
    for (int source = 0; source < PAIR_SOURCES; source++) begin
      arrival_valid[source] = |arrival_hit[source];
      for (int candidate = 0; candidate < EXCHANGE; candidate++) begin
        arrival_data[source*SLICE_W +: SLICE_W] |= candidate_data[candidate] & {SLICE_W{arrival_hit[source][candidate]}};
      end
    end
  end

  // the exchange return is matched on its own, so that its late pins stay off the storage select
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      exchange_arrival[slot] = xchg_ret_valid
                            && xchg_ret_entry == dispatch_entry
                            && xchg_ret_source == 3'(slot * SOURCES);
    end
  end

  // exchange out, straight from the macros
  always_comb begin
    xchg_out_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      xchg_out_data |= bank_data[bank*SLICE_W +: SLICE_W] & {SLICE_W{bank_valid[bank] && bank_exchange[bank]}};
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

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ($onehot0(bank_valid & bank_exchange))
        else $error("more than one bank read for the exchange");
      assert (!xchg_ret_valid || xchg_ret_source == 3'd0 || xchg_ret_source == 3'd3)
        else $error("exchange return to source %0d", xchg_ret_source);
      for (int operand = 0; operand < OPERANDS; operand++) begin
        assert ($onehot0(write_hit[operand]))
          else $error("entry %0d source %0d written twice", operand / PAIR_SOURCES, operand % PAIR_SOURCES);
      end
    end
  end
`endif

endmodule
