`timescale 1ns/1ps
// Self-checking testbench of the engine.
module ete_engine_tb;

  import ete_pkg::*;
  import ete_model_pkg::*;
  import ete_tb_pkg::*;
  import ete_scoreboard_pkg::*;
  import ete_tests_pkg::*;

  ete_tb_if bus ();

  // CLOCKS
  // The fabric clock starts off phase, so that its edges drift across clk's.

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      bus.clk_period = period;
    end
    forever begin
      #(bus.clk_period / 2.0);
      bus.clk = ~bus.clk;
    end
  end

  initial begin
    #0.117;
    forever begin
      #(FCLK_PERIOD_NS / 2.0);
      bus.fclk = ~bus.fclk;
    end
  end

  // DESIGN UNDER TEST

  logic         pu_lk_valid;
  logic         pu_lk_cfg;
  logic [47:0]  pu_lk_id;
  logic [11:0]  pu_lk_tag;
  logic         pu_lk_ready;
  logic         pu_gd_valid;
  logic [47:0]  pu_gd_id;
  logic [511:0] pu_gd_data;
  logic         pu_gd_ready;
  logic         pu_rsp_valid;
  logic [1:0]   pu_rsp_kind;
  logic [11:0]  pu_rsp_tag;
  logic [511:0] pu_rsp_data;
  logic         pu_rsp_ready;
  logic         fab_fill_valid;
  logic [511:0] fab_fill_data;
  logic         fab_fill_credit;
  logic         fab_wb_valid;
  logic [511:0] fab_wb_data;
  logic         fab_wb_credit;
  logic         fab_req_valid;
  logic [63:0]  fab_req_data;
  logic         fab_req_credit;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  ete_engine dut (
    .pu_lk_valid     (pu_lk_valid),
    .pu_lk_cfg       (pu_lk_cfg),
    .pu_lk_id        (pu_lk_id),
    .pu_lk_tag       (pu_lk_tag),
    .pu_lk_ready     (pu_lk_ready),
    .pu_gd_valid     (pu_gd_valid),
    .pu_gd_id        (pu_gd_id),
    .pu_gd_data      (pu_gd_data),
    .pu_gd_ready     (pu_gd_ready),
    .pu_rsp_valid    (pu_rsp_valid),
    .pu_rsp_kind     (pu_rsp_kind),
    .pu_rsp_tag      (pu_rsp_tag),
    .pu_rsp_data     (pu_rsp_data),
    .pu_rsp_ready    (pu_rsp_ready),
    .fab_fill_valid  (fab_fill_valid),
    .fab_fill_data   (fab_fill_data),
    .fab_fill_credit (fab_fill_credit),
    .fab_wb_valid    (fab_wb_valid),
    .fab_wb_data     (fab_wb_data),
    .fab_wb_credit   (fab_wb_credit),
    .fab_req_valid   (fab_req_valid),
    .fab_req_data    (fab_req_data),
    .fab_req_credit  (fab_req_credit),
    .clk             (bus.clk),
    .fclk            (bus.fclk),
    .rst_n           (bus.rst_n),
    .frst_n          (bus.frst_n),
    .scan_en         (1'b0),
    .test_mode       (bus.test_mode),
    .scan_in         ({ENGINE_SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out)
  );

  ete_pu_agent u_pu (
    .clk          (bus.clk),
    .rst_n        (bus.rst_n),
    .pu_lk_valid  (pu_lk_valid),
    .pu_lk_cfg    (pu_lk_cfg),
    .pu_lk_id     (pu_lk_id),
    .pu_lk_tag    (pu_lk_tag),
    .pu_lk_ready  (pu_lk_ready),
    .pu_gd_valid  (pu_gd_valid),
    .pu_gd_id     (pu_gd_id),
    .pu_gd_data   (pu_gd_data),
    .pu_gd_ready  (pu_gd_ready),
    .pu_rsp_valid (pu_rsp_valid),
    .pu_rsp_kind  (pu_rsp_kind),
    .pu_rsp_tag   (pu_rsp_tag),
    .pu_rsp_data  (pu_rsp_data),
    .pu_rsp_ready (pu_rsp_ready)
  );

  ete_fabric_adapter u_fabric (
    .fclk            (bus.fclk),
    .frst_n          (bus.frst_n),
    .fab_fill_valid  (fab_fill_valid),
    .fab_fill_data   (fab_fill_data),
    .fab_fill_credit (fab_fill_credit),
    .fab_wb_valid    (fab_wb_valid),
    .fab_wb_data     (fab_wb_data),
    .fab_wb_credit   (fab_wb_credit),
    .fab_req_valid   (fab_req_valid),
    .fab_req_data    (fab_req_data),
    .fab_req_credit  (fab_req_credit)
  );

  // RUN
  // +test names the sequence, +seed its random choices, +watchdog_ns the
  // simulated time after which the run fails, and +revision=b the revision
  // whose SLICE_CFG holds MARGIN.

  string test_name;
  ete_tests tests;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    revision_b = $test$plusargs("revision=b");
    void'($urandom(seed));

    tests = new(bus, seed);
    tests.run(test_name);
    finish_run(1'b1);
  end

  // Assertions in the design judge nothing before the power-up reset has
  // acted, since a random start can show any state
  initial begin
    $assertoff;
    wait (design_reset_done);
    $asserton;
  end

  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) begin
      limit_ns = $test$plusargs("test=saturation") ? 400000.0 : 200000.0;
    end
    #(limit_ns);
    fail($sformatf("watchdog: run '%s' still going after %0.0f ns", test_name, limit_ns));
    finish_run(1'b0);
  end

  function automatic void finish_run(input bit completed);
    if (completed) begin
      scoreboard.final_checks();
    end
    $display("SUMMARY lookups %0d deltas %0d hot %0d staged %0d cold %0d packets %0d lost %0d",
             scoreboard.lookups_accepted, scoreboard.deltas_accepted, scoreboard.responses[0],
             scoreboard.responses[1], scoreboard.responses[2], scoreboard.responses[3],
             scoreboard.lookups_lost);
    $display("SUMMARY fabric reads %0d writes %0d accumulates %0d fills %0d, rows left unchecked after frst_n %0d",
             adapter_reads, adapter_writes, adapter_accumulates, adapter_fills_sent, scoreboard.forgiven_rows);
    $display("FIGURE cycles %0d", cycle);
    report_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

endmodule
