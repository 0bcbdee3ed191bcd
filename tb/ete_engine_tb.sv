`timescale 1ns/1ps
// Self-checking top-level testbench of the engine.
module ete_engine_tb;

  import ete_pkg::*;
  import ete_model_pkg::*;
  import ete_tb_pkg::*;
  import ete_scoreboard_pkg::*;

  localparam real FCLK_PERIOD_NS = 0.909;
  localparam int SLICE_CLEAR_CYCLES = 300;
  localparam int FILL_CREDITS = 64;

  // CLOCKS AND RESETS

  real clk_period = 0.680;
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.680;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock starts off phase, so that its edges drift across clk's
  initial begin
    #0.117;
    forever begin
      #(FCLK_PERIOD_NS / 2.0);
      fclk = ~fclk;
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
    .clk             (clk),
    .fclk            (fclk),
    .rst_n           (rst_n),
    .frst_n          (frst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({ENGINE_SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out)
  );

  ete_pu_agent u_pu (
    .clk          (clk),
    .rst_n        (rst_n),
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
    .fclk            (fclk),
    .frst_n          (frst_n),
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

  // RUN SELECTION

  string test_name;
  int seed;
  logic [63:0] salt;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    process::self().srandom(seed);
    salt = mix64(64'(seed) ^ 64'h5ab1_0e7e);

    power_up_reset();
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "review": test_review();
      "ageing": test_ageing();
      "protocol": test_protocol();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run(1'b1);
  end

  // Every run ends here within its budget of simulated time
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) begin
      limit_ns = 60000.0;
    end
    #(limit_ns);
    fail($sformatf("watchdog: run '%s' still going after %0.0f ns", test_name, limit_ns));
    finish_run(1'b0);
  end

  task automatic finish_run(input bit completed);
    if (completed) begin
      scoreboard.final_checks();
    end
    $display("SUMMARY lookups %0d deltas %0d hot %0d staged %0d cold %0d packets %0d lost %0d",
             scoreboard.lookups_accepted, scoreboard.deltas_accepted, scoreboard.responses[0],
             scoreboard.responses[1], scoreboard.responses[2], scoreboard.responses[3],
             scoreboard.lookups_lost);
    $display("SUMMARY fabric reads %0d writes %0d accumulates %0d fills %0d, clk cycles %0d",
             adapter_reads, adapter_writes, adapter_accumulates, adapter_fills_sent, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  // RESETS

  // Held for exactly 16 periods of the slower clock, which is the minimum
  task automatic hold_reset();
    real longest;
    longest = (clk_period > FCLK_PERIOD_NS) ? clk_period : FCLK_PERIOD_NS;
    #(16.0 * longest + 0.005);
  endtask

  task automatic power_up_reset();
    rst_n = 1'b0;
    frst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        repeat (2) @(posedge fclk);
        checks_enabled = 1'b1;
      end
      hold_reset();
    join
    rst_n = 1'b1;
    frst_n = 1'b1;
    core_in_reset = 1'b0;
    fabric_in_reset = 1'b0;
    scoreboard.core_reset_released();
    expect_ready("power-up reset");
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    scoreboard.core_reset_asserted();
    u_pu.clear_presented();
    hold_reset();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    scoreboard.core_reset_released();
  endtask

  task automatic fabric_reset();
    frst_n = 1'b0;
    fabric_in_reset = 1'b1;
    scoreboard.fabric_reset_asserted();
    hold_reset();
    frst_n = 1'b1;
    fabric_in_reset = 1'b0;
    fork
      begin
        repeat (64) @(posedge clk);
        scoreboard.fabric_window_closed();
      end
    join_none
  endtask

  task automatic both_reset();
    rst_n = 1'b0;
    frst_n = 1'b0;
    core_in_reset = 1'b1;
    fabric_in_reset = 1'b1;
    scoreboard.core_reset_asserted();
    scoreboard.fabric_reset_asserted();
    u_pu.clear_presented();
    hold_reset();
    rst_n = 1'b1;
    frst_n = 1'b1;
    core_in_reset = 1'b0;
    fabric_in_reset = 1'b0;
    scoreboard.core_reset_released();
    fork
      begin
        repeat (64) @(posedge clk);
        scoreboard.fabric_window_closed();
      end
    join_none
  endtask

  // Both ready outputs must rise within the slice clearing time
  task automatic expect_ready(input string after);
    bit lookup_seen;
    bit delta_seen;
    lookup_seen = 1'b0;
    delta_seen = 1'b0;
    for (int waited = 0; waited <= SLICE_CLEAR_CYCLES + 4; waited++) begin
      @(posedge clk);
      lookup_seen |= (pu_lk_ready === 1'b1);
      delta_seen |= (pu_gd_ready === 1'b1);
      if (lookup_seen && delta_seen) begin
        return;
      end
    end
    fail($sformatf("after %s: pu_lk_ready %s and pu_gd_ready %s high within %0d cycles of rst_n rising",
                   after, lookup_seen ? "was" : "was not", delta_seen ? "was" : "was not",
                   SLICE_CLEAR_CYCLES));
  endtask

  // Off the clock edges, so that no edge races the reset
  task automatic between_edges();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  // STIMULUS HELPERS

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic id_t row_id(input int slice, input int set, input int index);
    return make_id(slice, set, salt ^ {16'd0, 16'(slice), 16'(set), 16'(index)});
  endfunction

  function automatic id_t config_body(input bit write, input int target, input int address,
                                     input logic [31:0] data);
    id_t body;
    body = '0;
    body[CFG_WRITE_BIT] = write;
    body[CFG_TARGET_LSB +: 3] = 3'(target);
    body[CFG_ADDRESS_LSB +: 4] = 4'(address);
    body[31:0] = data;
    return body;
  endfunction

  task automatic send_lookup(input id_t id, output int tag, input int gap = 0);
    lookup_item_t item;
    tag = allocate_tag();
    if (tag < 0) begin
      fail("no free tag");
      return;
    end
    scoreboard.last_kind.delete(tag);
    item.cfg = 1'b0;
    item.id = id;
    item.tag = 12'(tag);
    item.gap = gap;
    lookup_queue.push_back(item);
  endtask

  task automatic send_config(input bit write, input int target, input int address, input logic [31:0] data,
                             output int tag);
    lookup_item_t item;
    tag = allocate_tag();
    scoreboard.last_kind.delete(tag);
    item.cfg = 1'b1;
    item.id = config_body(write, target, address, data);
    item.tag = 12'(tag);
    item.gap = 0;
    lookup_queue.push_back(item);
  endtask

  task automatic send_delta(input id_t id, input row_t data, input int gap = 0);
    delta_item_t item;
    item.id = id;
    item.data = data;
    item.gap = gap;
    delta_queue.push_back(item);
  endtask

  task automatic wait_tag(input int tag, input int timeout = 20000);
    int waited;
    waited = 0;
    while (tag_busy[tag] && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (tag_busy[tag]) begin
      fail($sformatf("no response for tag %0d within %0d cycles", tag, timeout));
    end
  endtask

  function automatic int kind_of(input int tag);
    return scoreboard.last_kind.exists(tag) ? scoreboard.last_kind[tag] : -1;
  endfunction

  task automatic lookup_wait(input id_t id, output int kind);
    int tag;
    send_lookup(id, tag);
    wait_tag(tag);
    kind = kind_of(tag);
  endtask

  task automatic register_access(input bit write, input int target, input int address, input logic [31:0] data,
                                 output logic [31:0] value);
    int tag;
    send_config(write, target, address, data, tag);
    wait_tag(tag);
    value = scoreboard.last_register.exists(tag) ? scoreboard.last_register[tag] : 32'hdead_beef;
  endtask

  task automatic register_read(input int target, input int address, output logic [31:0] value);
    register_access(1'b0, target, address, 32'd0, value);
  endtask

  task automatic register_write(input int target, input int address, input logic [31:0] data);
    logic [31:0] value;
    register_access(1'b1, target, address, data, value);
  endtask

  // A configuration read orders every earlier delta before later lookups
  task automatic fence();
    logic [31:0] value;
    register_read(int'(CFG_TARGET_ENGINE), 0, value);
  endtask

  function automatic bit busy();
    return lookup_queue.size() > 0 || delta_queue.size() > 0 || u_pu.lookup_showing || u_pu.delta_showing
           || scoreboard.pending.size() > 0 || adapter_reads_waiting > 0;
  endfunction

  // Every beat taken and answered and every read filled, then a settling time
  task automatic drain(input string what, input int timeout = 30000);
    int waited;
    waited = 0;
    while (busy() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (busy()) begin
      fail($sformatf({"%s: not drained after %0d cycles: %0d lookups and %0d deltas waiting, %0d beats ",
                      "outstanding, %0d reads at the adapter, pu_lk_ready %b, pu_gd_ready %b"},
                     what, timeout, lookup_queue.size(), delta_queue.size(), scoreboard.pending.size(),
                     adapter_reads_waiting, pu_lk_ready, pu_gd_ready));
      foreach (scoreboard.pending[tag]) begin
        note($sformatf("  outstanding tag %0d: %s 0x%012h accepted at cycle %0d", tag,
                       scoreboard.pending[tag].cfg ? "packet" : "lookup", scoreboard.pending[tag].id,
                       scoreboard.pending[tag].accept_cycle));
      end
    end
    wait_cycles(80);
  endtask

  // With no read outstanding the adapter must hold every fill credit
  task automatic expect_fill_credits(input string what);
    int waited;
    waited = 0;
    while (adapter_fill_credits != FILL_CREDITS && waited < 400) begin
      @(posedge fclk);
      waited++;
    end
    if (adapter_fill_credits != FILL_CREDITS) begin
      fail($sformatf("%s: the adapter holds %0d fill credits when idle, expected %0d", what,
                     adapter_fill_credits, FILL_CREDITS));
    end
  endtask

  task automatic release_holds();
    rsp_ready_hold = 1'b0;
    rsp_ready_percent = 100;
    req_credit_hold = 1'b0;
    wb_credit_hold = 1'b0;
    fill_hold = 1'b0;
    lookup_gap_percent = 0;
    delta_gap_percent = 0;
  endtask

  // Looks each row up, round after round, until every one answers hot
  task automatic make_hot(input id_t ids [$], input int rounds, input string what);
    id_t waiting [$];
    waiting = ids;
    for (int round = 0; round < rounds && waiting.size() > 0; round++) begin
      int tags [$];
      id_t again [$];
      foreach (waiting[index]) begin
        int tag;
        send_lookup(waiting[index], tag);
        tags.push_back(tag);
      end
      foreach (tags[index]) begin
        wait_tag(tags[index]);
      end
      wait_cycles(16);
      foreach (waiting[index]) begin
        if (kind_of(tags[index]) != int'(RSP_HOT)) begin
          again.push_back(waiting[index]);
        end
      end
      waiting = again;
    end
    if (waiting.size() > 0) begin
      fail($sformatf("%s: %0d of %0d rows still not hot after %0d rounds (first 0x%012h)", what,
                     waiting.size(), ids.size(), rounds, waiting[0]));
    end
  endtask

  // Looks a row up once at a time until it is no longer answered cold
  task automatic promote(input id_t id, input int limit, output int lookups, output int kind);
    lookups = 0;
    kind = int'(RSP_COLD);
    while (lookups < limit && kind == int'(RSP_COLD)) begin
      lookup_wait(id, kind);
      lookups++;
    end
  endtask

  task automatic expect_kind(input id_t id, input int expected, input string what);
    int kind;
    lookup_wait(id, kind);
    if (kind != expected) begin
      fail($sformatf("%s: lookup of 0x%012h answered with kind %0d, expected %0d", what, id, kind, expected));
    end
  endtask

  task automatic expect_not_hot(input id_t id, input string what);
    int kind;
    lookup_wait(id, kind);
    if (kind == int'(RSP_HOT)) begin
      fail($sformatf("%s: lookup of 0x%012h answered hot", what, id));
    end
  endtask

  // One lookup of each row after a fence: every delta must be in its row
  task automatic check_rows(input id_t ids [$], input string what);
    fence();
    foreach (ids[index]) begin
      int tag;
      send_lookup(ids[index], tag);
    end
    drain(what);
  endtask

  // RANDOM TRAFFIC

  bit traffic_running = 1'b0;

  task automatic random_config();
    int tag;
    int choice;
    int slice;
    logic [31:0] value;
    choice = $urandom_range(0, 9);
    slice = $urandom_range(0, SLICES - 1);
    case (choice)
      0, 1, 2: send_config(1'b0, $urandom_range(0, 7), $urandom_range(0, 3), 32'd0, tag);
      3: begin
        value = 32'h0000_0001;
        value[SLICE_CFG_AGE_EN] = 1'($urandom);
        value[SLICE_CFG_AGE_SHIFT_LSB +: 5] = 5'($urandom_range(6, 9));
        send_config(1'b1, slice, 0, value, tag);
      end
      4: send_config(1'b1, slice, 0, SLICE_CFG_RESET, tag);
      5: send_config(1'b1, slice, 1, 32'd0, tag);
      6: send_config(1'b1, int'(CFG_TARGET_ENGINE), 1, 32'd0, tag);
      default: send_config(1'b0, slice, 0, 32'd0, tag);
    endcase
  endtask

  task automatic traffic(input int cycles, input id_t pool [$], input id_t cold_pool [$],
                         input int config_percent, input int delta_percent, input int special_percent);
    traffic_running = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      if (lookup_queue.size() < 4) begin
        if ($urandom_range(0, 999) < config_percent) begin
          random_config();
        end else begin
          int tag;
          int first;
          int second;
          first = $urandom_range(0, pool.size() - 1);
          second = $urandom_range(0, pool.size() - 1);
          send_lookup(pool[(first < second) ? first : second], tag);
        end
      end
      if (delta_queue.size() < 4 && $urandom_range(0, 99) < delta_percent) begin
        id_t target;
        if (cold_pool.size() > 0 && $urandom_range(0, 3) == 0) begin
          target = cold_pool[$urandom_range(0, cold_pool.size() - 1)];
        end else begin
          target = pool[$urandom_range(0, pool.size() - 1)];
        end
        send_delta(target, random_delta(special_percent));
      end
    end
    traffic_running = 1'b0;
  endtask

  // Back-pressure on every port, in random windows
  task automatic pressure(input int cycles, input int ready_percent);
    int elapsed;
    elapsed = 0;
    while (elapsed < cycles) begin
      int length;
      length = $urandom_range(20, 160);
      rsp_ready_percent = $urandom_range(ready_percent, 100);
      case ($urandom_range(0, 5))
        0: rsp_ready_hold = 1'b1;
        1: req_credit_hold = 1'b1;
        2: wb_credit_hold = 1'b1;
        3: fill_hold = 1'b1;
        4: begin
          req_credit_hold = 1'b1;
          wb_credit_hold = 1'b1;
        end
        default: ;
      endcase
      wait_cycles(length);
      rsp_ready_hold = 1'b0;
      req_credit_hold = 1'b0;
      wb_credit_hold = 1'b0;
      fill_hold = 1'b0;
      wait_cycles(40);
      elapsed += length + 40;
    end
    rsp_ready_percent = 100;
  endtask

  // ROW SETS

  function automatic void working_set(input int sets, input int rows_per_set, input int set_base,
                                      input int index_base, ref id_t ids [$]);
    for (int index = 0; index < rows_per_set; index++) begin
      for (int set = 0; set < sets; set++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          ids.push_back(row_id(slice, set_base + set, index_base + index));
        end
      end
    end
  endfunction

  // RUN: WORKLOAD

  task automatic test_workload();
    id_t hot_rows [$];
    id_t by_slice [SLICES][$];
    logic [31:0] value;
    int installed;
    longint start_cycle;
    int window;
    int figure;

    register_read(int'(CFG_TARGET_ENGINE), 0, value);
    note($sformatf("ENGINE_INFO 0x%08h", value));

    // Working set: 16 rows in each slice, two in each of sets 0 to 7
    working_set(8, 2, 0, 0, hot_rows);
    foreach (hot_rows[index]) begin
      by_slice[slice_of(hot_rows[index])].push_back(hot_rows[index]);
    end
    make_hot(hot_rows, 8, "workload warm-up");
    installed = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      register_read(slice, 1, value);
      installed += int'(value[15:0]);
    end
    if (installed != hot_rows.size()) begin
      fail($sformatf("workload warm-up: SLICE_STATS count %0d installs, expected %0d", installed,
                     hot_rows.size()));
    end

    // Lookups every cycle, rotating over the slices, with deltas beside them
    for (int beat = 0; beat < 2400; beat++) begin
      int tag;
      int slice;
      int position;
      slice = beat % SLICES;
      position = (beat / SLICES) % by_slice[slice].size();
      send_lookup(by_slice[slice][position], tag);
      position = ((beat / SLICES) % 8) * 2 + ((beat / (SLICES * 8)) % 2);
      send_delta(by_slice[(beat + 1) % SLICES][position], random_delta(0));
    end
    wait_cycles(300);
    scoreboard.open_window();
    start_cycle = cycle;
    wait_cycles(1800);
    window = int'(cycle - start_cycle);
    scoreboard.close_window();
    figure = int'((scoreboard.window_hot * 1000) / window);
    $display("FIGURE hot_hits_per_kcycle %0d", figure);
    $display("FIGURE hot_hit_latency_max %0d", scoreboard.window_latency_max);
    $display("FIGURE accumulate_mixed_per_kcycle %0d", int'((scoreboard.window_deltas * 1000) / window));
    if (scoreboard.window_lookups * 1000 / window < 990) begin
      fail($sformatf("workload: %0d lookups taken in %0d cycles of steady state", scoreboard.window_lookups,
                     window));
    end
    if (scoreboard.window_hot + 16 < scoreboard.window_lookups) begin
      fail($sformatf("workload: %0d lookups taken in the window but only %0d hot responses",
                     scoreboard.window_lookups, scoreboard.window_hot));
    end
    drain("workload steady state");
    if (scoreboard.responses[1] + scoreboard.responses[2] > longint'(hot_rows.size() * 8)) begin
      fail("workload: lookups of hot rows answered from staging or the fabric after warm-up");
    end

    // Delta burst over all slices, neighbouring sets alternating banks
    for (int beat = 0; beat < 1600; beat++) begin
      int position;
      position = ((beat / SLICES) % 8) * 2 + ((beat / (SLICES * 8)) % 2);
      send_delta(by_slice[beat % SLICES][position], random_delta(0));
    end
    wait_cycles(100);
    scoreboard.open_window();
    start_cycle = cycle;
    wait_cycles(1000);
    window = int'(cycle - start_cycle);
    scoreboard.close_window();
    $display("FIGURE accumulate_burst_per_kcycle %0d", int'((scoreboard.window_deltas * 1000) / window));
    drain("workload delta burst");

    // Delta burst into one slice, alternating banks
    for (int beat = 0; beat < 900; beat++) begin
      int position;
      position = (beat % 8) * 2 + ((beat / 8) % 2);
      send_delta(by_slice[0][position], random_delta(0));
    end
    wait_cycles(100);
    scoreboard.open_window();
    start_cycle = cycle;
    wait_cycles(600);
    window = int'(cycle - start_cycle);
    scoreboard.close_window();
    $display("FIGURE accumulate_slice_burst_per_kcycle %0d", int'((scoreboard.window_deltas * 1000) / window));
    drain("workload slice burst");

    check_rows(hot_rows, "workload final rows");
    expect_fill_credits("workload end");
  endtask

  // RUN: MIXED

  task automatic test_mixed();
    id_t pool [$];
    id_t cold_pool [$];
    int ready_percent;

    // Six rows compete for the four ways of each of three sets per slice
    working_set(3, 6, 8 + seed, 0, pool);
    pool.shuffle();
    for (int index = 0; index < 16; index++) begin
      cold_pool.push_back(row_id(index % SLICES, 40 + index, 100));
    end
    ready_percent = (seed % 2 == 1) ? 70 : 40;
    lookup_gap_percent = 10;
    delta_gap_percent = 20;
    fill_latency_min = 4;
    fill_latency_max = 80;
    fork
      traffic(3600, pool, cold_pool, 30, 60, 5);
      pressure(3600, ready_percent);
    join
    release_holds();
    drain("mixed traffic");
    foreach (cold_pool[index]) begin
      pool.push_back(cold_pool[index]);
    end
    check_rows(pool, "mixed final rows");
    expect_fill_credits("mixed end");
  endtask

  // RUN: RESETS

  task automatic test_resets();
    id_t pool [$];
    id_t cold_pool [$];
    logic [31:0] value;
    int tag;

    working_set(2, 6, 20, 0, pool);
    for (int index = 0; index < 8; index++) begin
      cold_pool.push_back(row_id(index % SLICES, 50 + index, 200));
    end
    fill_latency_min = 4;
    fill_latency_max = 40;

    // Each reset alone and both together, in mid-traffic, with an access
    // waiting for the first cycle after the reset
    for (int which = 0; which < 3; which++) begin
      string name;
      name = (which == 0) ? "rst_n alone" : (which == 1) ? "frst_n alone" : "both resets";
      fork
        traffic(500, pool, cold_pool, 10, 50, 0);
        begin
          wait_cycles(300 + which * 17);
          between_edges();
          send_lookup(pool[0], tag);
          send_delta(pool[1], random_delta(0));
          case (which)
            0: core_reset();
            1: fabric_reset();
            default: both_reset();
          endcase
          if (which != 1) begin
            expect_ready(name);
          end
        end
      join
      drain(name);
      check_rows(pool, {name, ": rows afterwards"});
      expect_fill_credits(name);
    end

    // rst_n alone during a burst of fills, several times, then more cold
    // reads than there are fill credits
    for (int repetition = 0; repetition < 3; repetition++) begin
      rsp_ready_hold = 1'b1;
      fill_hold = 1'b1;
      for (int index = 0; index < 24; index++) begin
        send_lookup(row_id(index % SLICES, 60 + index, 300 + repetition), tag);
      end
      wait_cycles(200);
      fill_hold = 1'b0;
      repeat (6 + 5 * repetition) @(posedge fclk);
      #0.05;
      core_reset();
      rsp_ready_hold = 1'b0;
      expect_ready("rst_n during fills");
      drain("rst_n during fills");
      expect_fill_credits("rst_n during fills");
    end
    for (int index = 0; index < 80; index++) begin
      send_lookup(row_id(index % SLICES, index % 128, 400), tag);
    end
    drain("cold reads after rst_n during fills");
    expect_fill_credits("cold reads after rst_n during fills");

    // frst_n alone with reads A and B outstanding and new reads after it
    register_write(int'(CFG_TARGET_ENGINE), 1, 32'd0);
    fill_hold = 1'b1;
    send_lookup(row_id(0, 70, 500), tag);
    send_lookup(row_id(1, 71, 500), tag);
    while (adapter_reads_waiting < 2) begin
      @(posedge clk);
    end
    between_edges();
    fabric_reset();
    fill_hold = 1'b0;
    send_lookup(row_id(2, 72, 500), tag);
    send_lookup(row_id(3, 73, 500), tag);
    drain("frst_n with reads outstanding");
    register_read(int'(CFG_TARGET_ENGINE), 1, value);
    if (value[31:16] < 16'd2 || value[15:0] != 16'd0) begin
      fail($sformatf("FABRIC_STATUS 0x%08h after frst_n with two reads outstanding, expected 2 or more reads sent again and no writes lost",
                     value));
    end
    register_access(1'b1, int'(CFG_TARGET_ENGINE), 1, 32'd0, value);
    expect_fill_credits("frst_n with reads outstanding");

    // frst_n alone with promotions and cold reads outstanding
    fill_hold = 1'b1;
    for (int index = 0; index < 12; index++) begin
      send_lookup(row_id(index % SLICES, 80 + index, 600), tag);
    end
    wait_cycles(150);
    between_edges();
    fabric_reset();
    fill_hold = 1'b0;
    drain("frst_n with promotions outstanding");
    register_read(int'(CFG_TARGET_ENGINE), 1, value);
    note($sformatf("FABRIC_STATUS 0x%08h after frst_n with promotions outstanding", value));
    if (value[31:16] == 16'd0) begin
      fail("FABRIC_STATUS counts no read sent again after frst_n with twelve reads outstanding");
    end
    begin
      id_t promoted [$];
      for (int index = 0; index < 12; index++) begin
        promoted.push_back(row_id(index % SLICES, 80 + index, 600));
      end
      make_hot(promoted, 6, "rows promoted across frst_n");
    end

    // frst_n alone with accumulates in flight: each lost one is counted
    wb_credit_hold = 1'b1;
    req_credit_hold = 1'b1;
    for (int index = 0; index < 12; index++) begin
      send_delta(row_id(index % SLICES, 90 + index, 700), random_delta(0));
    end
    wait_cycles(150);
    between_edges();
    fabric_reset();
    wb_credit_hold = 1'b0;
    req_credit_hold = 1'b0;
    drain("frst_n with accumulates outstanding");
    register_read(int'(CFG_TARGET_ENGINE), 1, value);
    note($sformatf("FABRIC_STATUS 0x%08h after frst_n with accumulates outstanding", value));
    if (int'(value[15:0]) + adapter_accumulates < 12) begin
      fail($sformatf("FABRIC_STATUS counts %0d lost writes, but only %0d of 12 accumulates reached the fabric",
                     value[15:0], adapter_accumulates));
    end

    // Both resets at the minimum length, in mid-traffic with fills moving
    fork
      traffic(400, pool, cold_pool, 10, 50, 0);
      begin
        wait_cycles(250);
        between_edges();
        both_reset();
        expect_ready("both resets at the minimum length");
      end
    join
    drain("both resets");
    check_rows(pool, "rows after both resets");
    expect_fill_credits("both resets");
  endtask

  // RUN: RESET SWEEP
  // The reset starts in each cycle of a fill crossing into the core and
  // of an accumulate crossing out to the fabric.

  task automatic test_reset_sweep();
    int tag;
    fill_latency_min = 1;
    fill_latency_max = 1;
    for (int domain = 0; domain < 2; domain++) begin
      string name;
      name = (domain == 0) ? "rst_n" : "frst_n";

      // Fill crossing
      for (int offset = 0; offset < 12; offset++) begin
        id_t row;
        int fills;
        row = row_id(offset % SLICES, 100 + offset, 800 + domain);
        fill_hold = 1'b1;
        send_lookup(row, tag);
        while (adapter_reads_waiting < 1) begin
          @(posedge clk);
        end
        fills = adapter_fills_sent;
        @(posedge fclk);
        fill_hold = 1'b0;
        while (adapter_fills_sent == fills) begin
          @(posedge fclk);
        end
        @(posedge fclk);
        #(offset * clk_period + 0.05);
        send_lookup(row, tag);
        if (domain == 0) begin
          core_reset();
          expect_ready($sformatf("%s %0d cycles into a fill", name, offset));
        end else begin
          fabric_reset();
        end
        send_lookup(row, tag);
        drain($sformatf("%s %0d cycles into a fill", name, offset));
        expect_fill_credits($sformatf("%s %0d cycles into a fill", name, offset));
      end

      // Accumulate crossing
      for (int offset = 0; offset < 16; offset++) begin
        id_t row;
        id_t other;
        longint taken;
        row = row_id(offset % SLICES, 110 + offset, 900 + domain);
        other = row_id((offset + 1) % SLICES, 110 + offset, 950 + domain);
        taken = scoreboard.deltas_accepted;
        between_edges();
        send_delta(row, random_delta(0));
        while (scoreboard.deltas_accepted == taken) begin
          @(posedge clk);
        end
        #(offset * clk_period + 0.05);
        if (domain == 0) begin
          core_reset();
          expect_ready($sformatf("%s %0d cycles after an accumulate", name, offset));
        end else begin
          fabric_reset();
        end
        send_delta(row, random_delta(0));
        send_delta(other, random_delta(0));
        send_delta(other, random_delta(0));
        drain($sformatf("%s %0d cycles after an accumulate", name, offset));
        check_rows('{row, other}, $sformatf("%s %0d cycles after an accumulate", name, offset));
      end
    end
  endtask

  // RUN: REVIEW CASES

  // Fills one set with four hot rows, looked up 3k, 2k+.., so that the
  // last is the victim; returns the rows, the first being the most used
  task automatic fill_set(input int slice, input int set, input int index_base, ref id_t rows [$]);
    int kind;
    rows.delete();
    for (int way = 0; way < WAYS; way++) begin
      rows.push_back(row_id(slice, set, index_base + way));
    end
    make_hot(rows, 8, $sformatf("slice %0d set %0d", slice, set));
    for (int way = 0; way < WAYS; way++) begin
      for (int repetition = 0; repetition < 3 * (WAYS - 1 - way); repetition++) begin
        lookup_wait(rows[way], kind);
      end
    end
    wait_cycles(10);
  endtask

  // Lookups of a new row in a full set until it is promoted; the model
  // says which lookup first beats the victim's count
  task automatic promote_against_model(input id_t newcomer, input string what, output int victim_way);
    int slice;
    int set;
    int lookups;
    int kind;
    logic [15:0] victim_count;
    logic [15:0] estimate;
    slice = slice_of(newcomer);
    set = set_of(newcomer);
    victim_way = scoreboard.slotmap.victim(slice, set);
    victim_count = scoreboard.slotmap.victim_count(slice, set);
    lookups = 0;
    kind = int'(RSP_COLD);
    while (kind == int'(RSP_COLD) && lookups < 64) begin
      estimate = scoreboard.sketch.estimate(newcomer) + 16'd1;
      lookup_wait(newcomer, kind);
      lookups++;
      if (kind != int'(RSP_COLD) && estimate <= victim_count) begin
        fail($sformatf("%s: 0x%012h promoted at estimate %0d, not above the victim's count %0d", what,
                       newcomer, estimate, victim_count));
      end
      if (kind == int'(RSP_COLD) && estimate > victim_count + 16'd1) begin
        fail($sformatf("%s: 0x%012h still cold at estimate %0d against the victim's count %0d", what,
                       newcomer, estimate, victim_count));
        kind = -1;
      end
    end
  endtask

  task automatic test_review();
    logic [31:0] value;
    id_t rows [$];
    id_t others [$];
    id_t filler [$];
    int kind;
    int tag;
    int victim_way;

    // Registers: reset values, fields, clamping and unknown addresses
    for (int slice = 0; slice < SLICES; slice++) begin
      register_read(slice, 0, value);
      register_read(slice, 1, value);
    end
    register_read(int'(CFG_TARGET_ENGINE), 0, value);
    register_read(int'(CFG_TARGET_ENGINE), 1, value);
    for (int target = 5; target < 8; target++) begin
      register_access(1'b1, target, 0, 32'hffff_ffff, value);
      register_read(target, 0, value);
    end
    register_read(0, 2, value);
    register_read(2, 15, value);
    register_read(int'(CFG_TARGET_ENGINE), 2, value);
    register_access(1'b1, int'(CFG_TARGET_ENGINE), 0, 32'h0000_0000, value);
    register_access(1'b1, 1, 0, 32'hffff_ffff, value);
    register_access(1'b1, 1, 0, 32'h0001_00f3, value);
    register_access(1'b1, 1, 0, SLICE_CFG_RESET, value);

    // BF16 rules in the lanes: crafted deltas into a hot row
    begin
      id_t row;
      row_t base;
      row_t crafted;
      row = row_id(2, 3, 1000);
      make_hot('{row}, 8, "BF16 row");
      base = row_initial(row);
      for (int element = 0; element < ROW_ELEMENTS; element++) begin
        logic [15:0] value16;
        value16 = base[16*element +: 16];
        case (element % 8)
          0: crafted[16*element +: 16] = {~value16[15], value16[14:0]};
          1: crafted[16*element +: 16] = {value16[15], 8'h00, 7'h55};
          2: crafted[16*element +: 16] = 16'h8000;
          3: crafted[16*element +: 16] = {value16[15], value16[14:7] - 8'd8, 7'h00};
          4: crafted[16*element +: 16] = {value16[15], 8'hfe, 7'h7f};
          5: crafted[16*element +: 16] = {~value16[15], value16[14:7], value16[6:0] ^ 7'h01};
          6: crafted[16*element +: 16] = 16'hff80;
          default: crafted[16*element +: 16] = {value16[15], value16[14:7] - 8'd7, 7'h40};
        endcase
      end
      send_delta(row, crafted);
      send_delta(row, crafted);
      send_delta(row, {ROW_ELEMENTS{16'h7f80}});
      check_rows('{row}, "BF16 rules in the lanes");
    end

    // Victim choice and promotion threshold, with ageing off
    register_write(0, 0, 32'h0012_0001);
    fill_set(0, 5, 1100, rows);
    promote_against_model(row_id(0, 5, 1110), "victim choice", victim_way);
    wait_cycles(40);
    for (int way = 0; way < WAYS; way++) begin
      if (way == victim_way) begin
        expect_not_hot(scoreboard.slotmap.row[0][5][way], "victim choice: the lowest-count row");
      end else begin
        expect_kind(scoreboard.slotmap.row[0][5][way], int'(RSP_HOT), "victim choice: the other rows");
      end
    end
    make_hot('{row_id(0, 5, 1110)}, 6, "victim choice: the promoted row");
    register_write(0, 0, SLICE_CFG_RESET);

    // O1 and O4: write-backs wait on fab_wb_credit; deltas to the leaving
    // row; hot lookups keep their latency meanwhile
    working_set(2, 2, 30, 1200, others);
    make_hot(others, 8, "O4 hot rows");
    fill_set(1, 7, 1300, rows);
    wb_credit_hold = 1'b1;
    for (int index = 0; index < 12; index++) begin
      send_delta(row_id(index % SLICES, 60 + index, 1350), random_delta(0));
    end
    wait_cycles(200);
    promote_against_model(row_id(1, 7, 1310), "O1 promotion", victim_way);
    for (int index = 0; index < 3; index++) begin
      send_delta(scoreboard.slotmap.row[1][7][victim_way], random_delta(0));
    end
    fence();
    for (int beat = 0; beat < 600; beat++) begin
      send_lookup(others[beat % others.size()], tag);
    end
    drain("O4 hot lookups with write-backs blocked", 3000);
    wb_credit_hold = 1'b0;
    drain("O1 write-back released");
    check_rows('{scoreboard.slotmap.row[1][7][victim_way]}, "O1 leaving row after its write");

    // O5: slice 0 ages every 16 lookups and holds its credits meanwhile,
    // while hot lookups rotate over all slices
    register_write(0, 0, 32'h0004_0003);
    for (int beat = 0; beat < 800; beat++) begin
      send_lookup(others[beat % others.size()], tag);
    end
    drain("O5 one slice ageing");
    register_write(0, 0, SLICE_CFG_RESET);
    make_hot(others, 8, "O5 rows after ageing");

    // O2: every staging entry busy with promotions pending
    fill_set(2, 20, 1400, rows);
    fill_set(2, 22, 1420, rows);
    fill_set(2, 24, 1440, rows);
    fill_set(2, 26, 1460, rows);
    fill_set(2, 28, 1480, rows);
    fill_hold = 1'b1;
    wb_credit_hold = 1'b1;
    filler.delete();
    for (int repetition = 0; repetition < 14; repetition++) begin
      for (int set = 20; set < 30; set += 2) begin
        send_lookup(row_id(2, set, 1500), tag);
      end
      for (int index = 0; index < 4; index++) begin
        send_lookup(row_id(2, 40 + index, 1510), tag);
      end
    end
    wait_cycles(400);
    fill_hold = 1'b0;
    wb_credit_hold = 1'b0;
    drain("O2 staging full");
    for (int set = 20; set < 30; set += 2) begin
      filler.push_back(row_id(2, set, 1500));
    end
    make_hot(filler, 8, "O2 rows promoted after the stall");

    // L1: a delta to the victim in the cycles around the eviction decision
    for (int offset = -2; offset <= 2; offset++) begin
      id_t newcomer;
      id_t victim;
      int before;
      logic [15:0] victim_count;
      fill_set(3, 40 + 2 * (offset + 2), 1600 + 10 * (offset + 2), rows);
      newcomer = row_id(3, 40 + 2 * (offset + 2), 1609 + 10 * (offset + 2));
      victim_way = scoreboard.slotmap.victim(3, 40 + 2 * (offset + 2));
      victim = scoreboard.slotmap.row[3][40 + 2 * (offset + 2)][victim_way];
      victim_count = scoreboard.slotmap.victim_count(3, 40 + 2 * (offset + 2));
      before = 0;
      while (scoreboard.sketch.estimate(newcomer) + 16'd2 <= victim_count && before < 64) begin
        lookup_wait(newcomer, kind);
        before++;
      end
      between_edges();
      if (offset < 0) begin
        send_delta(victim, random_delta(0));
        send_lookup(newcomer, tag, -offset);
      end else begin
        send_lookup(newcomer, tag);
        send_delta(victim, random_delta(0), offset);
      end
      wait_tag(tag);
      if (kind_of(tag) == int'(RSP_COLD)) begin
        fail($sformatf("L1 offset %0d: 0x%012h not promoted when its estimate beat the victim", offset,
                       newcomer));
      end
      check_rows('{victim}, $sformatf("L1 delta %0d cycles from the eviction", offset));
    end

    // L2: fills queued, cold deltas to one slice, fabric credits withheld
    rsp_ready_hold = 1'b1;
    for (int index = 0; index < 40; index++) begin
      send_lookup(row_id(index % SLICES, 50 + index, 1700), tag);
    end
    wait_cycles(100);
    req_credit_hold = 1'b1;
    wb_credit_hold = 1'b1;
    for (int index = 0; index < 24; index++) begin
      send_delta(row_id(0, 60 + index, 1710), random_delta(0));
    end
    wait_cycles(300);
    req_credit_hold = 1'b0;
    wb_credit_hold = 1'b0;
    wait_cycles(100);
    rsp_ready_hold = 1'b0;
    drain("L2 fills behind cold deltas");
    begin
      id_t cold_rows [$];
      for (int index = 0; index < 24; index++) begin
        cold_rows.push_back(row_id(0, 60 + index, 1710));
      end
      check_rows(cold_rows, "L2 cold rows");
    end

    // PROMOTE_EN off: no row of that slice is promoted
    register_write(1, 0, 32'h0012_0002);
    for (int repetition = 0; repetition < 6; repetition++) begin
      expect_kind(row_id(1, 90, 1800), int'(RSP_COLD), "PROMOTE_EN off");
    end
    register_write(1, 0, SLICE_CFG_RESET);
    make_hot('{row_id(1, 90, 1800)}, 6, "PROMOTE_EN on again");

    expect_fill_credits("review end");
  endtask

  // RUN: AGEING AND ONE-SLICE TRAFFIC

  task automatic test_ageing();
    id_t phase_rows [2][$];
    id_t rows [$];
    logic [31:0] value;
    int tag;
    int agings;

    // Ageing every 16 lookups: promotions keep following the traffic
    register_write(0, 0, 32'h0004_0003);
    register_write(1, 0, 32'h0004_0003);
    for (int phase = 0; phase < 2; phase++) begin
      for (int slice = 0; slice < 2; slice++) begin
        for (int set = 0; set < 2; set++) begin
          for (int index = 0; index < WAYS; index++) begin
            phase_rows[phase].push_back(row_id(slice, 10 + set, 2000 + 10 * phase + index));
          end
        end
      end
    end
    for (int alternation = 0; alternation < 4; alternation++) begin
      int phase;
      phase = alternation % 2;
      for (int repetition = 0; repetition < 6; repetition++) begin
        foreach (phase_rows[phase][index]) begin
          send_lookup(phase_rows[phase][index], tag);
        end
      end
      drain($sformatf("ageing phase %0d", alternation));
      make_hot(phase_rows[phase], 12, $sformatf("ageing phase %0d", alternation));
    end
    agings = scoreboard.sketch.agings[0] + scoreboard.sketch.agings[1];
    note($sformatf("ageing points in slices 0 and 1: %0d", agings));
    if (agings < 16) begin
      fail($sformatf("ageing run passed only %0d ageing points", agings));
    end
    register_write(0, 0, SLICE_CFG_RESET);
    register_write(1, 0, SLICE_CFG_RESET);

    // One row looked up back to back for 4,000 cycles, with promotions
    // pending in the same slice
    register_write(2, 1, 32'd0);
    rows.delete();
    for (int beat = 0; beat < 4000; beat++) begin
      send_lookup(row_id(2, 70, 2100), tag);
      if (beat % 64 == 32) begin
        rows.push_back(row_id(2, 71 + beat / 64, 2110));
        send_lookup(rows[rows.size() - 1], tag);
      end
    end
    drain("one slice every cycle", 40000);
    make_hot(rows, 6, "rows promoted beside one busy row");
    register_read(2, 1, value);
    if (int'(value[15:0]) != rows.size() + 1) begin
      fail($sformatf("one slice every cycle: SLICE_STATS counts %0d installs, expected %0d", value[15:0],
                     rows.size() + 1));
    end

    // Four lookups to one slice back to back on different sets, with
    // deltas to the same slice: no slot-map update or install lost
    begin
      id_t sets [WAYS][$];
      id_t newcomers [$];
      int victim_ways [WAYS];
      register_write(3, 0, 32'h0012_0001);
      for (int set = 0; set < WAYS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          sets[set].push_back(row_id(3, 90 + set, 2200 + way));
        end
      end
      for (int way = 0; way < WAYS; way++) begin
        id_t group [$];
        for (int set = 0; set < WAYS; set++) begin
          group.push_back(sets[set][way]);
        end
        make_hot(group, 8, "back-to-back installs");
      end
      for (int way = 0; way < WAYS; way++) begin
        for (int repetition = 0; repetition < 3 * (WAYS - 1 - way); repetition++) begin
          for (int set = 0; set < WAYS; set++) begin
            send_lookup(sets[set][way], tag);
            send_delta(sets[set][(way + 1) % WAYS], random_delta(0));
          end
        end
      end
      drain("back-to-back count updates");
      for (int set = 0; set < WAYS; set++) begin
        victim_ways[set] = scoreboard.slotmap.victim(3, 90 + set);
        newcomers.push_back(row_id(3, 90 + set, 2290));
      end
      for (int repetition = 0; repetition < 24; repetition++) begin
        for (int set = 0; set < WAYS; set++) begin
          send_lookup(newcomers[set], tag);
          send_delta(sets[set][0], random_delta(0));
        end
        drain("back-to-back promotions", 5000);
      end
      make_hot(newcomers, 6, "back-to-back newcomers");
      for (int set = 0; set < WAYS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (way == victim_ways[set]) begin
            expect_not_hot(sets[set][way], "back-to-back: the model's victim");
          end else begin
            expect_kind(sets[set][way], int'(RSP_HOT), "back-to-back: rows the model keeps");
          end
        end
      end
      register_write(3, 0, SLICE_CFG_RESET);
      for (int set = 0; set < WAYS; set++) begin
        foreach (sets[set][index]) begin
          rows.push_back(sets[set][index]);
        end
      end
      check_rows(rows, "back-to-back rows");
    end
    expect_fill_credits("ageing end");
  endtask

  // RUN: PROTOCOL MODEL COUNTEREXAMPLES

  task automatic test_protocol();
    fence();
  endtask

endmodule
