module oc_bank
  import oc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // read command
  input  logic                          rd_valid,
  input  logic [ROW_W-1:0]              rd_row,
  input  logic [ENTRY_W-1:0]            rd_entry,
  input  logic [2:0]                    rd_source,
  input  logic                          rd_exchange,

  // read command station and the tag of the read data
  output logic                          command_valid,
  output logic [ENTRY_W-1:0]            command_entry,
  output logic [2:0]                    command_source,
  output logic                          command_exchange,
  output logic [SLICE_W-1:0]            read_data,
  output logic                          read_valid,
  output logic [ENTRY_W-1:0]            read_entry,
  output logic [2:0]                    read_source,
  output logic                          read_exchange,

  // write command
  input  logic                          wr_valid,
  input  logic [ROW_W-1:0]              wr_row,
  input  logic [1:0]                    wr_select,
  input  logic                          hold_load,
  input  logic                          hold_select,

  // results beside the banks
  input  logic [SLOTS*SLICE_W-1:0]      result_data,
  input  logic [SLOTS*PART_LANES-1:0]   result_mask
);

  localparam int LANE_W = SLICE_W / PART_LANES;
  localparam int HALF_W = SLICE_W / 2;

  logic [ROW_W-1:0]      command_row;

  logic                  hold_clk;
  logic [SLICE_W-1:0]    hold_data;
  logic [PART_LANES-1:0] hold_mask;

  logic                  select_result0;
  logic                  select_result1;
  logic                  select_hold;
  logic [SLICE_W-1:0]    write_data;
  logic [PART_LANES-1:0] write_lanes;
  logic [SLICE_W-1:0]    write_mask;

  // read command station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_row <= rd_row;
    command_entry <= rd_entry;
    command_source <= rd_source;
    command_exchange <= rd_exchange;
  end

  // tag aligned with the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= command_entry;
    read_source <= command_source;
    read_exchange <= command_exchange;
  end

  // hold register
  oc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_select) begin
      hold_data <= result_data[SLICE_W +: SLICE_W];
      hold_mask <= result_mask[PART_LANES +: PART_LANES];
    end else begin
      hold_data <= result_data[0 +: SLICE_W];
      hold_mask <= result_mask[0 +: PART_LANES];
    end
  end

  // write data and lane mask
  assign select_result0 = wr_select == WSEL_RESULT0;
  assign select_result1 = wr_select == WSEL_RESULT1;
  assign select_hold = wr_select == WSEL_HOLD;

  assign write_data = (result_data[0 +: SLICE_W] & {SLICE_W{select_result0}})
                    | (result_data[SLICE_W +: SLICE_W] & {SLICE_W{select_result1}})
                    | (hold_data & {SLICE_W{select_hold}});

  assign write_lanes = (result_mask[0 +: PART_LANES] & {PART_LANES{select_result0}})
                     | (result_mask[PART_LANES +: PART_LANES] & {PART_LANES{select_result1}})
                     | (hold_mask & {PART_LANES{select_hold}});

  always_comb begin
    for (int lane = 0; lane < PART_LANES; lane++) begin
      write_mask[lane*LANE_W +: LANE_W] = {LANE_W{write_lanes[lane]}};
    end
  end

  // macros
  oc_sram_128x64 u_sram_lo (
    .clk          (clk),
    .read_enable  (command_valid),
    .read_row     (command_row),
    .read_data    (read_data[0 +: HALF_W]),
    .write_enable (wr_valid),
    .write_row    (wr_row),
    .write_data   (write_data[0 +: HALF_W]),
    .write_mask   (write_mask[0 +: HALF_W])
  );

  oc_sram_128x64 u_sram_hi (
    .clk          (clk),
    .read_enable  (command_valid),
    .read_row     (command_row),
    .read_data    (read_data[HALF_W +: HALF_W]),
    .write_enable (wr_valid),
    .write_row    (wr_row),
    .write_data   (write_data[HALF_W +: HALF_W]),
    .write_mask   (write_mask[HALF_W +: HALF_W])
  );

endmodule
