module oc_ring_carry #(
  parameter int GROUPS = 4
) (
  input  logic [GROUPS-1:0] group_request,
  input  logic [GROUPS-1:0] head,
  output logic [GROUPS-1:0] carry
);

  // span_open[g][d] is high when groups g-d+1 to g hold no head, so a request
  // d groups back reaches group g
  logic [GROUPS-1:0][GROUPS-1:0] span_open;
  logic [GROUPS-1:0][GROUPS-1:0] span_carry;

  // group propagate over each span
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      span_open[g][0] = 1'b1;
      for (int d = 1; d < GROUPS; d++) begin
        span_open[g][d] = span_open[g][d-1] & ~head[(g - d + 1 + GROUPS) % GROUPS];
      end
    end
  end

  // lookahead carry with end-around, started at the head
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      span_carry[g][0] = 1'b0;
      for (int d = 1; d < GROUPS; d++) begin
        span_carry[g][d] = group_request[(g - d + GROUPS) % GROUPS] & span_open[g][d];
      end
      carry[g] = |span_carry[g];
    end
  end

endmodule
