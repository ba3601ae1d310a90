module khiva_part
  import oc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]       scan_in,
  output logic [PART_SCAN_CHAINS-1:0]       scan_out,

  // read commands, one per bank
  input  logic [BANKS-1:0]                  rd_valid,
  input  logic [BANKS*ROW_W-1:0]            rd_row,
  input  logic [BANKS*ENTRY_W-1:0]          rd_entry,
  input  logic [BANKS*3-1:0]                rd_source,
  input  logic [BANKS-1:0]                  rd_exchange,

  // uniform broadcast, one per uniform macro
  input  logic [1:0]                        uni_valid,
  input  logic [2*ENTRY_W-1:0]              uni_entry,
  input  logic [2*3-1:0]                    uni_source,
  input  logic [1:0]                        uni_half,
  input  logic [2*64-1:0]                   uni_data,

  // exchange out and return
  output logic [SLICE_W-1:0]                xchg_out_data,
  input  logic                              xchg_ret_valid,
  input  logic [ENTRY_W-1:0]                xchg_ret_entry,
  input  logic [2:0]                        xchg_ret_source,
  input  logic [SLICE_W-1:0]                xchg_ret_data,

  // dispatch
  input  logic                              disp_valid,
  input  logic [ENTRY_W-1:0]                disp_entry,
  input  logic [PAIR_SOURCES-1:0]           disp_zero,
  input  logic [PAIR_SOURCES*8-1:0]         disp_swizzle,

  // write commands, one per bank
  input  logic [BANKS-1:0]                  wr_valid,
  input  logic [BANKS*ROW_W-1:0]            wr_row,
  input  logic [BANKS*2-1:0]                wr_select,
  input  logic [BANKS-1:0]                  hold_load,
  input  logic [BANKS-1:0]                  hold_select,

  // north edge
  input  logic [SLOTS-1:0]                  wb_valid,
  input  logic [SLOTS*PART_LANES-1:0]       wb_mask,
  input  logic [SLOTS*SLICE_W-1:0]          wb_data,
  output logic [PAIR_SOURCES*SLICE_W-1:0]   opd_data
);

  logic                                              rst_n_q;

  logic [SLOTS*PART_LANES-1:0]                       result_mask;
  logic [SLOTS*SLICE_W-1:0]                          result_data;

  logic [BANKS-1:0]                                  command_valid;
  logic [BANKS*ENTRY_W-1:0]                          command_entry;
  logic [BANKS*3-1:0]                                command_source;
  logic [BANKS-1:0]                                  command_exchange;
  logic [BANKS*SLICE_W-1:0]                          bank_data;
  logic [BANKS-1:0]                                  bank_valid;
  logic [BANKS*ENTRY_W-1:0]                          bank_entry;
  logic [BANKS*3-1:0]                                bank_source;
  logic [BANKS-1:0]                                  bank_exchange;

  logic [COLLECTOR_ENTRIES*PAIR_SOURCES-1:0]         entry_write_enable;
  logic [COLLECTOR_ENTRIES*PAIR_SOURCES*SLICE_W-1:0] entry_write_data;
  logic [COLLECTOR_ENTRIES*PAIR_SOURCES-1:0]         storage_select;
  logic [PAIR_SOURCES*SLICE_W-1:0]                   storage_data;

  logic [ENTRY_W-1:0]                                dispatch_entry;
  logic [PAIR_SOURCES-1:0]                           arrival_valid;
  logic [PAIR_SOURCES*SLICE_W-1:0]                   arrival_data;
  logic [SLOTS-1:0]                                  exchange_arrival;

  // reset pipeline flop
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // scan_in is reached only by the stitched chains
  logic [PART_SCAN_CHAINS-1:0]                       scan_in_unused;
  assign scan_in_unused = scan_in;

  // results
  oc_result_in u_result_in (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .wb_valid    (wb_valid),
    .wb_mask     (wb_mask),
    .wb_data     (wb_data),
    .result_mask (result_mask),
    .result_data (result_data)
  );

  // banks
  oc_bank u_bank0 (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .rd_valid         (rd_valid[0]),
    .rd_row           (rd_row[0*ROW_W +: ROW_W]),
    .rd_entry         (rd_entry[0*ENTRY_W +: ENTRY_W]),
    .rd_source        (rd_source[0*3 +: 3]),
    .rd_exchange      (rd_exchange[0]),
    .command_valid    (command_valid[0]),
    .command_entry    (command_entry[0*ENTRY_W +: ENTRY_W]),
    .command_source   (command_source[0*3 +: 3]),
    .command_exchange (command_exchange[0]),
    .read_data        (bank_data[0*SLICE_W +: SLICE_W]),
    .read_valid       (bank_valid[0]),
    .read_entry       (bank_entry[0*ENTRY_W +: ENTRY_W]),
    .read_source      (bank_source[0*3 +: 3]),
    .read_exchange    (bank_exchange[0]),
    .wr_valid         (wr_valid[0]),
    .wr_row           (wr_row[0*ROW_W +: ROW_W]),
    .wr_select        (wr_select[0*2 +: 2]),
    .hold_load        (hold_load[0]),
    .hold_select      (hold_select[0]),
    .result_data      (result_data),
    .result_mask      (result_mask)
  );

  oc_bank u_bank1 (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .rd_valid         (rd_valid[1]),
    .rd_row           (rd_row[1*ROW_W +: ROW_W]),
    .rd_entry         (rd_entry[1*ENTRY_W +: ENTRY_W]),
    .rd_source        (rd_source[1*3 +: 3]),
    .rd_exchange      (rd_exchange[1]),
    .command_valid    (command_valid[1]),
    .command_entry    (command_entry[1*ENTRY_W +: ENTRY_W]),
    .command_source   (command_source[1*3 +: 3]),
    .command_exchange (command_exchange[1]),
    .read_data        (bank_data[1*SLICE_W +: SLICE_W]),
    .read_valid       (bank_valid[1]),
    .read_entry       (bank_entry[1*ENTRY_W +: ENTRY_W]),
    .read_source      (bank_source[1*3 +: 3]),
    .read_exchange    (bank_exchange[1]),
    .wr_valid         (wr_valid[1]),
    .wr_row           (wr_row[1*ROW_W +: ROW_W]),
    .wr_select        (wr_select[1*2 +: 2]),
    .hold_load        (hold_load[1]),
    .hold_select      (hold_select[1]),
    .result_data      (result_data),
    .result_mask      (result_mask)
  );

  oc_bank u_bank2 (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .rd_valid         (rd_valid[2]),
    .rd_row           (rd_row[2*ROW_W +: ROW_W]),
    .rd_entry         (rd_entry[2*ENTRY_W +: ENTRY_W]),
    .rd_source        (rd_source[2*3 +: 3]),
    .rd_exchange      (rd_exchange[2]),
    .command_valid    (command_valid[2]),
    .command_entry    (command_entry[2*ENTRY_W +: ENTRY_W]),
    .command_source   (command_source[2*3 +: 3]),
    .command_exchange (command_exchange[2]),
    .read_data        (bank_data[2*SLICE_W +: SLICE_W]),
    .read_valid       (bank_valid[2]),
    .read_entry       (bank_entry[2*ENTRY_W +: ENTRY_W]),
    .read_source      (bank_source[2*3 +: 3]),
    .read_exchange    (bank_exchange[2]),
    .wr_valid         (wr_valid[2]),
    .wr_row           (wr_row[2*ROW_W +: ROW_W]),
    .wr_select        (wr_select[2*2 +: 2]),
    .hold_load        (hold_load[2]),
    .hold_select      (hold_select[2]),
    .result_data      (result_data),
    .result_mask      (result_mask)
  );

  oc_bank u_bank3 (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .rd_valid         (rd_valid[3]),
    .rd_row           (rd_row[3*ROW_W +: ROW_W]),
    .rd_entry         (rd_entry[3*ENTRY_W +: ENTRY_W]),
    .rd_source        (rd_source[3*3 +: 3]),
    .rd_exchange      (rd_exchange[3]),
    .command_valid    (command_valid[3]),
    .command_entry    (command_entry[3*ENTRY_W +: ENTRY_W]),
    .command_source   (command_source[3*3 +: 3]),
    .command_exchange (command_exchange[3]),
    .read_data        (bank_data[3*SLICE_W +: SLICE_W]),
    .read_valid       (bank_valid[3]),
    .read_entry       (bank_entry[3*ENTRY_W +: ENTRY_W]),
    .read_source      (bank_source[3*3 +: 3]),
    .read_exchange    (bank_exchange[3]),
    .wr_valid         (wr_valid[3]),
    .wr_row           (wr_row[3*ROW_W +: ROW_W]),
    .wr_select        (wr_select[3*2 +: 2]),
    .hold_load        (hold_load[3]),
    .hold_select      (hold_select[3]),
    .result_data      (result_data),
    .result_mask      (result_mask)
  );

  // crossbar, entry storage and operand outputs
  oc_xbar u_xbar (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .command_valid      (command_valid),
    .command_entry      (command_entry),
    .command_source     (command_source),
    .command_exchange   (command_exchange),
    .bank_data          (bank_data),
    .bank_valid         (bank_valid),
    .bank_entry         (bank_entry),
    .bank_source        (bank_source),
    .bank_exchange      (bank_exchange),
    .uni_valid          (uni_valid),
    .uni_entry          (uni_entry),
    .uni_source         (uni_source),
    .uni_half           (uni_half),
    .uni_data           (uni_data),
    .xchg_out_data      (xchg_out_data),
    .xchg_ret_valid     (xchg_ret_valid),
    .xchg_ret_entry     (xchg_ret_entry),
    .xchg_ret_source    (xchg_ret_source),
    .xchg_ret_data      (xchg_ret_data),
    .entry_write_enable (entry_write_enable),
    .entry_write_data   (entry_write_data),
    .disp_entry         (disp_entry),
    .dispatch_entry     (dispatch_entry),
    .arrival_valid      (arrival_valid),
    .arrival_data       (arrival_data),
    .exchange_arrival   (exchange_arrival)
  );

  oc_collector u_collector (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (entry_write_enable),
    .write_data   (entry_write_data),
    .read_select  (storage_select),
    .read_data    (storage_data)
  );

  oc_operand_out u_operand_out (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .disp_valid       (disp_valid),
    .disp_entry       (disp_entry),
    .disp_zero        (disp_zero),
    .disp_swizzle     (disp_swizzle),
    .dispatch_entry   (dispatch_entry),
    .arrival_valid    (arrival_valid),
    .arrival_data     (arrival_data),
    .exchange_arrival (exchange_arrival),
    .exchange_data    (xchg_ret_data),
    .storage_select   (storage_select),
    .storage_data     (storage_data),
    .opd_data         (opd_data)
  );

endmodule
