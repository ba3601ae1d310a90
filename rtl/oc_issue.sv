module oc_issue
  import oc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // port side
  input  logic                            accept,
  input  logic [PAIR_W-1:0]               iss_pair,
  output logic                            offer_double_shuffle,
  output logic                            pair_accepted,

  // decoded pair for allocation at A1
  output logic                            alloc_valid,
  output logic [PAIR_SOURCES-1:0]         source_request,
  output logic [PAIR_SOURCES-1:0]         source_uniform,
  output logic [PAIR_SOURCES*2-1:0]       source_target,
  output logic [PAIR_SOURCES*8-1:0]       source_address,
  output logic [PAIR_SOURCES-1:0]         source_half,
  output logic [PAIR_SOURCES-1:0]         source_zero,
  output logic [PAIR_SOURCES*8-1:0]       source_swizzle,
  output logic [SLOTS-1:0]                slot_valid,
  output logic [SLOTS*WARP_W-1:0]         slot_warp,
  output logic [SLOTS*TAG_W-1:0]          slot_tag,
  output logic [SLOTS-1:0]                slot_shuffled,
  output logic [SLOTS*2-1:0]              slot_shuffle_mode,
  output logic [SLOTS*4-1:0]              slot_shuffle_lane
);

  logic              issue_valid;
  logic              issue_clk;
  logic [PAIR_W-1:0] issue_pair;

  // shuffle count of the offered pair, for the gap after two
  logic [SLOTS-1:0] offer_shuffled;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      offer_shuffled[k] = iss_pair[k*SLOT_W + F_VALID]
                        & iss_pair[k*SLOT_W + F_SHUF_EN]
                        & (iss_pair[k*SLOT_W + F_SRC +: 2] == KIND_VECTOR);
    end
    offer_double_shuffle = &offer_shuffled;
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= accept;
    end
  end

  oc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_pair <= iss_pair;
  end

  assign pair_accepted = issue_valid;

  // decode
  logic [SLOT_W-1:0] slot [SLOTS];
  logic [SRC_W-1:0]  descriptor [PAIR_SOURCES];
  logic [1:0]        kind [PAIR_SOURCES];
  logic [5:0]        number [PAIR_SOURCES];
  logic [1:0]        slot_bank_base [SLOTS];
  logic [PAIR_SOURCES-1:0] vector;
  logic [PAIR_SOURCES-1:0] uniform;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot[k] = issue_pair[k*SLOT_W +: SLOT_W];
      slot_valid[k] = slot[k][F_VALID];
      slot_warp[k*WARP_W +: WARP_W] = slot[k][F_WARP +: WARP_W];
      slot_tag[k*TAG_W +: TAG_W] = slot[k][F_TAG +: TAG_W];
      slot_shuffle_mode[2*k +: 2] = slot[k][F_SHUF_MODE +: 2];
      slot_shuffle_lane[4*k +: 4] = slot[k][F_SHUF_LANE +: 4];
      slot_bank_base[k] = slot[k][F_WARP +: 2];
      for (int i = 0; i < SOURCES; i++) begin
        descriptor[SOURCES*k + i] = slot[k][F_SRC + SRC_W*i +: SRC_W];
      end
    end

    for (int k = 0; k < SLOTS; k++) begin
      for (int i = 0; i < SOURCES; i++) begin
        int s;
        s = SOURCES*k + i;
        kind[s] = descriptor[s][1:0];
        number[s] = descriptor[s][7:2];
        vector[s] = slot_valid[k] & (kind[s] == KIND_VECTOR);
        uniform[s] = slot_valid[k] & (kind[s] == KIND_UNIFORM);
        source_swizzle[8*s +: 8] = descriptor[s][15:8];

        // vector: bank (reg + warp) mod 4, row {warp, reg[4:2]}
        // uniform: memory u[1], word {warp, u[5:2]}, half u[0]
        if (uniform[s]) begin
          source_target[2*s +: 2] = {1'b0, number[s][1]};
          source_address[8*s +: 8] = {slot[k][F_WARP +: WARP_W], number[s][5:2]};
        end else begin
          source_target[2*s +: 2] = number[s][1:0] + slot_bank_base[k];
          source_address[8*s +: 8] = {1'b0, slot[k][F_WARP +: WARP_W], number[s][4:2]};
        end
        source_half[s] = number[s][0];
      end
      slot_shuffled[k] = vector[SOURCES*k] & slot[k][F_SHUF_EN];
    end

    source_request = vector | uniform;
    source_uniform = uniform;
    source_zero = ~(vector | uniform);
    alloc_valid = issue_valid & |slot_valid;
  end

endmodule
