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

endmodule
