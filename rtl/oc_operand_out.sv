module oc_operand_out
  import oc_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,

  // dispatch command
  input  logic                                              disp_valid,
  input  logic [ENTRY_W-1:0]                                disp_entry,
  input  logic [PAIR_SOURCES-1:0]                           disp_zero,
  input  logic [PAIR_SOURCES*8-1:0]                         disp_swizzle,
  output logic [ENTRY_W-1:0]                                dispatch_entry,

  // arriving data
  input  logic [PAIR_SOURCES-1:0]                           arrival_valid,
  input  logic [PAIR_SOURCES*SLICE_W-1:0]                   arrival_data,
  input  logic [SLOTS-1:0]                                  exchange_arrival,
  input  logic [SLICE_W-1:0]                                exchange_data,

  // entry storage read
  output logic [COLLECTOR_ENTRIES*PAIR_SOURCES-1:0]         storage_select,
  input  logic [PAIR_SOURCES*SLICE_W-1:0]                   storage_data,

  output logic [PAIR_SOURCES*SLICE_W-1:0]                   opd_data
);

  logic                                dispatch_valid;
  logic [PAIR_SOURCES-1:0]             dispatch_zero;
  logic [PAIR_SOURCES*8-1:0]           dispatch_swizzle;

  logic [PART_LANES*PART_LANES-1:0]    lane_select [PAIR_SOURCES];
  logic [PAIR_SOURCES*SLICE_W-1:0]     operand;
  logic [PAIR_SOURCES*SLICE_W-1:0]     swizzled;
  logic                                output_clk;

  // dispatch station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_entry <= disp_entry;
    dispatch_zero <= disp_zero;
    dispatch_swizzle <= disp_swizzle;
  end

  // arriving data, else the entry storage
  always_comb begin
    for (int entry = 0; entry < COLLECTOR_ENTRIES; entry++) begin
      for (int source = 0; source < PAIR_SOURCES; source++) begin
        storage_select[entry*PAIR_SOURCES+source] = !arrival_valid[source] && dispatch_entry == ENTRY_W'(entry);
      end
    end
  end

  // the exchange return overrides source 0 of its slot last, because its pins arrive late
  always_comb begin
    for (int source = 0; source < PAIR_SOURCES; source++) begin
      operand[source*SLICE_W +: SLICE_W] = arrival_data[source*SLICE_W +: SLICE_W] | storage_data[source*SLICE_W +: SLICE_W];
      if (source % SOURCES == 0) begin
        operand[source*SLICE_W +: SLICE_W] = (operand[source*SLICE_W +: SLICE_W] & {SLICE_W{!exchange_arrival[source/SOURCES]}})
                                           | (exchange_data & {SLICE_W{exchange_arrival[source/SOURCES]}});
      end
    end
  end

  // swizzle decode, all lanes off for a zero operand
  always_comb begin
    for (int source = 0; source < PAIR_SOURCES; source++) begin
      for (int lane = 0; lane < PART_LANES; lane++) begin
        for (int from = 0; from < PART_LANES; from++) begin
          lane_select[source][lane*PART_LANES+from] = !dispatch_zero[source]
                                                    && dispatch_swizzle[source*8+2*lane +: 2] == 2'(from);
        end
      end
    end
  end

  for (genvar source = 0; source < PAIR_SOURCES; source++) begin : gen_source
    oc_swizzle u_swizzle (
      .data_in     (operand[source*SLICE_W +: SLICE_W]),
      .lane_select (lane_select[source]),
      .data_out    (swizzled[source*SLICE_W +: SLICE_W])
    );
  end

  // output registers
  oc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (dispatch_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    opd_data <= swizzled;
  end

endmodule
