// Four-state run of the engine netlist from X through both resets, with light traffic.
`timescale 1ns/1ps
module reset_xcheck_tb;
  import ete_pkg::*;

  localparam real CLK_PERIOD = 0.680;
  localparam real FCLK_PERIOD = 0.909;
  localparam int RESET_CYCLES = 16;        // minimum length of each reset, in cycles of either clock
  localparam int LOOKUPS = 24;
  localparam int DELTAS = 4;
  localparam int ADAPTER_CREDITS = 8;      // request and write-data slots of the adapter

  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;

  logic pu_lk_valid = 1'b0;
  logic pu_lk_ready;
  logic pu_lk_cfg = 1'b0;
  logic [ID_BITS-1:0] pu_lk_id = '0;
  logic [TAG_BITS-1:0] pu_lk_tag = '0;
  logic pu_gd_valid = 1'b0;
  logic pu_gd_ready;
  logic [ID_BITS-1:0] pu_gd_id = '0;
  logic [ROW_BITS-1:0] pu_gd_data = '0;
  logic pu_rsp_valid;
  logic pu_rsp_ready = 1'b1;
  logic [1:0] pu_rsp_kind;
  logic [TAG_BITS-1:0] pu_rsp_tag;
  logic [ROW_BITS-1:0] pu_rsp_data;
  logic fab_fill_valid = 1'b0;
  logic [ROW_BITS-1:0] fab_fill_data = '0;
  logic fab_fill_credit;
  logic fab_wb_valid;
  logic [ROW_BITS-1:0] fab_wb_data;
  logic fab_wb_credit = 1'b0;
  logic fab_req_valid;
  logic [63:0] fab_req_data;
  logic fab_req_credit = 1'b0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  ete_engine dut (
    .clk(clk),
    .fclk(fclk),
    .rst_n(rst_n),
    .frst_n(frst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .pu_lk_valid(pu_lk_valid),
    .pu_lk_ready(pu_lk_ready),
    .pu_lk_cfg(pu_lk_cfg),
    .pu_lk_id(pu_lk_id),
    .pu_lk_tag(pu_lk_tag),
    .pu_gd_valid(pu_gd_valid),
    .pu_gd_ready(pu_gd_ready),
    .pu_gd_id(pu_gd_id),
    .pu_gd_data(pu_gd_data),
    .pu_rsp_valid(pu_rsp_valid),
    .pu_rsp_ready(pu_rsp_ready),
    .pu_rsp_kind(pu_rsp_kind),
    .pu_rsp_tag(pu_rsp_tag),
    .pu_rsp_data(pu_rsp_data),
    .fab_fill_valid(fab_fill_valid),
    .fab_fill_data(fab_fill_data),
    .fab_fill_credit(fab_fill_credit),
    .fab_wb_valid(fab_wb_valid),
    .fab_wb_data(fab_wb_data),
    .fab_wb_credit(fab_wb_credit),
    .fab_req_valid(fab_req_valid),
    .fab_req_data(fab_req_data),
    .fab_req_credit(fab_req_credit)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(FCLK_PERIOD / 2) fclk = ~fclk;

  // RESETS
  // Both are low from time zero. Each rises once both clocks have given it 16 rising edges.
  int clk_edges = 0;
  int fclk_edges = 0;
  bit out_of_reset = 1'b0;
  always @(posedge clk) clk_edges++;
  always @(posedge fclk) fclk_edges++;

  initial begin
    wait (clk_edges >= RESET_CYCLES && fclk_edges >= RESET_CYCLES);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge fclk);
        frst_n = 1'b1;
      end
    join
    out_of_reset = 1'b1;
    $display("resets released at %0.3f ns, after %0d clk and %0d fclk edges", $realtime, clk_edges, fclk_edges);
  end

  // CONTROL OUTPUTS
  // Every one-bit output is read at the falling edge of either clock once both resets are high.
  int checks = 0;
  int unknowns = 0;

  task automatic check_controls(string clock_name);
    logic [5:0] controls;
    controls = {pu_lk_ready, pu_gd_ready, pu_rsp_valid, fab_fill_credit, fab_wb_valid, fab_req_valid};
    checks++;
    if ($isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("UNKNOWN at %0.3f ns (%s falling): pu_lk_ready %b pu_gd_ready %b pu_rsp_valid %b fab_fill_credit %b fab_wb_valid %b fab_req_valid %b",
          $realtime, clock_name, pu_lk_ready, pu_gd_ready, pu_rsp_valid, fab_fill_credit, fab_wb_valid, fab_req_valid);
      end
    end
  endtask

  always @(negedge clk) if (out_of_reset) check_controls("clk");
  always @(negedge fclk) if (out_of_reset) check_controls("fclk");

  // FABRIC ADAPTER
  // Grants its request and write-data slots from the fourth fclk edge after frst_n, grants each
  // slot again six cycles after a request has used it, and answers every read with a fill while
  // it holds a fill credit.
  int fill_credits = 0;
  int reads_waiting = 0;
  int requests = 0;
  int fills = 0;
  int writes = 0;

  initial begin
    wait (frst_n);
    repeat (4) @(posedge fclk);
    for (int credit = 0; credit < ADAPTER_CREDITS; credit++) begin
      @(negedge fclk);
      fab_req_credit = 1'b1;
      fab_wb_credit = 1'b1;
      @(negedge fclk);
      fab_req_credit = 1'b0;
      fab_wb_credit = 1'b0;
    end
  end

  always @(posedge fclk) begin
    if (frst_n && fab_fill_credit === 1'b1) begin
      fill_credits++;
    end
    if (frst_n && fab_req_valid === 1'b1) begin
      requests++;
      if (fab_req_data[63:62] == FAB_READ) begin
        reads_waiting++;
      end else begin
        writes++;
      end
      fork
        begin
          bit write;
          write = fab_req_data[63:62] != FAB_READ;
          repeat (6) @(negedge fclk);
          fab_req_credit = 1'b1;
          fab_wb_credit = write;
          @(negedge fclk);
          fab_req_credit = 1'b0;
          fab_wb_credit = 1'b0;
        end
      join_none
    end
  end

  always @(negedge fclk) begin
    fab_fill_valid = 1'b0;
    if (frst_n && reads_waiting > 0 && fill_credits > 0) begin
      fab_fill_valid = 1'b1;
      fab_fill_data = {16{32'h3f80_0000 + fills}};
      reads_waiting--;
      fill_credits--;
      fills++;
    end
  end

  // POOLING UNIT
  int responses = 0;
  always @(posedge clk) begin
    if (rst_n && pu_rsp_valid === 1'b1 && pu_rsp_ready) begin
      responses++;
    end
  end

  task automatic send_lookup(logic [ID_BITS-1:0] id, logic [TAG_BITS-1:0] tag, logic cfg);
    @(negedge clk);
    pu_lk_valid = 1'b1;
    pu_lk_cfg = cfg;
    pu_lk_id = id;
    pu_lk_tag = tag;
    do @(posedge clk); while (pu_lk_ready !== 1'b1);
    @(negedge clk);
    pu_lk_valid = 1'b0;
  endtask

  task automatic send_delta(logic [ID_BITS-1:0] id);
    @(negedge clk);
    pu_gd_valid = 1'b1;
    pu_gd_id = id;
    pu_gd_data = {32{16'h3c00}};
    do @(posedge clk); while (pu_gd_ready !== 1'b1);
    @(negedge clk);
    pu_gd_valid = 1'b0;
  endtask

  // Length of the run after the resets, in clk cycles
  function automatic int run_cycles();
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 800;
    end
    return cycles;
  endfunction

  // STIMULUS AND VERDICT
  initial begin
    wait (out_of_reset);
    fork
      begin
        // Lookups once the slices have cleared, each ID twice, then a read of ENGINE_INFO
        wait (pu_lk_ready === 1'b1);
        for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
          send_lookup(48'h1234_5678_9abc * (lookup % (LOOKUPS / 2) + 1), TAG_BITS'(lookup), 1'b0);
        end
        send_lookup({1'b0, CFG_TARGET_ENGINE, 4'd0, 40'd0}, TAG_BITS'(LOOKUPS), 1'b1);
      end
      begin
        wait (pu_gd_ready === 1'b1);
        for (int delta = 0; delta < DELTAS; delta++) begin
          send_delta(48'h0bad_cafe_0000 + delta);
        end
      end
      begin
        repeat (run_cycles()) @(posedge clk);
      end
    join_any
    wait fork;
    repeat (20) @(posedge clk);

    $display("SUMMARY checks %0d unknown %0d requests %0d writes %0d fills %0d responses %0d",
      checks, unknowns, requests, writes, fills, responses);
    if (unknowns != 0) begin
      $error("RESET XCHECK FAIL: %0d samples with an unknown control output", unknowns);
    end else if (responses != LOOKUPS + 1) begin
      $error("RESET XCHECK FAIL: %0d responses to %0d lookups and packets", responses, LOOKUPS + 1);
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

  // Watchdog, and an early end once unknowns are plain
  initial begin
    fork
      repeat (run_cycles() + 2000) @(posedge clk);
      wait (unknowns >= 100);
    join_any
    $display("SUMMARY checks %0d unknown %0d requests %0d writes %0d fills %0d responses %0d",
      checks, unknowns, requests, writes, fills, responses);
    $error("RESET XCHECK FAIL: %0s", unknowns >= 100 ? "unknown control outputs" : "watchdog, traffic did not finish");
    $finish;
  end

endmodule
