module khiva_oc
  import oc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              pclk,
  input  logic                              presetn,

  // issue
  input  logic                              iss_valid,
  output logic                              iss_ready,
  input  logic [PAIR_W-1:0]                 iss_pair,

  // apb
  input  logic [APB_ADDR_W-1:0]             apb_addr,
  input  logic                              apb_sel,
  input  logic                              apb_enable,
  input  logic                              apb_write,
  input  logic [31:0]                       apb_wdata,
  output logic [31:0]                       apb_rdata,
  output logic                              apb_ready,
  output logic                              apb_slverr,

  // operands
  output logic [SLOTS-1:0]                  opd_valid,
  output logic [SLOTS*WARP_W-1:0]           opd_warp,
  output logic [SLOTS*TAG_W-1:0]            opd_tag,
  output logic [PAIR_SOURCES*LANES*32-1:0]  opd_data,

  // results
  input  logic [SLOTS-1:0]                  wb_valid,
  input  logic [SLOTS*WARP_W-1:0]           wb_warp,
  input  logic [SLOTS*5-1:0]                wb_reg,
  input  logic [SLOTS*LANES-1:0]            wb_mask,
  input  logic [SLOTS*LANES*32-1:0]         wb_data,

  // load return
  input  logic                              ldret_in_valid,
  input  logic [511:0]                      ldret_in_data,
  output logic                              ldret_out_valid,
  output logic [511:0]                      ldret_out_data,

  // test
  input  logic                              scan_en,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out
);

  // The core reset passes a synchronizer and two pipeline flops. The
  // partitions take the first flop and register it once, and the top logic
  // takes the second, so every clk register leaves reset on the same edge.
  logic core_sync_n;
  logic part_rst_n;
  logic top_rst_n;

  oc_reset_sync u_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_n)
  );

  always_ff @(posedge clk) begin
    part_rst_n <= core_sync_n;
    top_rst_n <= part_rst_n;
  end

  // apb reset
  logic apb_sync_n;

  oc_reset_sync u_prst_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_sync_n)
  );

  // issue
  logic                        issue_ready;
  logic                        accept;
  logic                        offer_double_shuffle;
  logic                        pair_accepted;
  logic                        alloc_valid;
  logic [PAIR_SOURCES-1:0]     source_request;
  logic [PAIR_SOURCES-1:0]     source_uniform;
  logic [PAIR_SOURCES*2-1:0]   source_target;
  logic [PAIR_SOURCES*8-1:0]   source_address;
  logic [PAIR_SOURCES-1:0]     source_half;
  logic [PAIR_SOURCES-1:0]     source_zero;
  logic [PAIR_SOURCES*8-1:0]   source_swizzle;
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS*WARP_W-1:0]     slot_warp;
  logic [SLOTS*TAG_W-1:0]      slot_tag;
  logic [SLOTS-1:0]            slot_shuffled;
  logic [SLOTS*2-1:0]          slot_shuffle_mode;
  logic [SLOTS*4-1:0]          slot_shuffle_lane;

  assign iss_ready = issue_ready & core_sync_n;
  assign accept = iss_valid & iss_ready;

  oc_issue u_issue (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .scan_en              (scan_en),
    .accept               (accept),
    .iss_pair             (iss_pair),
    .offer_double_shuffle (offer_double_shuffle),
    .pair_accepted        (pair_accepted),
    .alloc_valid          (alloc_valid),
    .source_request       (source_request),
    .source_uniform       (source_uniform),
    .source_target        (source_target),
    .source_address       (source_address),
    .source_half          (source_half),
    .source_zero          (source_zero),
    .source_swizzle       (source_swizzle),
    .slot_valid           (slot_valid),
    .slot_warp            (slot_warp),
    .slot_tag             (slot_tag),
    .slot_shuffled        (slot_shuffled),
    .slot_shuffle_mode    (slot_shuffle_mode),
    .slot_shuffle_lane    (slot_shuffle_lane)
  );

  // bank scheduler
  logic                        uniform_write_valid;
  logic                        uniform_write_memory;
  logic [7:0]                  uniform_write_word;
  logic [63:0]                 uniform_write_data;
  logic [BANKS-1:0]            rd_valid;
  logic [BANKS*ROW_W-1:0]      rd_row;
  logic [BANKS*ENTRY_W-1:0]    rd_entry;
  logic [BANKS*3-1:0]          rd_source;
  logic [BANKS-1:0]            rd_exchange;
  logic [1:0]                  grant_read;
  logic [1:0]                  grant_write;
  logic [2*8-1:0]              grant_word;
  logic [2*ENTRY_W-1:0]        grant_entry;
  logic [2*3-1:0]              grant_source;
  logic [1:0]                  grant_half;
  logic                        xchg_valid;
  logic [ENTRY_W-1:0]          xchg_entry;
  logic [2:0]                  xchg_source;
  logic [1:0]                  xchg_mode;
  logic [3:0]                  xchg_lane;
  logic                        disp_valid;
  logic [ENTRY_W-1:0]          disp_entry;
  logic [PAIR_SOURCES-1:0]     disp_zero;
  logic [PAIR_SOURCES*8-1:0]   disp_swizzle;
  logic [SLOTS-1:0]            disp_slot_valid;
  logic [SLOTS*WARP_W-1:0]     disp_warp;
  logic [SLOTS*TAG_W-1:0]      disp_tag;

  oc_bank_sched u_bank_sched (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .core_sync_n          (core_sync_n),
    .scan_en              (scan_en),
    .accept               (accept),
    .offer_double_shuffle (offer_double_shuffle),
    .issue_ready          (issue_ready),
    .alloc_valid          (alloc_valid),
    .source_request       (source_request),
    .source_uniform       (source_uniform),
    .source_target        (source_target),
    .source_address       (source_address),
    .source_half          (source_half),
    .source_zero          (source_zero),
    .source_swizzle       (source_swizzle),
    .slot_valid           (slot_valid),
    .slot_warp            (slot_warp),
    .slot_tag             (slot_tag),
    .slot_shuffled        (slot_shuffled),
    .slot_shuffle_mode    (slot_shuffle_mode),
    .slot_shuffle_lane    (slot_shuffle_lane),
    .uniform_write_valid  (uniform_write_valid),
    .uniform_write_memory (uniform_write_memory),
    .rd_valid             (rd_valid),
    .rd_row               (rd_row),
    .rd_entry             (rd_entry),
    .rd_source            (rd_source),
    .rd_exchange          (rd_exchange),
    .uni_read             (grant_read),
    .uni_write            (grant_write),
    .uni_word             (grant_word),
    .uni_entry            (grant_entry),
    .uni_source           (grant_source),
    .uni_half             (grant_half),
    .xchg_valid           (xchg_valid),
    .xchg_entry           (xchg_entry),
    .xchg_source          (xchg_source),
    .xchg_mode            (xchg_mode),
    .xchg_lane            (xchg_lane),
    .disp_valid           (disp_valid),
    .disp_entry           (disp_entry),
    .disp_zero            (disp_zero),
    .disp_swizzle         (disp_swizzle),
    .disp_slot_valid      (disp_slot_valid),
    .disp_warp            (disp_warp),
    .disp_tag             (disp_tag)
  );

  // uniform memories
  logic [1:0]                  uni_valid;
  logic [2*ENTRY_W-1:0]        uni_entry;
  logic [2*3-1:0]              uni_source;
  logic [1:0]                  uni_half;
  logic [2*64-1:0]             uni_data;

  oc_uniform u_uniform (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .grant_read   (grant_read),
    .grant_write  (grant_write),
    .grant_word   (grant_word),
    .grant_entry  (grant_entry),
    .grant_source (grant_source),
    .grant_half   (grant_half),
    .write_word   (uniform_write_word),
    .write_data   (uniform_write_data),
    .uni_valid    (uni_valid),
    .uni_entry    (uni_entry),
    .uni_source   (uni_source),
    .uni_half     (uni_half),
    .uni_data     (uni_data)
  );

  // exchange
  logic [LANES*32-1:0]         xchg_out_data;
  logic                        xchg_ret_valid;
  logic [ENTRY_W-1:0]          xchg_ret_entry;
  logic [2:0]                  xchg_ret_source;
  logic [LANES*32-1:0]         xchg_ret_data;

  oc_exchange u_exchange (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .grant_valid  (xchg_valid),
    .grant_entry  (xchg_entry),
    .grant_source (xchg_source),
    .grant_mode   (xchg_mode),
    .grant_lane   (xchg_lane),
    .bank_data    (xchg_out_data),
    .ret_valid    (xchg_ret_valid),
    .ret_entry    (xchg_ret_entry),
    .ret_source   (xchg_ret_source),
    .ret_data     (xchg_ret_data)
  );

  // results from the fall of rst_n on are not taken
  logic [SLOTS-1:0]            result_valid;
  logic [BANKS-1:0]            wr_valid;
  logic [BANKS*ROW_W-1:0]      wr_row;
  logic [BANKS*2-1:0]          wr_select;
  logic [BANKS-1:0]            hold_load;
  logic [BANKS-1:0]            hold_select;
  logic                        overrun;

  // the partitions take wb_valid as it is, because it only enables their data
  // registers and the gated copy here decides what is written
  assign result_valid = wb_valid & {SLOTS{core_sync_n}};

  oc_wb_select u_wb_select (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .result_valid (result_valid),
    .result_warp  (wb_warp),
    .result_reg   (wb_reg),
    .wr_valid     (wr_valid),
    .wr_row       (wr_row),
    .wr_select    (wr_select),
    .hold_load    (hold_load),
    .hold_select  (hold_select),
    .overrun      (overrun)
  );

  // stall cycles, counted a cycle late
  logic stall;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= iss_valid & ~iss_ready;
    end
  end

  // apb registers
  oc_apb_regs u_apb_regs (
    .pclk                 (pclk),
    .prst_n               (apb_sync_n),
    .core_rst_n           (rst_n),
    .apb_addr             (apb_addr),
    .apb_sel              (apb_sel),
    .apb_enable           (apb_enable),
    .apb_write            (apb_write),
    .apb_wdata            (apb_wdata),
    .apb_rdata            (apb_rdata),
    .apb_ready            (apb_ready),
    .apb_slverr           (apb_slverr),
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .scan_en              (scan_en),
    .pair_accepted        (pair_accepted),
    .stall                (stall),
    .overrun              (overrun),
    .uniform_write_valid  (uniform_write_valid),
    .uniform_write_memory (uniform_write_memory),
    .uniform_write_word   (uniform_write_word),
    .uniform_write_data   (uniform_write_data)
  );

  // operand valid, warp and tag at D-1 and at D, the output stage at the north strip
  logic [SLOTS-1:0]            near_valid;
  logic [SLOTS*WARP_W-1:0]     near_warp;
  logic [SLOTS*TAG_W-1:0]      near_tag;
  logic [SLOTS-1:0]            out_valid;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      near_valid <= '0;
      out_valid <= '0;
    end else begin
      near_valid <= disp_slot_valid;
      out_valid <= near_valid;
    end
  end

  always_ff @(posedge clk) begin
    near_warp <= disp_warp;
    near_tag <= disp_tag;
    opd_warp <= near_warp;
    opd_tag <= near_tag;
  end

  assign opd_valid = out_valid & {SLOTS{core_sync_n}};

  // partition p holds lanes 4p to 4p+3 of every source and result
  logic [PARTS-1:0][SLOTS*PART_LANES-1:0]     part_wb_mask;
  logic [PARTS-1:0][SLOTS*SLICE_W-1:0]        part_wb_data;
  logic [PARTS-1:0][PAIR_SOURCES*SLICE_W-1:0] part_opd_data;

  for (genvar p = 0; p < PARTS; p++) begin : g_slice
    for (genvar k = 0; k < SLOTS; k++) begin : g_result
      assign part_wb_mask[p][PART_LANES*k +: PART_LANES] = wb_mask[LANES*k + PART_LANES*p +: PART_LANES];
      assign part_wb_data[p][SLICE_W*k +: SLICE_W] = wb_data[LANES*32*k + SLICE_W*p +: SLICE_W];
    end
    for (genvar s = 0; s < PAIR_SOURCES; s++) begin : g_source
      assign opd_data[LANES*32*s + SLICE_W*p +: SLICE_W] = part_opd_data[p][SLICE_W*s +: SLICE_W];
    end
  end

  // partitions, west to east
  khiva_part u_part0 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + PART_SCAN_CHAINS*0 +: PART_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + PART_SCAN_CHAINS*0 +: PART_SCAN_CHAINS]),
    .rd_valid        (rd_valid),
    .rd_row          (rd_row),
    .rd_entry        (rd_entry),
    .rd_source       (rd_source),
    .rd_exchange     (rd_exchange),
    .uni_valid       (uni_valid),
    .uni_entry       (uni_entry),
    .uni_source      (uni_source),
    .uni_half        (uni_half),
    .uni_data        (uni_data),
    .xchg_out_data   (xchg_out_data[SLICE_W*0 +: SLICE_W]),
    .xchg_ret_valid  (xchg_ret_valid),
    .xchg_ret_entry  (xchg_ret_entry),
    .xchg_ret_source (xchg_ret_source),
    .xchg_ret_data   (xchg_ret_data[SLICE_W*0 +: SLICE_W]),
    .disp_valid      (disp_valid),
    .disp_entry      (disp_entry),
    .disp_zero       (disp_zero),
    .disp_swizzle    (disp_swizzle),
    .wr_valid        (wr_valid),
    .wr_row          (wr_row),
    .wr_select       (wr_select),
    .hold_load       (hold_load),
    .hold_select     (hold_select),
    .wb_valid        (wb_valid),
    .wb_mask         (part_wb_mask[0]),
    .wb_data         (part_wb_data[0]),
    .opd_data        (part_opd_data[0])
  );

  khiva_part u_part1 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS]),
    .rd_valid        (rd_valid),
    .rd_row          (rd_row),
    .rd_entry        (rd_entry),
    .rd_source       (rd_source),
    .rd_exchange     (rd_exchange),
    .uni_valid       (uni_valid),
    .uni_entry       (uni_entry),
    .uni_source      (uni_source),
    .uni_half        (uni_half),
    .uni_data        (uni_data),
    .xchg_out_data   (xchg_out_data[SLICE_W*1 +: SLICE_W]),
    .xchg_ret_valid  (xchg_ret_valid),
    .xchg_ret_entry  (xchg_ret_entry),
    .xchg_ret_source (xchg_ret_source),
    .xchg_ret_data   (xchg_ret_data[SLICE_W*1 +: SLICE_W]),
    .disp_valid      (disp_valid),
    .disp_entry      (disp_entry),
    .disp_zero       (disp_zero),
    .disp_swizzle    (disp_swizzle),
    .wr_valid        (wr_valid),
    .wr_row          (wr_row),
    .wr_select       (wr_select),
    .hold_load       (hold_load),
    .hold_select     (hold_select),
    .wb_valid        (wb_valid),
    .wb_mask         (part_wb_mask[1]),
    .wb_data         (part_wb_data[1]),
    .opd_data        (part_opd_data[1])
  );

  khiva_part u_part2 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS]),
    .rd_valid        (rd_valid),
    .rd_row          (rd_row),
    .rd_entry        (rd_entry),
    .rd_source       (rd_source),
    .rd_exchange     (rd_exchange),
    .uni_valid       (uni_valid),
    .uni_entry       (uni_entry),
    .uni_source      (uni_source),
    .uni_half        (uni_half),
    .uni_data        (uni_data),
    .xchg_out_data   (xchg_out_data[SLICE_W*2 +: SLICE_W]),
    .xchg_ret_valid  (xchg_ret_valid),
    .xchg_ret_entry  (xchg_ret_entry),
    .xchg_ret_source (xchg_ret_source),
    .xchg_ret_data   (xchg_ret_data[SLICE_W*2 +: SLICE_W]),
    .disp_valid      (disp_valid),
    .disp_entry      (disp_entry),
    .disp_zero       (disp_zero),
    .disp_swizzle    (disp_swizzle),
    .wr_valid        (wr_valid),
    .wr_row          (wr_row),
    .wr_select       (wr_select),
    .hold_load       (hold_load),
    .hold_select     (hold_select),
    .wb_valid        (wb_valid),
    .wb_mask         (part_wb_mask[2]),
    .wb_data         (part_wb_data[2]),
    .opd_data        (part_opd_data[2])
  );

  khiva_part u_part3 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + PART_SCAN_CHAINS*3 +: PART_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + PART_SCAN_CHAINS*3 +: PART_SCAN_CHAINS]),
    .rd_valid        (rd_valid),
    .rd_row          (rd_row),
    .rd_entry        (rd_entry),
    .rd_source       (rd_source),
    .rd_exchange     (rd_exchange),
    .uni_valid       (uni_valid),
    .uni_entry       (uni_entry),
    .uni_source      (uni_source),
    .uni_half        (uni_half),
    .uni_data        (uni_data),
    .xchg_out_data   (xchg_out_data[SLICE_W*3 +: SLICE_W]),
    .xchg_ret_valid  (xchg_ret_valid),
    .xchg_ret_entry  (xchg_ret_entry),
    .xchg_ret_source (xchg_ret_source),
    .xchg_ret_data   (xchg_ret_data[SLICE_W*3 +: SLICE_W]),
    .disp_valid      (disp_valid),
    .disp_entry      (disp_entry),
    .disp_zero       (disp_zero),
    .disp_swizzle    (disp_swizzle),
    .wr_valid        (wr_valid),
    .wr_row          (wr_row),
    .wr_select       (wr_select),
    .hold_load       (hold_load),
    .hold_select     (hold_select),
    .wb_valid        (wb_valid),
    .wb_mask         (part_wb_mask[3]),
    .wb_data         (part_wb_data[3]),
    .opd_data        (part_opd_data[3])
  );

  // load return, two stations of the L1
  logic         ldret_mid_valid;
  logic [511:0] ldret_mid_data;

  oc_ldret_station u_ldret_station1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (ldret_in_valid),
    .in_data   (ldret_in_data),
    .out_valid (ldret_mid_valid),
    .out_data  (ldret_mid_data)
  );

  oc_ldret_station u_ldret_station2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (ldret_mid_valid),
    .in_data   (ldret_mid_data),
    .out_valid (ldret_out_valid),
    .out_data  (ldret_out_data)
  );

  // the top chains are stitched by the flow
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
