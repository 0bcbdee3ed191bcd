// Scan flush of the engine netlist with its four slice netlists.
`timescale 1ns/1ps
module scan_flush_engine_tb;

  localparam int CHAINS = ete_pkg::ENGINE_SCAN_CHAINS;

  logic clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_flush_check #(.CHAINS(CHAINS)) u_check (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks take the shift clock. Functional inputs idle, resets inactive.
  ete_engine dut (
    .clk(clock),
    .fclk(clock),
    .rst_n(1'b1),
    .frst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pu_lk_valid(1'b0),
    .pu_lk_ready(),
    .pu_lk_cfg(1'b0),
    .pu_lk_id(48'd0),
    .pu_lk_tag(12'd0),
    .pu_gd_valid(1'b0),
    .pu_gd_ready(),
    .pu_gd_id(48'd0),
    .pu_gd_data(512'd0),
    .pu_rsp_valid(),
    .pu_rsp_ready(1'b1),
    .pu_rsp_kind(),
    .pu_rsp_tag(),
    .pu_rsp_data(),
    .fab_fill_valid(1'b0),
    .fab_fill_data(512'd0),
    .fab_fill_credit(),
    .fab_wb_valid(),
    .fab_wb_data(),
    .fab_wb_credit(1'b0),
    .fab_req_valid(),
    .fab_req_data(),
    .fab_req_credit(1'b0)
  );

endmodule
