module oc_collector
  import oc_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              scan_en,

  // writes from the crossbar
  input  logic [COLLECTOR_ENTRIES*PAIR_SOURCES-1:0]         write_enable,
  input  logic [COLLECTOR_ENTRIES*PAIR_SOURCES*SLICE_W-1:0] write_data,

  // one-hot entry select per source
  input  logic [COLLECTOR_ENTRIES*PAIR_SOURCES-1:0]         read_select,
  output logic [PAIR_SOURCES*SLICE_W-1:0]                   read_data
);

  localparam int OPERANDS = COLLECTOR_ENTRIES * PAIR_SOURCES;

  logic [SLICE_W-1:0] selected [OPERANDS];

  // one gated register per entry and source
  for (genvar operand = 0; operand < OPERANDS; operand++) begin : gen_operand

    logic               gated_clk;
    logic [SLICE_W-1:0] data;

    oc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[operand]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= write_data[operand*SLICE_W +: SLICE_W];
    end

    assign selected[operand] = data & {SLICE_W{read_select[operand]}};

  end

  // read port
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < COLLECTOR_ENTRIES; entry++) begin
      for (int source = 0; source < PAIR_SOURCES; source++) begin
        read_data[source*SLICE_W +: SLICE_W] |= selected[entry*PAIR_SOURCES+source];
      end
    end
  end

endmodule
