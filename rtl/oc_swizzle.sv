module oc_swizzle
  import oc_pkg::*;
(
  input  logic [SLICE_W-1:0]               data_in,
  input  logic [PART_LANES*PART_LANES-1:0] lane_select,
  output logic [SLICE_W-1:0]               data_out
);

  localparam int LANE_W = SLICE_W / PART_LANES;

  // lane_select[4*lane+from] is one-hot per lane, or zero for a zero operand
  always_comb begin
    data_out = '0;
    for (int lane = 0; lane < PART_LANES; lane++) begin
      for (int from = 0; from < PART_LANES; from++) begin
        data_out[lane*LANE_W +: LANE_W] |= data_in[from*LANE_W +: LANE_W] & {LANE_W{lane_select[lane*PART_LANES+from]}};
      end
    end
  end

endmodule
