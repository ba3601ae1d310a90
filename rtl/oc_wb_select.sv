module oc_wb_select
  import oc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // north strip, W0
  input  logic [SLOTS-1:0]          result_valid,
  input  logic [SLOTS*WARP_W-1:0]   result_warp,
  input  logic [SLOTS*5-1:0]        result_reg,

  // write commands, W1
  output logic [BANKS-1:0]          wr_valid,
  output logic [BANKS*ROW_W-1:0]    wr_row,
  output logic [BANKS*2-1:0]        wr_select,
  output logic [BANKS-1:0]          hold_load,
  output logic [BANKS-1:0]          hold_select,
  output logic                      overrun
);

  // destination registers
  logic [SLOTS-1:0]        arrived;
  logic [SLOTS*WARP_W-1:0] arrived_warp;
  logic [SLOTS*5-1:0]      arrived_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_warp <= result_warp;
    arrived_reg <= result_reg;
  end

  // bank and row
  logic [SLOTS-1:0][1:0]       result_bank;
  logic [SLOTS-1:0][ROW_W-1:0] result_row;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      result_bank[k] = arrived_reg[5*k +: 2] + arrived_warp[WARP_W*k +: 2];
      result_row[k] = {arrived_warp[WARP_W*k +: WARP_W], arrived_reg[5*k + 2 +: 3]};
    end
  end

  // The candidates of a bank are the waiting result, then port 0, then port 1.
  // The first is written, the second waits in the hold register and a third
  // is dropped.
  logic [BANKS-1:0]            queue_valid;
  logic [BANKS-1:0][ROW_W-1:0] queue_row;
  logic [BANKS-1:0]            write_next;
  logic [BANKS-1:0][ROW_W-1:0] write_row_next;
  logic [BANKS-1:0][1:0]       write_select_next;
  logic [BANKS-1:0]            wait_next;
  logic [BANKS-1:0]            wait_port_next;
  logic [BANKS-1:0][ROW_W-1:0] wait_row_next;
  logic [BANKS-1:0]            drop;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [SLOTS-1:0] hit;
      for (int k = 0; k < SLOTS; k++) begin
        hit[k] = arrived[k] & (result_bank[k] == b[1:0]);
      end

      write_next[b] = queue_valid[b] | (|hit);
      if (queue_valid[b]) begin
        write_row_next[b] = queue_row[b];
        write_select_next[b] = WSEL_HOLD;
      end else if (hit[0]) begin
        write_row_next[b] = result_row[0];
        write_select_next[b] = WSEL_RESULT0;
      end else begin
        write_row_next[b] = result_row[1];
        write_select_next[b] = WSEL_RESULT1;
      end

      wait_next[b] = queue_valid[b] ? |hit : &hit;
      wait_port_next[b] = ~(queue_valid[b] & hit[0]);
      wait_row_next[b] = wait_port_next[b] ? result_row[1] : result_row[0];
      drop[b] = queue_valid[b] & (&hit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      wr_valid <= '0;
      overrun <= 1'b0;
    end else begin
      queue_valid <= wait_next;
      wr_valid <= write_next;
      overrun <= |drop;
    end
  end

  // the hold register loads while its result waits
  assign hold_load = queue_valid;

  always_ff @(posedge clk) begin
    queue_row <= wait_row_next;
    hold_select <= wait_port_next;
    for (int b = 0; b < BANKS; b++) begin
      wr_row[ROW_W*b +: ROW_W] <= write_row_next[b];
      wr_select[2*b +: 2] <= write_select_next[b];
    end
  end

endmodule
