// The embedding tiering engine: four slices, the request router, response merge and fabric crossings.
module ete_engine
  import ete_pkg::*;
(
  // LOOKUP
  input  logic                          pu_lk_valid,
  input  logic                          pu_lk_cfg,
  input  logic [47:0]                   pu_lk_id,
  input  logic [11:0]                   pu_lk_tag,
  output logic                          pu_lk_ready,

  // GRADIENT
  input  logic                          pu_gd_valid,
  input  logic [47:0]                   pu_gd_id,
  input  logic [511:0]                  pu_gd_data,
  output logic                          pu_gd_ready,

  // RESPONSE
  output logic                          pu_rsp_valid,
  output logic [1:0]                    pu_rsp_kind,
  output logic [11:0]                   pu_rsp_tag,
  output logic [511:0]                  pu_rsp_data,
  input  logic                          pu_rsp_ready,

  // FILL
  input  logic                          fab_fill_valid,
  input  logic [511:0]                  fab_fill_data,
  output logic                          fab_fill_credit,

  // WRITE-BACK
  output logic                          fab_wb_valid,
  output logic [511:0]                  fab_wb_data,
  input  logic                          fab_wb_credit,

  // REQUEST
  output logic                          fab_req_valid,
  output logic [63:0]                   fab_req_data,
  input  logic                          fab_req_credit,

  // CLOCKS, RESETS AND TEST
  input  logic                          clk,
  input  logic                          fclk,
  input  logic                          rst_n,
  input  logic                          frst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

endmodule
