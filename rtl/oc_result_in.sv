module oc_result_in
  import oc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // north edge
  input  logic [SLOTS-1:0]              wb_valid,
  input  logic [SLOTS*PART_LANES-1:0]   wb_mask,
  input  logic [SLOTS*SLICE_W-1:0]      wb_data,

  // copy beside the banks
  output logic [SLOTS*PART_LANES-1:0]   result_mask,
  output logic [SLOTS*SLICE_W-1:0]      result_data
);

  logic [SLOTS-1:0]            valid_w0;
  logic [SLOTS*PART_LANES-1:0] mask_w0;
  logic [SLOTS*SLICE_W-1:0]    data_w0;
  logic                        clk_w1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_w0 <= '0;
    end else begin
      valid_w0 <= wb_valid;
    end
  end

  // north edge registers
  for (genvar port = 0; port < SLOTS; port++) begin : gen_port

    logic                  clk_w0;
    logic [SLICE_W-1:0]    data;
    logic [PART_LANES-1:0] mask;

    oc_clock_gate u_gate_w0 (
      .clk         (clk),
      .enable      (wb_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (clk_w0)
    );

    always_ff @(posedge clk_w0) begin
      data <= wb_data[port*SLICE_W +: SLICE_W];
      mask <= wb_mask[port*PART_LANES +: PART_LANES];
    end

    assign data_w0[port*SLICE_W +: SLICE_W] = data;
    assign mask_w0[port*PART_LANES +: PART_LANES] = mask;

  end

  // registers beside the macro row
  // One gate serves both ports. The idle port reloads the value it already holds, because its
  // north register has not changed since its last result.
  oc_clock_gate u_gate_w1 (
    .clk         (clk),
    .enable      (|valid_w0),
    .test_enable (scan_en),
    .gated_clk   (clk_w1)
  );

  always_ff @(posedge clk_w1) begin
    result_data <= data_w0;
    result_mask <= mask_w0;
  end

endmodule
