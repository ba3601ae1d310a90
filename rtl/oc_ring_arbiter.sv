module oc_ring_arbiter #(
  parameter int GROUPS = 4,
  parameter int MEMBERS = 6
) (
  input  logic [GROUPS*MEMBERS-1:0] request,
  input  logic [GROUPS-1:0]         head,
  output logic [GROUPS*MEMBERS-1:0] grant
);

  logic [GROUPS-1:0] group_request;
  logic [GROUPS-1:0] carry;
  logic [GROUPS*MEMBERS-1:0] earlier;

  // group generate
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_request[g] = |request[g*MEMBERS +: MEMBERS];
    end
  end

  oc_ring_carry #(
    .GROUPS (GROUPS)
  ) u_carry (
    .group_request (group_request),
    .head          (head),
    .carry         (carry)
  );

  // first member inside each group, unless an older group asks
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      earlier[g*MEMBERS] = carry[g];
      for (int m = 1; m < MEMBERS; m++) begin
        earlier[g*MEMBERS + m] = earlier[g*MEMBERS + m - 1] | request[g*MEMBERS + m - 1];
      end
    end
    grant = request & ~earlier;
  end

endmodule
