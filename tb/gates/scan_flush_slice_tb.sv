// Scan flush of the slice netlist.
`timescale 1ns/1ps
module scan_flush_slice_tb;

  localparam int CHAINS = ete_pkg::SLICE_SCAN_CHAINS;

  logic clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_flush_check #(.CHAINS(CHAINS)) u_check (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Functional inputs idle, resets inactive
  ete_slice dut (
    .clk(clock),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk_valid(1'b0),
    .lk_cfg(1'b0),
    .lk_id(48'd0),
    .lk_tag(12'd0),
    .lk_credit(),
    .ri_valid(1'b0),
    .ri_kind(2'd0),
    .ri_meta(48'd0),
    .ri_data(512'd0),
    .ri_credit(),
    .ro_valid(),
    .ro_kind(),
    .ro_meta(),
    .ro_data(),
    .ro_rsp_credit(1'b0),
    .ro_wb_credit(1'b0),
    .rq_valid(),
    .rq_id(),
    .rq_ctx(),
    .rq_credit(1'b0)
  );

endmodule
