// One slice of the engine: a quarter of the hashed row space, hardened and placed four times.
module ete_slice
  import ete_pkg::*;
#(
  parameter int LANES = ete_pkg::DEFAULT_LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // LOOKUP
  input  logic                         lk_valid,
  input  logic                         lk_cfg,
  input  logic [47:0]                  lk_id,
  input  logic [11:0]                  lk_tag,
  output logic                         lk_credit,

  // INPUT ROW
  input  logic                         ri_valid,
  input  logic [1:0]                   ri_kind,
  input  logic [47:0]                  ri_meta,
  input  logic [511:0]                 ri_data,
  output logic                         ri_credit,

  // OUTPUT ROW
  output logic                         ro_valid,
  output logic [1:0]                   ro_kind,
  output logic [63:0]                  ro_meta,
  output logic [511:0]                 ro_data,
  input  logic                         ro_rsp_credit,
  input  logic                         ro_wb_credit,

  // FETCH REQUEST
  output logic                         rq_valid,
  output logic [47:0]                  rq_id,
  output logic [15:0]                  rq_ctx,
  input  logic                         rq_credit,

  // TEST
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
