module oc_exchange
  import oc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // grant registered at g
  input  logic                   grant_valid,
  input  logic [ENTRY_W-1:0]     grant_entry,
  input  logic [2:0]             grant_source,
  input  logic [1:0]             grant_mode,
  input  logic [3:0]             grant_lane,

  // bank data of the shuffled source from the four partitions, at g+3
  input  logic [LANES*32-1:0]    bank_data,

  // exchanged source, registered at g+4
  output logic                   ret_valid,
  output logic [ENTRY_W-1:0]     ret_entry,
  output logic [2:0]             ret_source,
  output logic [LANES*32-1:0]    ret_data
);

  // tags to g+2
  logic                 valid1;
  logic                 valid2;
  logic                 valid3;
  logic [ENTRY_W-1:0]   entry1;
  logic [ENTRY_W-1:0]   entry2;
  logic [ENTRY_W-1:0]   entry3;
  logic [2:0]           source1;
  logic [2:0]           source2;
  logic [2:0]           source3;
  logic [1:0]           mode1;
  logic [1:0]           mode2;
  logic [3:0]           lane1;
  logic [3:0]           lane2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      valid1 <= grant_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      ret_valid <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    entry1 <= grant_entry;
    entry2 <= entry1;
    entry3 <= entry2;
    ret_entry <= entry3;
    source1 <= grant_source;
    source2 <= source1;
    source3 <= source2;
    ret_source <= source3;
    mode1 <= grant_mode;
    mode2 <= mode1;
    lane1 <= grant_lane;
    lane2 <= lane1;
  end

  // network of four butterfly stages, lowest distance first, and a final keep
  // stage. At stage k lane p takes lane p xor 2^k when its select is set.
  // Index and xor map directly. Up and down are rotations, whose select at
  // stage k is the rotation bit xor the borrow or carry out of the lower lane
  // bits, and the lanes outside the range keep their own value.
  logic [3:0][LANES-1:0] select;
  logic [LANES-1:0]      keep;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < LANES; p++) begin
        logic [3:0] lane_number;
        logic [3:0] low_mask;
        logic [3:0] lane_low;
        logic [3:0] distance_low;
        logic [4:0] low_sum;
        lane_number = 4'(p);
        low_mask = 4'((1 << k) - 1);
        lane_low = lane_number & low_mask;
        distance_low = lane2 & low_mask;
        low_sum = {1'b0, lane_low} + {1'b0, distance_low};
        case (mode2)
          SHUF_IDX: select[k][p] = lane_number[k] ^ lane2[k];
          SHUF_UP: select[k][p] = lane2[k] ^ (lane_low < distance_low);
          SHUF_DOWN: select[k][p] = lane2[k] ^ low_sum[k];
          default: select[k][p] = lane2[k];
        endcase
      end
    end
    for (int p = 0; p < LANES; p++) begin
      case (mode2)
        SHUF_UP: keep[p] = 5'(p) < {1'b0, lane2};
        SHUF_DOWN: keep[p] = 5'(p) + {1'b0, lane2} > 5'd15;
        default: keep[p] = 1'b0;
      endcase
    end
  end

  // stages are taken in pairs, each pair as one 4-way select with a one-hot
  // control, which maps to and-or cells instead of two levels of muxes.
  // pair_select[h][p][j] picks lane p xor (j << 2h), and the keep lanes get
  // no upper select.
  logic [1:0][LANES-1:0][3:0] pair_select;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < LANES; p++) begin
        logic       upper;
        logic       lower;
        logic [1:0] offset;
        upper = select[2*h + 1][p];
        lower = select[2*h][p ^ (32'(upper) << (2*h + 1))];
        offset = {upper, lower};
        pair_select[h][p] = 4'b0001 << offset;
        if (h == 1 && keep[p]) begin
          pair_select[h][p] = 4'b0000;
        end
      end
    end
  end

  // input register at g+3
  logic                       input_clk;
  logic [LANES*32-1:0]        input_data;
  logic [1:0][LANES-1:0][3:0] input_select;
  logic [LANES-1:0]           input_keep;

  oc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= bank_data;
    input_select <= pair_select;
    input_keep <= keep;
  end

  // exchange
  logic [LANES*32-1:0] lower_data;
  logic [LANES*32-1:0] exchanged;

  always_comb begin
    lower_data = '0;
    exchanged = '0;
    for (int p = 0; p < LANES; p++) begin
      for (int j = 0; j < 4; j++) begin
        lower_data[32*p +: 32] = lower_data[32*p +: 32] | ({32{input_select[0][p][j]}} & input_data[32*(p ^ j) +: 32]);
      end
    end
    for (int p = 0; p < LANES; p++) begin
      for (int j = 0; j < 4; j++) begin
        exchanged[32*p +: 32] = exchanged[32*p +: 32] | ({32{input_select[1][p][j]}} & lower_data[32*(p ^ (4*j)) +: 32]);
      end
      exchanged[32*p +: 32] = exchanged[32*p +: 32] | ({32{input_keep[p]}} & input_data[32*p +: 32]);
    end
  end

  // output register at g+4
  logic output_clk;

  oc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ret_data <= exchanged;
  end

endmodule
