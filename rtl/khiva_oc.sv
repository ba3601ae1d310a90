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

endmodule
