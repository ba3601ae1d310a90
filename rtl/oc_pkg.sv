package oc_pkg;

  // sizing
  parameter int COLLECTOR_ENTRIES = 5;
  parameter int ENTRY_W = (COLLECTOR_ENTRIES > 4) ? 3 : 2;

  // lanes and sources
  parameter int LANES = 16;
  parameter int PART_LANES = 4;
  parameter int PARTS = 4;
  parameter int SLOTS = 2;
  parameter int SOURCES = 3;
  parameter int PAIR_SOURCES = SLOTS * SOURCES;
  parameter int SLICE_W = PART_LANES * 32;

  // register file
  parameter int BANKS = 4;
  parameter int ROW_W = 7;
  parameter int WARP_W = 4;
  parameter int TAG_W = 8;

  // issue slot layout
  parameter int SLOT_W = 68;
  parameter int PAIR_W = SLOTS * SLOT_W;
  parameter int F_VALID = 0;
  parameter int F_WARP = 1;
  parameter int F_TAG = 5;
  parameter int F_SRC = 13;
  parameter int SRC_W = 16;
  parameter int F_SHUF_EN = 61;
  parameter int F_SHUF_MODE = 62;
  parameter int F_SHUF_LANE = 64;

  // source kinds
  parameter logic [1:0] KIND_NONE = 2'd0;
  parameter logic [1:0] KIND_VECTOR = 2'd1;
  parameter logic [1:0] KIND_UNIFORM = 2'd2;
  parameter logic [1:0] KIND_RESERVED = 2'd3;

  // shuffle modes
  parameter logic [1:0] SHUF_IDX = 2'd0;
  parameter logic [1:0] SHUF_UP = 2'd1;
  parameter logic [1:0] SHUF_DOWN = 2'd2;
  parameter logic [1:0] SHUF_XOR = 2'd3;

  // write queue select
  parameter logic [1:0] WSEL_RESULT0 = 2'd0;
  parameter logic [1:0] WSEL_RESULT1 = 2'd1;
  parameter logic [1:0] WSEL_HOLD = 2'd2;

  // scan
  parameter int PART_SCAN_CHAINS = 8;
  parameter int TOP_SCAN_CHAINS = 6;
  parameter int SCAN_CHAINS = TOP_SCAN_CHAINS + PARTS * PART_SCAN_CHAINS;

  // apb
  parameter int APB_ADDR_W = 12;
  parameter logic [31:0] ID_VALUE = 32'h4B4F_0100;

endpackage
