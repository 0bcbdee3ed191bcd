`timescale 1ns/1ps
// Test sequences of the engine testbench.
package ete_tests_pkg;

  import ete_pkg::*;
  import ete_model_pkg::*;
  import ete_tb_pkg::*;
  import ete_scoreboard_pkg::*;
  import ete_revision_pkg::*;

  localparam real FCLK_PERIOD_NS = 0.909;
  localparam int RESET_CYCLES = 16;
  localparam int SLICE_CLEAR_CYCLES = 300;
  localparam int FILL_CREDITS = 64;
  localparam int BF16_VECTORS = 12000;
  localparam string BF16_VECTOR_FILE = "tests/cases/bf16_add.hex";

  // Sequences are class methods so that the simulator compiles each once
  // instead of expanding it at every call.
  class ete_tests;

    virtual ete_tb_if vif;
    int seed;
    logic [63:0] salt;
    int lanes;

    function new(input virtual ete_tb_if bus, input int run_seed);
      vif = bus;
      seed = run_seed;
      salt = mix64(64'(run_seed) ^ 64'h5ab1_0e7e);
      lanes = DEFAULT_LANES;
    endfunction

    // CLOCK HELPERS

    task wait_cycles(input int count);
      repeat (count) @(posedge vif.clk);
    endtask

    // Off the clock edges, so that no edge races a reset edge
    task between_edges();
      @(posedge vif.clk);
      #(vif.clk_period / 4.0);
    endtask

    // RESETS
    // A reset is held for the minimum length: 16 cycles of each clock.

    task hold_reset();
      real longest;
      longest = (vif.clk_period > FCLK_PERIOD_NS) ? vif.clk_period : FCLK_PERIOD_NS;
      fork
        repeat (RESET_CYCLES) @(posedge vif.clk);
        repeat (RESET_CYCLES) @(posedge vif.fclk);
        #(RESET_CYCLES * longest);
      join
      #0.05;
    endtask

    task power_up_reset();
      vif.rst_n = 1'b0;
      vif.frst_n = 1'b0;
      fork
        begin
          repeat (2) @(posedge vif.clk);
          repeat (2) @(posedge vif.fclk);
          checks_enabled = 1'b1;
        end
        hold_reset();
      join
      vif.rst_n = 1'b1;
      vif.frst_n = 1'b1;
      scoreboard.core_reset_released();
      expect_ready("power-up reset");
      design_reset_done = 1'b1;
    endtask

    task assert_core();
      vif.rst_n = 1'b0;
      scoreboard.core_reset_asserted();
    endtask

    task release_core();
      vif.rst_n = 1'b1;
      scoreboard.core_reset_released();
    endtask

    task assert_fabric();
      vif.frst_n = 1'b0;
      scoreboard.fabric_reset_asserted();
    endtask

    // Deltas accepted shortly after the fabric reset may still have met it
    task release_fabric();
      vif.frst_n = 1'b1;
      fork
        begin
          repeat (64) @(posedge vif.clk);
          scoreboard.fabric_window_closed();
        end
      join_none
    endtask

    task core_reset();
      assert_core();
      hold_reset();
      release_core();
    endtask

    task fabric_reset();
      assert_fabric();
      hold_reset();
      release_fabric();
    endtask

    task both_reset();
      assert_core();
      assert_fabric();
      hold_reset();
      release_core();
      release_fabric();
    endtask

    // Both ready outputs must rise within the slice clearing time
    task expect_ready(input string after);
      bit lookup_seen;
      bit delta_seen;
      lookup_seen = 1'b0;
      delta_seen = 1'b0;
      for (int waited = 0; waited <= SLICE_CLEAR_CYCLES + 4; waited++) begin
        @(posedge vif.clk);
        lookup_seen |= (lookup_ready_seen === 1'b1);
        delta_seen |= (delta_ready_seen === 1'b1);
        if (lookup_seen && delta_seen) begin
          return;
        end
      end
      fail($sformatf("after %s: pu_lk_ready %s and pu_gd_ready %s high within %0d cycles of rst_n rising",
                     after, lookup_seen ? "was" : "was not", delta_seen ? "was" : "was not",
                     SLICE_CLEAR_CYCLES));
    endtask

    // STIMULUS

    function id_t row_id(input int slice, input int set, input int index);
      return make_id(slice, set, salt ^ {16'd0, 16'(slice), 16'(set), 16'(index)});
    endfunction

    function id_t config_body(input bit write, input int target, input int address, input logic [31:0] data);
      id_t body;
      body = '0;
      body[CFG_WRITE_BIT] = write;
      body[CFG_TARGET_LSB +: 3] = 3'(target);
      body[CFG_ADDRESS_LSB +: 4] = 4'(address);
      body[31:0] = data;
      return body;
    endfunction

    // Waits for a tag when all 4,096 are in use
    task take_tag(output int tag);
      int waited;
      waited = 0;
      tag = allocate_tag();
      while (tag < 0 && waited < 20000) begin
        @(posedge vif.clk);
        waited++;
        tag = allocate_tag();
      end
      if (tag < 0) begin
        fail("no tag came free within 20,000 cycles");
      end
    endtask

    task send_lookup(input id_t id, output int tag, input int gap = 0);
      lookup_item_t item;
      take_tag(tag);
      if (tag < 0) begin
        return;
      end
      scoreboard.last_kind.delete(tag);
      item.cfg = 1'b0;
      item.id = id;
      item.tag = 12'(tag);
      item.gap = gap;
      lookup_queue.push_back(item);
    endtask

    task send_config(input bit write, input int target, input int address, input logic [31:0] data,
                     output int tag);
      lookup_item_t item;
      take_tag(tag);
      if (tag < 0) begin
        return;
      end
      scoreboard.last_kind.delete(tag);
      item.cfg = 1'b1;
      item.id = config_body(write, target, address, data);
      item.tag = 12'(tag);
      item.gap = 0;
      lookup_queue.push_back(item);
    endtask

    task send_delta(input id_t id, input row_t data, input int gap = 0);
      delta_item_t item;
      item.id = id;
      item.data = data;
      item.gap = gap;
      delta_queue.push_back(item);
    endtask

    task wait_tag(input int tag, input int timeout = 20000);
      int waited;
      waited = 0;
      while (tag >= 0 && tag_busy[tag] && waited < timeout) begin
        @(posedge vif.clk);
        waited++;
      end
      if (tag >= 0 && tag_busy[tag]) begin
        fail($sformatf("no response for tag %0d within %0d cycles", tag, timeout));
      end
    endtask

    function int kind_of(input int tag);
      if (scoreboard.last_kind.exists(tag)) begin
        return scoreboard.last_kind[tag];
      end
      return -1;
    endfunction

    task lookup_wait(input id_t id, output int kind);
      int tag;
      send_lookup(id, tag);
      wait_tag(tag);
      kind = kind_of(tag);
    endtask

    task register_access(input bit write, input int target, input int address, input logic [31:0] data,
                         output logic [31:0] value);
      int tag;
      send_config(write, target, address, data, tag);
      wait_tag(tag);
      value = 32'hdead_beef;
      if (scoreboard.last_register.exists(tag)) begin
        value = scoreboard.last_register[tag];
      end
    endtask

    task register_read(input int target, input int address, output logic [31:0] value);
      register_access(1'b0, target, address, 32'd0, value);
    endtask

    task register_write(input int target, input int address, input logic [31:0] data);
      logic [31:0] value;
      register_access(1'b1, target, address, data, value);
    endtask

    // A configuration read orders every earlier delta before later lookups
    task fence();
      logic [31:0] value;
      register_read(int'(CFG_TARGET_ENGINE), 0, value);
    endtask

    function bit busy();
      return lookup_queue.size() > 0 || delta_queue.size() > 0 || lookup_showing || delta_showing
             || scoreboard.pending.size() > 0 || adapter_reads_waiting > 0;
    endfunction

    // Every beat taken and answered and every read filled, then a settling time
    task drain(input string what, input int timeout = 30000);
      int waited;
      waited = 0;
      while (busy() && waited < timeout) begin
        @(posedge vif.clk);
        waited++;
      end
      if (busy()) begin
        fail($sformatf("%s: not drained after %0d cycles: %0d lookups and %0d deltas waiting, %0d beats outstanding, %0d reads at the adapter, pu_lk_ready %b, pu_gd_ready %b",
                       what, timeout, lookup_queue.size() + int'(lookup_showing),
                       delta_queue.size() + int'(delta_showing), scoreboard.pending.size(),
                       adapter_reads_waiting, lookup_ready_seen, delta_ready_seen));
        foreach (scoreboard.pending[tag]) begin
          note($sformatf("  outstanding tag %0d: %s 0x%012h accepted at cycle %0d", tag,
                         scoreboard.pending[tag].cfg ? "packet" : "lookup", scoreboard.pending[tag].id,
                         scoreboard.pending[tag].accept_cycle));
        end
      end
      wait_cycles(80);
    endtask

    // With no read outstanding the adapter must hold every fill credit
    task expect_fill_credits(input string what);
      int waited;
      waited = 0;
      while (adapter_fill_credits != FILL_CREDITS && waited < 400) begin
        @(posedge vif.fclk);
        waited++;
      end
      if (adapter_fill_credits != FILL_CREDITS) begin
        fail($sformatf("%s: the adapter holds %0d fill credits when idle, expected %0d", what,
                       adapter_fill_credits, FILL_CREDITS));
      end
    endtask

    task release_holds();
      rsp_ready_hold = 1'b0;
      rsp_ready_percent = 100;
      req_credit_hold = 1'b0;
      wb_credit_hold = 1'b0;
      fill_hold = 1'b0;
      lookup_gap_percent = 0;
      delta_gap_percent = 0;
    endtask

    // Looks each row up, round after round, until every one answers hot
    task make_hot(input id_t ids [$], input int rounds, input string what);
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

    task expect_kind(input id_t id, input int expected, input string what);
      int kind;
      lookup_wait(id, kind);
      if (kind != expected) begin
        fail($sformatf("%s: lookup of 0x%012h answered with kind %0d, expected %0d", what, id, kind,
                       expected));
      end
    endtask

    task expect_not_hot(input id_t id, input string what);
      int kind;
      lookup_wait(id, kind);
      if (kind == int'(RSP_HOT)) begin
        fail($sformatf("%s: lookup of 0x%012h answered hot", what, id));
      end
    endtask

    // One lookup of each row after a fence: every delta must be in its row.
    // Deltas still queued are taken first, because one accepted at the
    // fence's own edge counts after it.
    task check_rows(input id_t ids [$], input string what);
      int waited;
      waited = 0;
      while ((delta_queue.size() > 0 || delta_showing) && waited < 5000) begin
        @(posedge vif.clk);
        waited++;
      end
      @(posedge vif.clk);
      fence();
      foreach (ids[index]) begin
        int tag;
        send_lookup(ids[index], tag);
      end
      drain(what);
    endtask

    // RANDOM TRAFFIC

    task random_config();
      int tag;
      int slice;
      logic [31:0] value;
      slice = $urandom_range(0, SLICES - 1);
      case ($urandom_range(0, 9))
        0, 1, 2: send_config(1'b0, $urandom_range(0, 7), $urandom_range(0, 3), 32'd0, tag);
        3: begin
          value = 32'h0000_0001;
          value[SLICE_CFG_AGE_EN] = 1'($urandom);
          value[SLICE_CFG_AGE_SHIFT_LSB +: 5] = 5'($urandom_range(6, 9));
          send_config(1'b1, slice, 0, value, tag);
        end
        4: send_config(1'b1, slice, 0, cfg_reset(), tag);
        5: send_config(1'b1, slice, 1, 32'd0, tag);
        6: send_config(1'b1, int'(CFG_TARGET_ENGINE), 1, 32'd0, tag);
        7: send_config(1'b1, $urandom_range(5, 7), $urandom_range(0, 15), $urandom, tag);
        default: send_config(1'b0, slice, 0, 32'd0, tag);
      endcase
    endtask

    // Lookups favour the front of the pool, so that its rows compete for
    // the ways of their sets
    task traffic(input int cycles, input id_t pool [$], input id_t cold_pool [$], input int config_permille,
                 input int delta_percent, input int special_percent);
      repeat (cycles) begin
        @(posedge vif.clk);
        if (lookup_queue.size() < 4) begin
          if ($urandom_range(0, 999) < config_permille) begin
            random_config();
          end else begin
            int tag;
            int first;
            int second;
            first = $urandom_range(0, pool.size() - 1);
            second = $urandom_range(0, pool.size() - 1);
            if (cold_pool.size() > 0 && $urandom_range(0, 19) == 0) begin
              send_lookup(cold_pool[$urandom_range(0, cold_pool.size() - 1)], tag);
            end else begin
              send_lookup(pool[(first < second) ? first : second], tag);
            end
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
    endtask

    // Back-pressure on every port, in random windows
    task pressure(input int cycles, input int ready_percent);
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

    // Rows of the given sets in every slice, the slice changing fastest
    function void working_set(input int sets, input int rows_per_set, input int set_base, input int index_base,
                              ref id_t ids [$]);
      for (int index = 0; index < rows_per_set; index++) begin
        for (int set = 0; set < sets; set++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            ids.push_back(row_id(slice, set_base + set, index_base + index));
          end
        end
      end
    endfunction

    function void append(ref id_t ids [$], input id_t more [$]);
      foreach (more[index]) begin
        ids.push_back(more[index]);
      end
    endfunction

    // Rate of deltas or hot hits per 1,000 cycles in a window
    function int per_kcycle(input longint count, input longint cycles);
      return (cycles > 0) ? int'((count * 1000) / cycles) : 0;
    endfunction

    // A slice moves a row every 32/LANES cycles, and the banks allow 0.75
    // rows per cycle beside hot hits. A window that starts or ends inside a
    // row may lose 1%.
    task expect_rate(input string what, input int seen, input int target);
      if (seen * 100 < target * 99) begin
        fail($sformatf("workload: %s at %0d rows per 1,000 cycles, below the %0d that %0d lanes give", what, seen,
                       target, lanes));
      end
    endtask

    // Deltas offered at every edge, counted over a window after a warm-up.
    // The stream outlasts the window at the target rate.
    localparam int RATE_WARM_UP = 300;
    localparam int RATE_WINDOW = 4000;

    function int delta_stream_length(input int target);
      return (RATE_WARM_UP + RATE_WINDOW) * target / 1000 + 40;
    endfunction

    task delta_stream_rate(input id_t targets [$], input string figure, output int rate);
      longint start_cycle;
      foreach (targets[index]) begin
        send_delta(targets[index], random_delta(0));
      end
      wait_cycles(RATE_WARM_UP);
      scoreboard.open_window();
      start_cycle = cycle;
      wait_cycles(RATE_WINDOW);
      scoreboard.close_window();
      rate = per_kcycle(scoreboard.window_deltas, cycle - start_cycle);
      $display("FIGURE accumulate_%s_per_kcycle %0d", figure, rate);
      if (delta_queue.size() == 0) begin
        fail($sformatf("workload: the stream for accumulate_%s_per_kcycle ran out inside its window", figure));
      end
    endtask

    // MODEL SELF-CHECKS
    // The hash property that the slot map relies on: ID[6:0] follows from
    // the set index and the stored bits.
    task check_hash_constants();
      for (int trial = 0; trial < 256; trial++) begin
        id_t id;
        id_t rebuilt;
        logic [6:0] set;
        id = {$urandom, $urandom} & 48'hffff_ffff_ffff;
        set = hash_set(id);
        rebuilt = {id[47:7], 7'd0};
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          rebuilt[bit_index] = set[bit_index] ^ (^(rebuilt & HASH_SET[bit_index]));
        end
        if (rebuilt != id) begin
          fail($sformatf("row 0x%012h cannot be rebuilt from set %0d and its stored bits", id, set));
          return;
        end
      end
    endtask

    // BF16 sums against vectors computed outside the testbench
    task check_bf16_model();
      logic [47:0] vectors [BF16_VECTORS];
      int wrong;
      // All ones is no vector (NaN plus NaN gives 0x7fc0), so it marks a
      // line that the file did not fill, in two-state simulation too
      for (int index = 0; index < BF16_VECTORS; index++) begin
        vectors[index] = '1;
      end
      $readmemh(BF16_VECTOR_FILE, vectors);
      wrong = 0;
      for (int index = 0; index < BF16_VECTORS; index++) begin
        logic [15:0] sum;
        if ($isunknown(vectors[index]) || vectors[index] == '1) begin
          fail($sformatf("BF16 vector %0d missing from %s", index, BF16_VECTOR_FILE));
          return;
        end
        sum = bf16_add(vectors[index][47:32], vectors[index][31:16]);
        if (sum !== vectors[index][15:0]) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("model: 0x%04h + 0x%04h gives 0x%04h, vector 0x%04h", vectors[index][47:32],
                           vectors[index][31:16], sum, vectors[index][15:0]));
          end
        end
      end
    endtask

    // RUN: WORKLOAD

    task test_workload();
      id_t hot_rows [$];
      id_t by_slice [SLICES][$];
      logic [31:0] value;
      int installed;
      longint start_cycle;
      longint window;
      id_t repeated [$];
      int rate;
      int one_row_target;
      int spread_target;

      register_read(int'(CFG_TARGET_ENGINE), 0, value);
      lanes = int'(value[7:0]);
      $display("FIGURE lanes %0d", lanes);
      one_row_target = (lanes * 1000 / 32 < 500) ? lanes * 1000 / 32 : 500;
      spread_target = (4 * lanes * 1000 / 32 < 1000) ? 4 * lanes * 1000 / 32 : 1000;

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
        fail($sformatf("workload warm-up: SLICE_STATS counts %0d installs, expected %0d", installed,
                       hot_rows.size()));
      end

      // Lookups every cycle, rotating over the slices, with a delta beside
      // each one
      scoreboard.latency_rule = LATENCY_EXACT;
      for (int beat = 0; beat < 2400; beat++) begin
        int tag;
        int slice;
        slice = beat % SLICES;
        send_lookup(by_slice[slice][(beat / SLICES) % 16], tag);
        send_delta(by_slice[(beat + 1) % SLICES][(beat / SLICES + 5) % 16], random_delta(0));
      end
      wait_cycles(300);
      scoreboard.open_window();
      start_cycle = cycle;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      wait_cycles(1800);
      window = cycle - start_cycle;
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      scoreboard.close_window();
      $display("FIGURE hot_hits_per_kcycle %0d", per_kcycle(scoreboard.window_hot, window));
      $display("FIGURE hot_hit_latency_max %0d", scoreboard.window_latency_max);
      $display("FIGURE accumulate_alongside_per_kcycle %0d", per_kcycle(scoreboard.window_deltas, window));
      expect_rate("deltas beside lookups over four slices", per_kcycle(scoreboard.window_deltas, window),
                  (4 * lanes * 1000 / 32 < 1000) ? 4 * lanes * 1000 / 32 : 1000);
      if (per_kcycle(scoreboard.window_lookups, window) < 990) begin
        fail($sformatf("workload: %0d lookups taken in %0d cycles of steady state, expected one per cycle",
                       scoreboard.window_lookups, window));
      end
      if (scoreboard.window_hot + 16 < scoreboard.window_lookups) begin
        fail($sformatf("workload: %0d lookups taken in the window but only %0d hot responses",
                       scoreboard.window_lookups, scoreboard.window_hot));
      end
      drain("workload steady state");
      scoreboard.latency_rule = LATENCY_AT_LEAST;

      // Burst into slice 0 alone, consecutive deltas in neighbouring sets,
      // so in alternating banks
      for (int beat = 0; beat < 900; beat++) begin
        send_delta(by_slice[0][(beat % 8) + 8 * ((beat / 8) % 2)], random_delta(0));
      end
      wait_cycles(100);
      scoreboard.open_window();
      start_cycle = cycle;
      wait_cycles(600);
      window = cycle - start_cycle;
      scoreboard.close_window();
      $display("FIGURE accumulate_burst_per_kcycle %0d", per_kcycle(scoreboard.window_deltas, window));
      expect_rate("delta burst into one slice", per_kcycle(scoreboard.window_deltas, window), lanes * 1000 / 32);
      drain("workload burst");

      // Deltas that repeat rows. One row can use only its own bank, which
      // gives one access per cycle, so at most 500 above 16 lanes.
      repeated = {};
      for (int beat = 0; beat < delta_stream_length(one_row_target); beat++) begin
        repeated.push_back(by_slice[0][0]);
      end
      delta_stream_rate(repeated, "one_row", rate);
      expect_rate("deltas to one row of slice 0", rate, one_row_target);
      drain("workload one row");

      // Two rows of slice 0 in turn, one in each bank
      repeated = {};
      for (int beat = 0; beat < delta_stream_length(lanes * 1000 / 32); beat++) begin
        repeated.push_back(by_slice[0][beat % 2]);
      end
      delta_stream_rate(repeated, "two_rows", rate);
      expect_rate("deltas to two rows of slice 0 in turn", rate, lanes * 1000 / 32);
      drain("workload two rows");

      // In turn over the four slices, each delta to one of four hot rows of
      // its slice at random
      repeated = {};
      for (int beat = 0; beat < delta_stream_length(spread_target); beat++) begin
        repeated.push_back(by_slice[beat % SLICES][$urandom_range(0, 3)]);
      end
      delta_stream_rate(repeated, "repeated_rows", rate);
      expect_rate("deltas over four slices to four rows each at random", rate, spread_target);
      drain("workload repeated rows");

      // Mixed traffic in slice 0: one row looked up at the slice's highest
      // rate, deltas to rows of both banks beside it
      scoreboard.latency_rule = LATENCY_SAME_SLICE;
      for (int beat = 0; beat < 900; beat++) begin
        int tag;
        send_lookup(by_slice[0][0], tag);
        send_delta(by_slice[0][1 + (beat % 7) + 8 * ((beat / 7) % 2)], random_delta(0));
      end
      wait_cycles(100);
      scoreboard.open_window();
      start_cycle = cycle;
      wait_cycles(600);
      window = cycle - start_cycle;
      scoreboard.close_window();
      $display("FIGURE accumulate_mixed_per_kcycle %0d", per_kcycle(scoreboard.window_deltas, window));
      expect_rate("deltas beside hot hits in one slice", per_kcycle(scoreboard.window_deltas, window),
                  (lanes <= 24) ? lanes * 1000 / 32 : 750);
      $display("FIGURE slice_lookups_per_kcycle %0d", per_kcycle(scoreboard.window_lookups, window));
      drain("workload mixed");
      scoreboard.latency_rule = LATENCY_AT_LEAST;

      check_rows(hot_rows, "workload final rows");
      if (scoreboard.responses[1] + scoreboard.responses[2] > longint'(hot_rows.size() * 8)) begin
        fail("workload: lookups of hot rows answered from staging or the fabric after warm-up");
      end
      expect_fill_credits("workload end");
    endtask

    // RUN: MIXED

    task test_mixed();
      id_t pool [$];
      id_t cold_pool [$];
      int ready_percent;

      // Six rows compete for the four ways of each of three sets per slice
      working_set(3, 6, 8 + 3 * seed, 0, pool);
      pool.shuffle();
      for (int index = 0; index < 16; index++) begin
        cold_pool.push_back(row_id(index % SLICES, 40 + index, 100));
      end
      ready_percent = (seed % 3 == 1) ? 70 : (seed % 3 == 2) ? 40 : 20;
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
      append(pool, cold_pool);
      check_rows(pool, "mixed final rows");
      expect_fill_credits("mixed end");
    endtask

    // RUN: RESETS

    // FABRIC_STATUS never leaves out a lost write, and may count up to two
    // commands that left just before the fabric reset
    function bit lost_count_fits(input int counted, input int lost);
      return counted >= lost && counted <= lost + 2;
    endfunction

    task set_promotion(input bit enable);
      logic [31:0] value;
      for (int slice = 0; slice < SLICES; slice++) begin
        value = scoreboard.slice_cfg[slice];
        value[SLICE_CFG_PROMOTE_EN] = enable;
        register_write(slice, 0, value);
      end
    endtask

    task test_resets();
      id_t pool [$];
      id_t cold_pool [$];
      id_t rows [$];
      logic [31:0] value;
      int tag;
      int reads_before;
      int accumulates_before;
      int forgiven_before;

      working_set(2, 6, 20, 0, pool);
      for (int index = 0; index < 8; index++) begin
        cold_pool.push_back(row_id(index % SLICES, 50 + index, 200));
      end
      fill_latency_min = 4;
      fill_latency_max = 40;

      // Each reset alone and both together, in mid-traffic, with a lookup
      // and a delta waiting for the first cycle after the reset
      note("resets: each reset in mid-traffic");
      for (int which = 0; which < 3; which++) begin
        string name;
        name = (which == 0) ? "rst_n alone" : (which == 1) ? "frst_n alone" : "both resets";
        fork
          traffic(500, pool, cold_pool, 10, 50, 0);
          pressure(500, 60);
          begin
            wait_cycles(300 + which * 17);
            between_edges();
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
        release_holds();
        drain(name);
        check_rows(pool, {name, ": rows afterwards"});
        expect_fill_credits(name);
      end

      // rst_n alone while fills cross, then more cold reads than there are
      // fill credits: every credit of a dropped fill must come back
      note("resets: rst_n during fills");
      for (int repetition = 0; repetition < 3; repetition++) begin
        set_promotion(1'b0);
        rsp_ready_hold = 1'b1;
        fill_hold = 1'b1;
        for (int index = 0; index < 24; index++) begin
          send_lookup(row_id(index % SLICES, 60 + index, 300 + repetition), tag);
        end
        wait_cycles(200);
        fill_hold = 1'b0;
        repeat (6 + 5 * repetition) @(posedge vif.fclk);
        #0.05;
        core_reset();
        rsp_ready_hold = 1'b0;
        expect_ready("rst_n during fills");
        drain("rst_n during fills");
        expect_fill_credits("rst_n during fills");
      end
      set_promotion(1'b0);
      fill_latency_min = 1;
      fill_latency_max = 2;
      for (int index = 0; index < 96; index++) begin
        send_lookup(row_id(index % SLICES, index % 128, 400), tag);
      end
      drain("cold reads after rst_n during fills");
      expect_fill_credits("cold reads after rst_n during fills");
      set_promotion(1'b1);
      fill_latency_min = 4;
      fill_latency_max = 40;

      // frst_n alone with cold reads outstanding and new reads after it
      note("resets: frst_n with reads");
      register_write(int'(CFG_TARGET_ENGINE), 1, 32'd0);
      set_promotion(1'b0);
      fill_hold = 1'b1;
      reads_before = adapter_reads_discarded;
      for (int index = 0; index < 6; index++) begin
        send_lookup(row_id(index % SLICES, 70 + index, 500), tag);
      end
      while (adapter_reads_waiting < 6) begin
        @(posedge vif.clk);
      end
      between_edges();
      fabric_reset();
      fill_hold = 1'b0;
      for (int index = 0; index < 4; index++) begin
        send_lookup(row_id(index % SLICES, 76 + index, 500), tag);
      end
      drain("frst_n with reads outstanding");
      register_read(int'(CFG_TARGET_ENGINE), 1, value);
      if (int'(value[31:16]) < adapter_reads_discarded - reads_before || value[15:0] != 16'd0) begin
        fail($sformatf("FABRIC_STATUS 0x%08h after frst_n with %0d reads dropped by the adapter, expected at least as many reads sent again and no writes lost",
                       value, adapter_reads_discarded - reads_before));
      end

      // A read is sent again only if its fill was lost at the adapter or in
      // the fill FIFO, which holds 64 rows
      if (int'(value[31:16]) > adapter_reads_discarded - reads_before + FILL_CREDITS) begin
        fail($sformatf("FABRIC_STATUS counts %0d reads sent again after frst_n with %0d reads dropped by the adapter and a fill FIFO of %0d rows",
                       value[31:16], adapter_reads_discarded - reads_before, FILL_CREDITS));
      end
      register_access(1'b1, int'(CFG_TARGET_ENGINE), 1, 32'd0, value);
      if (value != 32'd0) begin
        fail($sformatf("FABRIC_STATUS reads 0x%08h after a write, expected 0", value));
      end
      wait_cycles(40);
      register_read(int'(CFG_TARGET_ENGINE), 1, value);
      if (value != 32'd0) begin
        fail($sformatf("FABRIC_STATUS reads 0x%08h 40 cycles after it was cleared with no fabric reset, expected 0", value));
      end
      expect_fill_credits("frst_n with reads outstanding");
      set_promotion(1'b1);

      // An adapter with two slots of each kind: after frst_n it grants both
      // credits at once, and the engine must keep every one of them
      note("resets: frst_n with a two-slot adapter");
      req_slots = 2;
      wb_slots = 2;
      between_edges();
      fabric_reset();
      rows.delete();
      for (int index = 0; index < 8; index++) begin
        rows.push_back(row_id(index % SLICES, 40 + index, 550));
        send_lookup(rows[index], tag);
        send_delta(rows[index], random_delta(0));
      end
      drain("frst_n with a two-slot adapter", 4000);
      req_slots = 16;
      wb_slots = 8;
      between_edges();
      fabric_reset();
      drain("frst_n back to a full adapter");
      check_rows(rows, "rows after a two-slot adapter");

      // frst_n alone with promotions outstanding
      note("resets: frst_n with promotions");
      fill_hold = 1'b1;
      for (int index = 0; index < 12; index++) begin
        send_lookup(row_id(index % SLICES, 80 + index, 600), tag);
        rows.push_back(row_id(index % SLICES, 80 + index, 600));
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
      make_hot(rows, 6, "rows promoted across frst_n");
      register_write(int'(CFG_TARGET_ENGINE), 1, 32'd0);

      // frst_n alone with accumulates in flight: each one is either
      // executed by the fabric or counted as lost
      note("resets: frst_n with accumulates");
      rows.delete();
      wb_credit_hold = 1'b1;
      req_credit_hold = 1'b1;
      accumulates_before = adapter_accumulates;
      forgiven_before = scoreboard.forgiven_rows;
      for (int index = 0; index < 12; index++) begin
        rows.push_back(row_id(index % SLICES, 90 + index, 700));
        send_delta(rows[index], random_delta(0));
      end
      wait_cycles(150);
      between_edges();
      fabric_reset();
      wb_credit_hold = 1'b0;
      req_credit_hold = 1'b0;
      drain("frst_n with accumulates outstanding");
      register_read(int'(CFG_TARGET_ENGINE), 1, value);
      note($sformatf("FABRIC_STATUS 0x%08h after frst_n with accumulates outstanding", value));
      if (!lost_count_fits(int'(value[15:0]), 12 - (adapter_accumulates - accumulates_before))) begin
        fail($sformatf("FABRIC_STATUS counts %0d lost writes and the fabric executed %0d accumulates, of 12 sent",
                       value[15:0], adapter_accumulates - accumulates_before));
      end
      check_rows(rows, "rows after accumulates met frst_n");
      if (scoreboard.forgiven_rows - forgiven_before > int'(value[15:0])) begin
        fail($sformatf("%0d rows lost deltas to frst_n, but FABRIC_STATUS counts %0d lost writes",
                       scoreboard.forgiven_rows - forgiven_before, value[15:0]));
      end

      // An idle engine grants its 64 fill credits one per fclk cycle once
      // its fabric side leaves reset, three edges after frst_n rises
      note("resets: fill credits after frst_n");
      begin
        int edges;
        drain("before the fill credit count");
        between_edges();
        fabric_reset();
        edges = 0;
        while (adapter_fill_credits < FILL_CREDITS && edges < 200) begin
          @(posedge vif.fclk);
          edges++;
        end
        if (edges > FILL_CREDITS + 6) begin
          fail($sformatf("64 fill credits took %0d fclk cycles after frst_n rose, expected one per cycle", edges));
        end
      end

      // With test_mode high the resets are held inactive inside the
      // engine: a hot row stays hot and a written register keeps its value
      note("resets: test_mode holds the resets off");
      begin
        id_t row;
        logic [31:0] held;
        row = row_id(3, 110, 560);
        make_hot('{row}, 8, "test_mode row");
        register_write(3, 0, 32'h0010_0003);
        drain("before test_mode");
        // Only rst_n falls, since frst_n would also reset the adapter
        between_edges();
        vif.test_mode = 1'b1;
        resets_held_off = 1'b1;
        wait_cycles(4);
        #(vif.clk_period / 4.0);
        vif.rst_n = 1'b0;
        hold_reset();
        vif.rst_n = 1'b1;
        wait_cycles(8);
        #(vif.clk_period / 4.0);
        vif.test_mode = 1'b0;
        resets_held_off = 1'b0;
        wait_cycles(8);
        register_read(3, 0, held);
        if (held != 32'h0010_0003) begin
          fail($sformatf("SLICE_CFG of slice 3 reads 0x%08h after resets with test_mode high, expected 0x00100003",
                         held));
        end
        expect_kind(row, int'(RSP_HOT), "row looked up after resets with test_mode high");
        register_write(3, 0, cfg_reset());
      end

      // Both resets at the minimum length, in mid-traffic with fills moving
      note("resets: both at the minimum length");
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

      // rst_n while slice 0 halves its counts: every row is cold afterwards
      note("resets: rst_n while a slice ages");
      begin
        longint taken;
        int quiet_cycles;
        rows.delete();
        between_edges();
        core_reset();
        expect_ready("rst_n before ageing");
        for (int index = 0; index < 32; index++) begin
          rows.push_back(row_id(0, 4 * index + index % 4, 720));
        end
        make_hot(rows, 8, "rows before ageing");
        register_write(0, 0, 32'h0004_0003);
        for (int beat = 0; beat < 48; beat++) begin
          send_lookup(rows[beat % rows.size()], tag);
        end
        taken = scoreboard.lookups_accepted;
        quiet_cycles = 0;
        while (quiet_cycles < 60 && lookup_queue.size() > 0) begin
          @(posedge vif.clk);
          quiet_cycles = (scoreboard.lookups_accepted == taken) ? quiet_cycles + 1 : 0;
          taken = scoreboard.lookups_accepted;
        end
        if (quiet_cycles < 60) begin
          fail("rst_n while a slice ages: slice 0 took 48 lookups with AGE_SHIFT 4 and never paused");
        end
        // Lookups still queued are dropped, so that none promotes a row again
        foreach (lookup_queue[index]) begin
          tag_busy[lookup_queue[index].tag] = 1'b0;
        end
        lookup_queue.delete();
        between_edges();
        core_reset();
        expect_ready("rst_n while a slice ages");
        drain("rst_n while a slice ages");

        // A row answered hot with no staged answer before it fails the
        // promotion evidence check
        check_rows(rows, "rows after rst_n while a slice ages");
      end
    endtask

    // RUN: RESET SWEEP
    // A reference transfer gives the number of clk cycles that a fill or an
    // accumulate takes to cross; the reset then starts in each of them.

    task fill_transfer(input id_t row, input int offset, input int domain, output int length);
      int tag;
      int fills;
      longint start;
      fill_hold = 1'b1;
      send_lookup(row, tag);
      while (adapter_reads_waiting < 1) begin
        @(posedge vif.clk);
      end
      fills = adapter_fills_sent;
      @(posedge vif.fclk);
      fill_hold = 1'b0;
      while (adapter_fills_sent == fills) begin
        @(posedge vif.fclk);
      end
      start = cycle;
      if (offset < 0) begin
        wait_tag(tag);
        length = int'(cycle - start);
        return;
      end
      #(offset * vif.clk_period + 0.05);
      if (domain == 0) begin
        core_reset();
      end else begin
        fabric_reset();
      end
      send_lookup(row, tag);
      length = 0;
    endtask

    task accumulate_transfer(input id_t row, input int offset, input int domain, output int length);
      longint taken;
      int executed;
      longint start;
      taken = scoreboard.deltas_accepted;
      executed = adapter_accumulates;
      between_edges();
      send_delta(row, random_delta(0));
      while (scoreboard.deltas_accepted == taken) begin
        @(posedge vif.clk);
      end
      start = cycle;
      if (offset < 0) begin
        while (adapter_accumulates == executed) begin
          @(posedge vif.clk);
        end
        length = int'(cycle - start);
        return;
      end
      #(offset * vif.clk_period + 0.05);
      if (domain == 0) begin
        core_reset();
      end else begin
        fabric_reset();
      end
      send_delta(row, random_delta(0));
      length = 0;
    endtask

    task test_reset_sweep();
      int fill_length;
      int accumulate_length;
      int unused;
      fill_latency_min = 1;
      fill_latency_max = 1;
      set_promotion(1'b0);
      fill_transfer(row_id(0, 100, 799), -1, 0, fill_length);
      accumulate_transfer(row_id(1, 100, 799), -1, 0, accumulate_length);
      drain("reference transfers");
      $display("FIGURE fill_crossing_cycles %0d", fill_length);
      $display("FIGURE accumulate_crossing_cycles %0d", accumulate_length);
      for (int domain = 0; domain < 2; domain++) begin
        string name;
        name = (domain == 0) ? "rst_n" : "frst_n";

        for (int offset = 0; offset <= fill_length + 1; offset++) begin
          id_t row;
          row = row_id(offset % SLICES, 101 + offset % 20, 800 + domain);
          fill_transfer(row, offset, domain, unused);
          if (domain == 0) begin
            expect_ready($sformatf("%s %0d cycles into a fill", name, offset));
          end
          drain($sformatf("%s %0d cycles into a fill", name, offset));
          expect_fill_credits($sformatf("%s %0d cycles into a fill", name, offset));
          set_promotion(1'b0);
        end

        // The reset meets the read while it waits at the adapter, and the
        // fill comes after the reset ends in each of the first fclk cycles
        for (int offset = 0; offset < 8; offset++) begin
          id_t row;
          int tag;
          int reads;
          row = row_id(offset % SLICES, 121 + offset, 850 + domain);
          fill_hold = 1'b1;
          reads = adapter_reads;
          send_lookup(row, tag);
          while (adapter_reads == reads) begin
            @(posedge vif.clk);
          end
          between_edges();
          if (domain == 0) begin
            core_reset();
          end else begin
            fabric_reset();
          end
          repeat (offset) @(posedge vif.fclk);
          fill_hold = 1'b0;
          send_lookup(row, tag);
          if (domain == 0) begin
            expect_ready($sformatf("%s with a read out, fill %0d cycles after", name, offset));
          end
          drain($sformatf("%s with a read out, fill %0d cycles after", name, offset));
          expect_fill_credits($sformatf("%s with a read out, fill %0d cycles after", name, offset));
          set_promotion(1'b0);
        end

        for (int offset = 0; offset <= accumulate_length + 1; offset++) begin
          id_t row;
          id_t other;
          int executed;
          logic [31:0] status;
          row = row_id(offset % SLICES, 110 + offset % 16, 900 + domain);
          other = row_id((offset + 1) % SLICES, 110 + offset % 16, 950 + domain);
          register_write(int'(CFG_TARGET_ENGINE), 1, 32'd0);
          executed = adapter_accumulates;
          accumulate_transfer(row, offset, domain, unused);
          if (domain == 0) begin
            expect_ready($sformatf("%s %0d cycles into an accumulate", name, offset));
          end
          send_delta(other, random_delta(0));
          send_delta(other, random_delta(0));
          drain($sformatf("%s %0d cycles into an accumulate", name, offset));

          // Four deltas, all cold: each is executed by the fabric or, when
          // it met frst_n in the write-back FIFO, counted as lost
          if (domain == 1) begin
            register_read(int'(CFG_TARGET_ENGINE), 1, status);
            executed = adapter_accumulates - executed;
            if (!lost_count_fits(int'(status[15:0]), 4 - executed)) begin
              fail($sformatf("%s %0d cycles into an accumulate: FABRIC_STATUS counts %0d lost and the fabric executed %0d, of 4 sent",
                             name, offset, status[15:0], executed));
            end
          end
          check_rows('{row, other}, $sformatf("%s %0d cycles into an accumulate", name, offset));
          set_promotion(1'b0);
        end
      end
    endtask

    // RUN: RESETS FROM A RANDOM START
    // The simulator starts the design's registers and memories at random
    // values; every reset is at the minimum length, and the two resets are
    // asserted and released in random order.

    task test_reset_random();
      id_t pool [$];
      id_t cold_pool [$];
      working_set(2, 6, 30, 0, pool);
      for (int index = 0; index < 8; index++) begin
        cold_pool.push_back(row_id(index % SLICES, 60 + index, 1000));
      end
      fill_latency_min = 2;
      fill_latency_max = 30;
      for (int round = 0; round < 8; round++) begin
        int which;
        int length;
        which = $urandom_range(0, 2);
        length = $urandom_range(150, 400);
        fork
          traffic(length + 100, pool, cold_pool, 10, 50, 0);
          pressure(length + 100, 60);
          begin
            int skew;
            // The offset is a whole number of 10 ps, which keeps the reset
            // edge off every edge of both clocks
            wait_cycles(length);
            between_edges();
            #($urandom_range(0, 45) * 0.01);
            skew = $urandom_range(0, 12);
            note($sformatf("reset_random: round %0d, %s, skew %0d", round,
                           (which == 0) ? "rst_n alone" : (which == 1) ? "frst_n alone" : "both", skew));
            case (which)
              0: core_reset();
              1: fabric_reset();
              default: begin
                if ($urandom_range(0, 1) == 0) begin
                  assert_core();
                  wait_cycles(skew);
                  #(vif.clk_period / 4.0);
                  assert_fabric();
                end else begin
                  assert_fabric();
                  wait_cycles(skew);
                  #(vif.clk_period / 4.0);
                  assert_core();
                end
                hold_reset();
                if ($urandom_range(0, 1) == 0) begin
                  release_core();
                  repeat ($urandom_range(0, 12)) @(posedge vif.fclk);
                  #0.05;
                  release_fabric();
                end else begin
                  release_fabric();
                  repeat ($urandom_range(0, 12)) @(posedge vif.fclk);
                  #0.05;
                  release_core();
                end
              end
            endcase
            if (which != 1) begin
              expect_ready($sformatf("random reset %0d", round));
            end
          end
        join
        release_holds();
        drain($sformatf("random reset %0d", round));
        check_rows(pool, $sformatf("rows after random reset %0d", round));
        expect_fill_credits($sformatf("random reset %0d", round));
      end
    endtask

    // RUN: REVIEW CASES

    // Fills one set with four hot rows and looks them up 9, 6, 3 and 0 more
    // times, so that the last is the victim
    task fill_set(input int slice, input int set, input int index_base, ref id_t rows [$]);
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

    // Looks a new row up in a full set until it is promoted. It must be
    // promoted by the first lookup whose estimate is above the victim's
    // count, allowing one lookup for a count update still queued.
    task promote_against_model(input id_t newcomer, input string what, output int victim_way);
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
        if (kind != int'(RSP_COLD) && 17'(estimate) <= scoreboard.promotion_threshold(slice, victim_count)) begin
          fail($sformatf("%s: 0x%012h promoted at estimate %0d, not above the victim's count %0d plus the margin",
                         what, newcomer, estimate, victim_count));
        end
        if (kind == int'(RSP_COLD) && 17'(estimate) > scoreboard.promotion_threshold(slice, victim_count) + 17'd1) begin
          fail($sformatf("%s: 0x%012h still cold at estimate %0d against the victim's count %0d", what,
                         newcomer, estimate, victim_count));
          kind = -1;
        end
      end
    endtask

    // Two rows that share three sketch counters and differ in one bit of the
    // fourth index must keep their counts apart. After many lookups of the
    // first, the second estimates 1 and must stay cold in a full set, for
    // each of the 40 index bits.
    task sketch_independence();
      id_t residents [$];
      int slice;
      int set;
      int pairs;
      slice = 0;
      set = 100;
      note("review: sketch indices");
      fill_set(slice, set, 2150, residents);
      pairs = 0;
      for (int sketch_row = 0; sketch_row < SKETCH_ROWS; sketch_row++) begin
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
          id_t first;
          id_t second;
          logic [9:0] index [4];
          logic [16:0] threshold;
          int lookups;
          int tag;
          int kind;
          int tags [$];
          second = '0;
          for (int attempt = 0; attempt < 16 && second == '0; attempt++) begin
            first = row_id(slice, 101 + (pairs + attempt) % 24, 2200 + 20 * (10 * sketch_row + bit_index) + attempt);
            for (int row = 0; row < SKETCH_ROWS; row++) begin
              index[row] = hash_sketch(first, row);
            end
            index[sketch_row][bit_index] = ~index[sketch_row][bit_index];
            second = solve_id(slice, set, index);
          end
          if (second == '0) begin
            fail($sformatf("sketch indices: no row of set %0d differs from another in bit %0d of index %0d alone",
                           set, bit_index, sketch_row));
            continue;
          end
          threshold = scoreboard.promotion_threshold(slice, scoreboard.slotmap.victim_count(slice, set));
          lookups = int'(threshold) + 1;
          for (int index_lookup = 0; index_lookup < lookups; index_lookup++) begin
            send_lookup(first, tag);
            tags.push_back(tag);
          end
          foreach (tags[index_tag]) begin
            wait_tag(tags[index_tag]);
          end
          if (17'(scoreboard.sketch.estimate(second)) + 17'd1 > threshold) begin
            note($sformatf("sketch indices: row 0x%012h already estimates %0d, pair skipped", second,
                           scoreboard.sketch.estimate(second)));
            continue;
          end
          lookup_wait(second, kind);
          if (kind != int'(RSP_COLD)) begin
            fail($sformatf("sketch indices: 0x%012h, which differs from 0x%012h only in bit %0d of index %0d, answered with kind %0d after %0d lookups of the other",
                           second, first, bit_index, sketch_row, kind, lookups));
          end
          pairs++;
        end
      end
      note($sformatf("sketch indices: %0d pairs checked", pairs));
      if (pairs < 36) begin
        fail($sformatf("sketch indices: only %0d of 40 pairs checked", pairs));
      end
    endtask

    task test_review();
      logic [31:0] value;
      id_t rows [$];
      id_t others [$];
      id_t filler [$];
      id_t victim;
      int kind;
      int tag;
      int victim_way;

      // Registers: reset values, fields, clamping and addresses without a register
      note("review: registers");
      for (int slice = 0; slice < SLICES; slice++) begin
        register_read(slice, 0, value);
        register_read(slice, 1, value);
      end
      register_read(int'(CFG_TARGET_ENGINE), 0, value);
      lanes = int'(value[7:0]);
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
      register_access(1'b1, 1, 0, cfg_reset(), value);

      // BF16 rules in the lanes: crafted deltas into a hot row
      note("review: BF16 rules");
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
        // The row is read after every delta, since the last one makes it
        // all infinities and NaNs
        send_delta(row, crafted);
        check_rows('{row}, "BF16 rules in the lanes, first crafted delta");
        send_delta(row, crafted);
        check_rows('{row}, "BF16 rules in the lanes, second crafted delta");
        for (int index = 0; index < 4; index++) begin
          send_delta(row, random_delta(0));
        end
        check_rows('{row}, "BF16 rules in the lanes, rounded sums");
        send_delta(row, {ROW_ELEMENTS{16'h7f80}});
        check_rows('{row}, "BF16 rules in the lanes, infinities");

        // A second row is cancelled to zero, set to 1.5 x 2^-126 and then
        // brought below 2^-126, where the sum must flush to zero
        row = row_id(2, 5, 1000);
        make_hot('{row}, 8, "BF16 underflow row");
        base = row_initial(row);
        for (int element = 0; element < ROW_ELEMENTS; element++) begin
          crafted[16*element +: 16] = base[16*element +: 16] ^ 16'h8000;
        end
        send_delta(row, crafted);
        send_delta(row, {ROW_ELEMENTS{16'h00c0}});
        check_rows('{row}, "BF16 rules in the lanes, smallest normal");
        for (int element = 0; element < ROW_ELEMENTS; element++) begin
          crafted[16*element +: 16] = (element % 2 == 0) ? 16'h8080 : 16'h80a0;
        end
        send_delta(row, crafted);
        check_rows('{row}, "BF16 rules in the lanes, underflow");
      end

      // Victim choice and promotion threshold, with ageing off
      note("review: victim choice");
      register_write(0, 0, 32'h0012_0001);
      fill_set(0, 5, 1100, rows);
      promote_against_model(row_id(0, 5, 1110), "victim choice", victim_way);
      wait_cycles(40);
      for (int way = 0; way < WAYS; way++) begin
        if (rows[way] == scoreboard.slotmap.row[0][5][victim_way] || scoreboard.leaving.exists(rows[way])) begin
          expect_not_hot(rows[way], "victim choice: the lowest-count row");
        end else begin
          expect_kind(rows[way], int'(RSP_HOT), "victim choice: the other rows");
        end
      end
      make_hot('{row_id(0, 5, 1110)}, 6, "victim choice: the promoted row");
      register_write(0, 0, cfg_reset());

      // O1 and O4: write-backs wait for fab_wb_credit, deltas go to the
      // leaving row, a lookup of it follows the write into the stream, and
      // hot lookups keep their latency meanwhile
      note("review: O1 and O4");
      working_set(2, 2, 30, 1200, others);
      make_hot(others, 8, "O4 hot rows");
      fill_set(1, 7, 1300, rows);
      // The engine spends its last write-data credits on accumulates, so
      // that the victim's write waits at the head of the request stream
      // and the promotion's read has gone ahead of it.
      wb_credit_hold = 1'b1;
      wait_cycles(20);
      begin
        int credits;
        int executed;
        credits = adapter_wb_free + adapter_wb_granted;
        executed = adapter_accumulates;
        for (int index = 0; index < credits; index++) begin
          send_delta(row_id(index % SLICES, 60 + index, 1350), random_delta(0));
        end
        wait_cycles(200);

        // An engine that lost credits leaves accumulates in the stream,
        // which would hold the promotion's read: count what it really
        // holds and start again with that many
        if (adapter_accumulates - executed != credits) begin
          fail($sformatf("O1: only %0d of the %0d write-data credits granted since frst_n rose were used",
                         adapter_accumulates - executed, credits));
          credits = adapter_accumulates - executed;
          wb_credit_hold = 1'b0;
          drain("O1 accumulates");
          wb_credit_hold = 1'b1;
          wait_cycles(20);
          for (int index = 0; index < credits; index++) begin
            send_delta(row_id(index % SLICES, 60 + index, 1351), random_delta(0));
          end
          wait_cycles(200);
        end
      end
      victim = rows[3];
      promote_against_model(row_id(1, 7, 1310), "O1 promotion", victim_way);
      for (int index = 0; index < 3; index++) begin
        send_delta(victim, random_delta(0));
      end
      fence();
      send_lookup(victim, tag);
      scoreboard.latency_rule = LATENCY_TARGET;
      for (int beat = 0; beat < 600; beat++) begin
        int hot_tag;
        send_lookup(others[beat % others.size()], hot_tag);
      end
      while (lookup_queue.size() > 0 || lookup_showing) begin
        @(posedge vif.clk);
      end
      wait_cycles(100);
      scoreboard.latency_rule = LATENCY_AT_LEAST;
      wb_credit_hold = 1'b0;
      drain("O1 write-back released");
      check_rows('{victim}, "O1 leaving row after its write");

      // O5: slice 0 ages every 16 lookups and holds its credits meanwhile,
      // while hot lookups rotate over all slices
      note("review: O5");
      register_write(0, 0, 32'h0004_0003);
      scoreboard.latency_rule = LATENCY_TARGET;
      scoreboard.latency_free_slice = 0;
      for (int beat = 0; beat < 800; beat++) begin
        send_lookup(others[beat % others.size()], tag);
      end
      drain("O5 one slice ageing");
      scoreboard.latency_rule = LATENCY_AT_LEAST;
      scoreboard.latency_free_slice = -1;
      register_write(0, 0, cfg_reset());
      make_hot(others, 8, "O5 rows after ageing");

      // O2: every staging entry busy with promotions pending
      note("review: O2");
      for (int set = 20; set < 30; set += 2) begin
        fill_set(2, set, 1400 + 2 * (set - 20), rows);
      end
      fill_hold = 1'b1;
      wb_credit_hold = 1'b1;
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
      filler.delete();
      for (int set = 20; set < 30; set += 2) begin
        filler.push_back(row_id(2, set, 1500));
      end
      make_hot(filler, 8, "O2 rows promoted after the stall");

      // L1: a delta to the victim in the cycles around the eviction decision
      note("review: L1");
      for (int offset = -2; offset <= 2; offset++) begin
        id_t newcomer;
        int set;
        int lookups_before;
        logic [15:0] victim_count;
        set = 40 + 2 * (offset + 2);
        fill_set(3, set, 1600 + 10 * (offset + 2), rows);
        newcomer = row_id(3, set, 1609 + 10 * (offset + 2));
        victim_way = scoreboard.slotmap.victim(3, set);
        victim = scoreboard.slotmap.row[3][set][victim_way];
        victim_count = scoreboard.slotmap.victim_count(3, set);
        lookups_before = 0;
        while (17'(scoreboard.sketch.estimate(newcomer)) + 17'd1 <= scoreboard.promotion_threshold(3, victim_count)
               && lookups_before < 64) begin
          lookup_wait(newcomer, kind);
          lookups_before++;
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
      note("review: L2");
      rsp_ready_hold = 1'b1;
      for (int index = 0; index < 40; index++) begin
        send_lookup(row_id(index % SLICES, 50 + index, 1700), tag);
      end
      wait_cycles(100);
      req_credit_hold = 1'b1;
      wb_credit_hold = 1'b1;
      rows.delete();
      for (int index = 0; index < 24; index++) begin
        rows.push_back(row_id(0, 60 + index, 1710));
        send_delta(rows[index], random_delta(0));
      end
      wait_cycles(300);
      req_credit_hold = 1'b0;
      wb_credit_hold = 1'b0;
      wait_cycles(100);
      rsp_ready_hold = 1'b0;
      drain("L2 fills behind cold deltas");
      check_rows(rows, "L2 cold rows");

      // A packet is ordered with the lookups around it: the lookup just
      // before the write to PROMOTE_EN promotes, the one just after does not
      note("review: packet order");
      begin
        int before_tag;
        int after_tag;
        send_lookup(row_id(1, 92, 1810), before_tag);
        send_config(1'b1, 1, 0, 32'h0012_0002, tag);
        send_lookup(row_id(1, 94, 1810), after_tag);
        wait_tag(before_tag);
        wait_tag(after_tag);
        if (kind_of(before_tag) != int'(RSP_STAGED)) begin
          fail($sformatf("packet order: lookup of a new row just before PROMOTE_EN was cleared answered with kind %0d, expected 1",
                         kind_of(before_tag)));
        end
        if (kind_of(after_tag) != int'(RSP_COLD)) begin
          fail($sformatf("packet order: lookup of a new row just after PROMOTE_EN was cleared answered with kind %0d, expected 2",
                         kind_of(after_tag)));
        end
        register_write(1, 0, cfg_reset());
      end

      // More cold deltas than the write-back FIFO holds, with write-data
      // credits held: the engine stops taking deltas and loses none
      note("review: write-back FIFO full");
      rows.delete();
      wb_credit_hold = 1'b1;
      for (int index = 0; index < 120; index++) begin
        rows.push_back(row_id(index % SLICES, 64 + index % 60, 1960));
        send_delta(rows[index], random_delta(0));
      end
      wait_cycles(1500);
      wb_credit_hold = 1'b0;
      drain("write-back FIFO full");
      check_rows(rows, "write-back FIFO full");

      // PROMOTE_EN off: no row of that slice is promoted
      note("review: PROMOTE_EN");
      register_write(1, 0, 32'h0012_0002);
      for (int repetition = 0; repetition < 6; repetition++) begin
        expect_kind(row_id(1, 90, 1800), int'(RSP_COLD), "PROMOTE_EN off");
      end
      register_write(1, 0, cfg_reset());
      make_hot('{row_id(1, 90, 1800)}, 6, "PROMOTE_EN on again");

      // More cold misses than the fetch context holds, with fills held: the
      // engine keeps at most 256 reads out and answers every lookup afterwards
      note("review: fetch context full");
      begin
        int most;
        set_promotion(1'b0);
        fill_hold = 1'b1;
        for (int index = 0; index < 300; index++) begin
          send_lookup(row_id(index % SLICES, index % 128, 1900 + index / 128), tag);
        end
        most = 0;
        repeat (3000) begin
          @(posedge vif.clk);
          if (adapter_reads_waiting > most) begin
            most = adapter_reads_waiting;
          end
        end
        note($sformatf("review: %0d reads out at most with fills held", most));
        if (most > 256) begin
          fail($sformatf("fetch context: %0d reads out with 300 cold misses and fills held, at most 256 allowed", most));
        end
        fill_hold = 1'b0;
        drain("fetch context full");
        set_promotion(1'b1);
      end

      // SLICE_STATS cleared while a promotion waits for its fill: the install
      // that follows counts in the cleared register
      note("review: statistics cleared during a promotion");
      begin
        id_t row;
        int reads;
        row = row_id(3, 96, 1820);
        fill_hold = 1'b1;
        reads = adapter_reads;
        send_lookup(row, tag);
        while (adapter_reads == reads) begin
          @(posedge vif.clk);
        end
        register_write(3, 1, 32'd0);
        wait_cycles(40);
        fill_hold = 1'b0;
        wait_tag(tag);
        wait_cycles(60);
        register_read(3, 1, value);
        if (kind_of(tag) != int'(RSP_STAGED) || value != 32'h0000_0001) begin
          fail($sformatf("statistics cleared during a promotion: lookup answered with kind %0d and SLICE_STATS then reads 0x%08h, expected kind 1 and one install",
                         kind_of(tag), value));
        end
      end

      sketch_independence();

      expect_fill_credits("review end");
    endtask

    // RUN: AGEING AND ONE-SLICE TRAFFIC
    // Every slice's configuration is written once, before its first lookup,
    // so that the lookup count behind the ageing point starts at zero.

    function int writes_of(input id_t id);
      if (adapter_writes_of.exists(id)) begin
        return adapter_writes_of[id];
      end
      return 0;
    endfunction

    // A miss at the ageing point that promotes. Rows A to E share a set of
    // a slice that ages after every 16 lookups. A, B and C are looked up
    // five times each, then D, a new row, is promoted by the 16th lookup.
    // D's count must be halved with the others, to 0 against their 2, so
    // that E, a new row with estimate 1, is promoted into D's way and D is
    // written back. With held set, D's fill waits at the adapter until the
    // ageing is over.
    localparam int AGEING_POINT_SLICE = 2;
    localparam int AGEING_POINT_SET = 44;

    task promotion_at_ageing_point(input bit held);
      id_t rows [5];
      string what;
      int slice;
      int set;
      int kind;
      int tag;
      int reads;
      int writes;
      int victim_way;
      int waited;
      logic [15:0] estimate;

      what = held ? "promotion at the ageing point, fill held" : "promotion at the ageing point, fill at once";
      note($sformatf("ageing: %s", what));
      slice = AGEING_POINT_SLICE;
      set = AGEING_POINT_SET;
      for (int index = 0; index < 5; index++) begin
        rows[index] = row_id(slice, set, 2300 + 10 * int'(held) + index);
      end
      drain($sformatf("%s: before the resets", what));
      between_edges();
      both_reset();
      expect_ready(what);
      for (int other = 0; other < SLICES; other++) begin
        register_write(other, 0, (other == slice) ? 32'h0004_0003 : 32'h0012_0001);
      end
      fence();

      // Lookups 1 to 15: A, B and C reach count 5
      for (int row = 0; row < 3; row++) begin
        for (int repetition = 0; repetition < 5; repetition++) begin
          int expected;
          expected = (repetition == 0) ? int'(RSP_STAGED) : int'(RSP_HOT);
          lookup_wait(rows[row], kind);
          if (kind != expected) begin
            fail($sformatf("%s: lookup %0d of row %s answered with kind %0d, expected %0d", what,
                           repetition + 1, (row == 0) ? "A" : (row == 1) ? "B" : "C", kind, expected));
          end
          wait_cycles(60);
        end
      end

      // Lookup 16: D promoted into the free way, then the slice ages
      fill_hold = held;
      reads = adapter_reads;
      send_lookup(rows[3], tag);
      if (held) begin
        wait_until_reads(reads + 1);
        wait_cycles(400);
        fill_hold = 1'b0;
      end
      wait_tag(tag);
      if (kind_of(tag) != int'(RSP_STAGED)) begin
        fail($sformatf("%s: lookup 16 of new row D answered with kind %0d, expected 1", what, kind_of(tag)));
      end
      wait_cycles(300);

      // Lookup 17: E beats D's halved count
      victim_way = scoreboard.slotmap.victim(slice, set);
      estimate = scoreboard.sketch.estimate(rows[4]) + 16'd1;
      if (scoreboard.slotmap.row[slice][set][victim_way] != rows[3]
          || 17'(estimate) <= scoreboard.promotion_threshold(slice, scoreboard.slotmap.victim_count(slice, set))) begin
        fail($sformatf("%s: the reference model holds 0x%012h with count %0d as the victim against E's estimate %0d",
                       what, scoreboard.slotmap.row[slice][set][victim_way],
                       scoreboard.slotmap.victim_count(slice, set), estimate));
      end
      writes = writes_of(rows[3]);
      lookup_wait(rows[4], kind);
      if (kind != int'(RSP_STAGED)) begin
        fail($sformatf("%s: lookup 17 of new row E answered with kind %0d, expected 1, because D's count is halved to %0d by the ageing and E estimates %0d",
                       what, kind, scoreboard.slotmap.victim_count(slice, set), estimate));
      end
      waited = 0;
      while (writes_of(rows[3]) == writes && waited < 2000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (writes_of(rows[3]) == writes) begin
        fail($sformatf("%s: D 0x%012h not written back on fab_req within 2,000 cycles of the response to lookup 17", what,
                       rows[3]));
      end
      drain(what);
      check_rows('{rows[0], rows[1], rows[2], rows[3], rows[4]}, what);
    endtask

    task test_ageing();
      id_t phase_rows [2][$];
      id_t rows [$];
      logic [31:0] value;
      int tag;
      int tags [$];
      int pauses [$];

      register_write(0, 0, 32'h0004_0003);
      register_write(1, 0, 32'h0004_0003);
      register_write(3, 0, 32'h0012_0001);

      // Slice 0 withholds its credits after every 16th lookup that it takes
      note("ageing: pauses");
      for (int beat = 0; beat < 80; beat++) begin
        send_lookup(row_id(0, 2 + beat % 4, 1900), tag);
        tags.push_back(tag);
      end
      drain("ageing pauses");
      for (int beat = 1; beat < 80; beat++) begin
        longint gap;
        gap = scoreboard.last_accept[tags[beat]] - scoreboard.last_accept[tags[beat - 1]];
        if (gap > 150) begin
          pauses.push_back(beat);
        end
      end
      note($sformatf("slice 0 paused before lookups %p", pauses));
      if (pauses.size() != 4) begin
        fail($sformatf("80 lookups to slice 0 with AGE_SHIFT 4 met %0d pauses of its credits, expected 4",
                       pauses.size()));
      end else begin
        foreach (pauses[index]) begin
          if (pauses[index] < 16 * (index + 1) || pauses[index] > 16 * (index + 1) + 8) begin
            fail($sformatf("ageing pause %0d came before lookup %0d, expected after lookup %0d", index,
                           pauses[index] + 1, 16 * (index + 1)));
          end
        end
      end

      // Promotions keep following the traffic through ageing points
      note("ageing: phases");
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
          for (int index = 0; index < phase_rows[phase].size(); index++) begin
            send_lookup(phase_rows[phase][index], tag);
          end
        end
        drain($sformatf("ageing phase %0d", alternation));
        make_hot(phase_rows[phase], 12, $sformatf("ageing phase %0d", alternation));
      end

      // Promotion threshold on counts halved at the model's ageing points
      note("ageing: threshold");
      begin
        int victim_way;
        fill_set(1, 20, 2050, rows);
        promote_against_model(row_id(1, 20, 2060), "threshold after ageing", victim_way);
      end

      // Estimates are halved at an ageing point, not cleared. With
      // PROMOTE_EN clear, a new row takes half of each period of 16 lookups
      // and each row of its full set two, so that after the next ageing
      // point its estimate is several lookups above the victim's count.
      note("ageing: estimates halved");
      begin
        id_t residents [$];
        id_t newcomer;
        int victim_way;
        int kind;
        fill_set(1, 22, 2070, residents);
        newcomer = row_id(1, 22, 2080);
        register_write(1, 0, 32'h0004_0002);
        while (scoreboard.sketch.taken[1] != 0) begin
          lookup_wait(row_id(1, 23, 2090), kind);
        end
        for (int lookup = 0; lookup < 64; lookup++) begin
          send_lookup((lookup % 2 == 0) ? newcomer : residents[(lookup / 2) % WAYS], tag);
        end
        drain("estimates halved");
        register_write(1, 0, 32'h0004_0003);
        note($sformatf("estimates halved: new row estimates %0d, victim count %0d, %0d lookups since ageing",
                       scoreboard.sketch.estimate(newcomer),
                       scoreboard.slotmap.victim_count(1, 22), scoreboard.sketch.taken[1]));
        promote_against_model(newcomer, "estimates halved", victim_way);
      end

      // One row looked up at the slice's highest rate for 10,000 cycles,
      // with promotions pending in the same slice
      note("ageing: one busy row");
      register_write(2, 1, 32'd0);
      rows.delete();
      for (int beat = 0; beat < 5000; beat++) begin
        send_lookup(row_id(2, 70, 2100), tag);
        if (beat % 64 == 32) begin
          rows.push_back(row_id(2, 71 + (beat / 64) % 50, 2110 + beat / 64));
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

      // Lookups to one slice back to back on different sets, with deltas to
      // the same slice: no slot-map update or install lost
      note("ageing: back to back");
      begin
        id_t sets [WAYS][$];
        id_t newcomers [$];
        id_t victims [WAYS];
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
          victims[set] = scoreboard.slotmap.row[3][90 + set][scoreboard.slotmap.victim(3, 90 + set)];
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
            if (sets[set][way] == victims[set]) begin
              expect_not_hot(sets[set][way], "back-to-back: the model's victim");
            end else begin
              expect_kind(sets[set][way], int'(RSP_HOT), "back-to-back: rows the model keeps");
            end
          end
        end
        for (int set = 0; set < WAYS; set++) begin
          append(rows, sets[set]);
        end
        check_rows(rows, "back-to-back rows");
      end

      // Both resets start each of these, so that the slice counts its
      // lookups from zero
      promotion_at_ageing_point(1'b0);
      promotion_at_ageing_point(1'b1);
      expect_fill_credits("ageing end");
    endtask

    // RUN: PROMOTION CASES
    // Cases of the tracker protocol and the counterexamples of its models
    // (Protocol models, section "Findings"), driven from the ports.

    task wait_until_reads(input int count);
      int waited;
      waited = 0;
      while (adapter_reads < count && waited < 2000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (adapter_reads < count) begin
        fail($sformatf("promotion: no read %0d at the adapter after %0d cycles", count, waited));
      end
    endtask

    task wait_until_accumulates(input int count);
      int waited;
      waited = 0;
      while (adapter_accumulates < count && waited < 2000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (adapter_accumulates < count) begin
        fail($sformatf("promotion: no accumulate %0d at the adapter after %0d cycles", count, waited));
      end
    endtask

    // Lets exactly one fill go
    task release_one_fill();
      int fills;
      fills = adapter_fills_sent;
      fill_hold = 1'b0;
      while (adapter_fills_sent == fills) begin
        @(posedge vif.fclk);
      end
      fill_hold = 1'b1;
    endtask

    task stale_fill_cases();
      logic [31:0] value;
      id_t row;
      int tag;
      int reads;

      // One stale fill: the row is fetched again and installed
      note("promotion: one stale fill");
      for (int slice = 0; slice < SLICES; slice++) begin
        register_write(slice, 1, 32'd0);
      end
      row = row_id(1, 100, 3000);
      fill_hold = 1'b1;
      reads = adapter_reads;
      send_lookup(row, tag);
      wait_until_reads(reads + 1);
      send_delta(row, random_delta(0));
      wait_until_accumulates(adapter_accumulates + 1);
      release_one_fill();
      wait_until_reads(reads + 2);
      fill_hold = 1'b0;
      wait_tag(tag);
      if (kind_of(tag) != int'(RSP_STAGED)) begin
        fail($sformatf("promotion: lookup waiting on a promotion with one stale fill answered with kind %0d, expected 1",
                       kind_of(tag)));
      end
      check_rows('{row}, "promotion: row after one stale fill");
      make_hot('{row}, 4, "promotion: row after one stale fill");
      register_read(1, 1, value);
      if (value != 32'h0000_0001) begin
        fail($sformatf("promotion: SLICE_STATS 0x%08h after one stale fill, expected one install", value));
      end

      // Two stale fills: the promotion is abandoned and the lookup answered
      // by a fresh fetch
      note("promotion: two stale fills");
      row = row_id(2, 101, 3000);
      fill_hold = 1'b1;
      reads = adapter_reads;
      send_lookup(row, tag);
      wait_until_reads(reads + 1);
      send_delta(row, random_delta(0));
      wait_until_accumulates(adapter_accumulates + 1);
      release_one_fill();
      wait_until_reads(reads + 2);
      send_delta(row, random_delta(0));
      wait_until_accumulates(adapter_accumulates + 1);
      release_one_fill();
      fill_hold = 1'b0;
      wait_tag(tag);
      if (kind_of(tag) != int'(RSP_COLD)) begin
        fail($sformatf("promotion: lookup of an abandoned promotion answered with kind %0d, expected 2",
                       kind_of(tag)));
      end
      register_read(2, 1, value);
      if (value != 32'h0001_0000) begin
        fail($sformatf("promotion: SLICE_STATS 0x%08h after two stale fills, expected one abandoned promotion",
                       value));
      end
      check_rows('{row}, "promotion: row after an abandoned promotion");
      make_hot('{row}, 4, "promotion: row promoted after an abandoned promotion");

      // A lookup of an arriving row waits for the fill and is answered from
      // staging, with deltas to it in the fabric before the read
      note("promotion: arriving row");
      row = row_id(3, 102, 3000);
      fill_hold = 1'b1;
      reads = adapter_reads;
      send_lookup(row, tag);
      wait_until_reads(reads + 1);
      begin
        int second;
        send_lookup(row, second);
        wait_cycles(40);
        fill_hold = 1'b0;
        wait_tag(tag);
        wait_tag(second);
        if (kind_of(second) != int'(RSP_STAGED) && kind_of(second) != int'(RSP_HOT)) begin
          fail($sformatf("promotion: second lookup of an arriving row answered with kind %0d", kind_of(second)));
        end
      end
      check_rows('{row}, "promotion: arriving row");
    endtask

    // A set of its own for each case, across the slices
    int next_set = 0;

    task take_set(output int slice, output int set);
      slice = next_set % SLICES;
      set = 8 + next_set / SLICES;
      next_set++;
      if (set >= 128) begin
        fail("promotion: out of sets");
        set = 127;
      end
    endtask

    // A full set whose victim is rows[3], and a new row that the next
    // lookup of it promotes
    task ready_promotion(input int slice, input int set, ref id_t rows [$], output id_t victim,
                         output id_t newcomer);
      int kind;
      int lookups;
      int victim_way;
      logic [15:0] victim_count;
      fill_set(slice, set, 5000 + 10 * set, rows);
      victim_way = scoreboard.slotmap.victim(slice, set);
      victim = scoreboard.slotmap.row[slice][set][victim_way];
      victim_count = scoreboard.slotmap.victim_count(slice, set);
      newcomer = row_id(slice, set, 5009 + 10 * set);
      lookups = 0;
      while (17'(scoreboard.sketch.estimate(newcomer)) + 17'd1 <= scoreboard.promotion_threshold(slice, victim_count)
             && lookups < 64) begin
        lookup_wait(newcomer, kind);
        lookups++;
      end
    endtask

    // Hot rows of other sets in the same slice, to keep its pipeline and
    // write queue busy
    int next_busy_set = 64;

    task busy_rows(input int slice, input int count, ref id_t rows [$]);
      rows.delete();
      for (int index = 0; index < count; index++) begin
        rows.push_back(row_id(slice, next_busy_set, 6000 + index));
        next_busy_set++;
      end
      make_hot(rows, 8, "promotion: busy rows");
    endtask

    // Fills the fabric request stream with accumulates of the other slices
    // while the adapter returns no write-data slot: the engine spends the
    // write-data credits that it holds, and the stream's 16 places then fill
    task block_stream(input int slice, input int index_base, ref id_t rows [$]);
      int count;
      wb_credit_hold = 1'b1;
      wait_cycles(20);
      count = adapter_wb_free + adapter_wb_granted + 18;
      for (int index = 0; index < count; index++) begin
        rows.push_back(row_id((slice + 1 + index % 3) % SLICES, 40 + index, index_base + index));
        send_delta(rows[rows.size() - 1], random_delta(0));
      end
      wait_cycles(150);
    endtask

    task test_promotion();
      id_t rows [$];
      id_t busy [$];
      id_t victim;
      id_t newcomer;
      int slice;
      int set;
      int tag;
      logic [31:0] value;

      stale_fill_cases();
      fill_latency_min = 1;
      fill_latency_max = 1;

      // M1: the victim's copy-out held back by hot reads to its bank and a
      // delta to it in the lanes, fills at the shortest latency
      note("promotion: M1");
      take_set(slice, set);
      ready_promotion(slice, set, rows, victim, newcomer);
      between_edges();
      send_delta(victim, random_delta(0));
      send_lookup(newcomer, tag);
      for (int beat = 0; beat < 24; beat++) begin
        int hot_tag;
        send_lookup(rows[beat % 3], hot_tag);
      end
      drain("M1");
      check_rows('{victim, newcomer}, "M1 rows");

      // M2: as M1, with both of the new row's fills made stale, so that the
      // promotion is abandoned
      note("promotion: M2");
      take_set(slice, set);
      ready_promotion(slice, set, rows, victim, newcomer);
      register_write(slice, 1, 32'd0);
      fill_hold = 1'b1;
      between_edges();
      send_delta(victim, random_delta(0));
      send_lookup(newcomer, tag);
      for (int beat = 0; beat < 24; beat++) begin
        int hot_tag;
        send_lookup(rows[beat % 3], hot_tag);
      end
      for (int fill = 0; fill < 2; fill++) begin
        int reads;
        reads = adapter_reads;
        while (adapter_reads_waiting == 0) begin
          @(posedge vif.clk);
        end
        send_delta(newcomer, random_delta(0));
        wait_until_accumulates(adapter_accumulates + 1);
        release_one_fill();
        if (fill == 0) begin
          wait_until_reads(reads + 1);
        end
      end
      fill_hold = 1'b0;
      wait_tag(tag);
      drain("M2");
      register_read(slice, 1, value);
      if (value[31:16] != 16'd1) begin
        fail($sformatf("M2: SLICE_STATS 0x%08h after two stale fills, expected one abandoned promotion", value));
      end
      if (kind_of(tag) != int'(RSP_COLD)) begin
        fail($sformatf("M2: the lookup that waited on the abandoned promotion answered with kind %0d, expected 2",
                       kind_of(tag)));
      end
      check_rows('{victim, newcomer}, "M2 rows");

      // P1 and P3: a delta to the promoted row in each cycle around the
      // arrival of its fill and the start of its install
      note("promotion: P1 and P3");
      for (int offset = 0; offset <= 24; offset++) begin
        int reads;
        take_set(slice, set);
        newcomer = row_id(slice, set, 7000);
        fill_hold = 1'b1;
        reads = adapter_reads;
        send_lookup(newcomer, tag);
        wait_until_reads(reads + 1);
        between_edges();
        fill_hold = 1'b0;
        send_delta(newcomer, random_delta(0), offset);
        drain($sformatf("P1 and P3, delta %0d cycles after the fill", offset));
        check_rows('{newcomer}, $sformatf("P1 and P3, delta %0d cycles after the fill", offset));
      end

      // A second lookup of the promoted row in each cycle around the arrival
      // of its fill, which meets the fill at the edge of its decision
      note("promotion: lookups around the fill");
      for (int offset = 0; offset <= 24; offset++) begin
        int reads;
        int second;
        take_set(slice, set);
        newcomer = row_id(slice, set, 7050);
        fill_hold = 1'b1;
        reads = adapter_reads;
        send_lookup(newcomer, tag);
        wait_until_reads(reads + 1);
        between_edges();
        fill_hold = 1'b0;
        send_lookup(newcomer, second, offset);
        drain($sformatf("lookup %0d cycles after the fill", offset));
        if (kind_of(second) != int'(RSP_STAGED) && kind_of(second) != int'(RSP_HOT)) begin
          fail($sformatf("promotion: lookup %0d cycles after the fill of an arriving row answered with kind %0d",
                         offset, kind_of(second)));
        end
      end

      // P4: a delta to the new row from 6 cycles before to 2 after the
      // lookup that promotes it
      note("promotion: P4");
      for (int offset = -6; offset <= 2; offset++) begin
        take_set(slice, set);
        newcomer = row_id(slice, set, 7100);
        between_edges();
        if (offset < 0) begin
          send_delta(newcomer, random_delta(0));
          send_lookup(newcomer, tag, -offset);
        end else begin
          send_lookup(newcomer, tag);
          send_delta(newcomer, random_delta(0), offset);
        end
        drain($sformatf("P4, delta %0d cycles from the promotion", offset));
        check_rows('{newcomer}, $sformatf("P4, delta %0d cycles from the promotion", offset));
      end

      // P5, P6 and P7: a delta to the victim from 6 cycles before to 12
      // after the promoting lookup, which covers the decision and the
      // copy-out, with the lanes busy and with the window empty
      for (int busy_lanes = 0; busy_lanes < 2; busy_lanes++) begin
        note($sformatf("promotion: P5 to P7, lanes %s", busy_lanes ? "busy" : "idle"));
        for (int offset = -6; offset <= 12; offset++) begin
          take_set(slice, set);
          ready_promotion(slice, set, rows, victim, newcomer);

          // A delta already in the hot row, so that the fabric's copy is
          // behind when the victim leaves
          send_delta(victim, random_delta(0));
          wait_cycles(30);
          between_edges();
          if (busy_lanes) begin
            for (int index = 0; index < 6; index++) begin
              send_delta(rows[index % 3], random_delta(0));
            end
          end
          if (offset < 0) begin
            send_delta(victim, random_delta(0));
            send_lookup(newcomer, tag, -offset);
          end else begin
            send_lookup(newcomer, tag);
            send_delta(victim, random_delta(0), offset);
          end
          drain($sformatf("P5 to P7, delta %0d cycles from the promotion", offset));
          check_rows('{victim, newcomer, rows[0], rows[1], rows[2]},
                     $sformatf("P5 to P7, delta %0d cycles from the promotion", offset));
        end
      end

      // P2: the slice's write queue kept busy while the new row installs;
      // once one lookup of it is hot, every later one must be
      note("promotion: P2");
      begin
        int tags [$];
        bit seen_hot;
        take_set(slice, set);
        newcomer = row_id(slice, set, 7200);
        busy_rows(slice, 6, busy);
        for (int beat = 0; beat < 300; beat++) begin
          int busy_tag;
          if (beat % 2 == 0) begin
            send_lookup(newcomer, tag);
            tags.push_back(tag);
          end else begin
            send_lookup(busy[(beat / 2) % busy.size()], busy_tag);
          end
          if (beat % 3 == 0) begin
            send_delta(busy[beat % busy.size()], random_delta(0));
          end
        end
        drain("P2");
        seen_hot = 1'b0;
        foreach (tags[index]) begin
          if (seen_hot && kind_of(tags[index]) != int'(RSP_HOT)) begin
            fail($sformatf("P2: lookup %0d of the promoted row answered with kind %0d after an earlier hot hit",
                           index, kind_of(tags[index])));
            break;
          end
          seen_hot |= kind_of(tags[index]) == int'(RSP_HOT);
        end
        if (!seen_hot) begin
          fail("P2: the promoted row never answered hot");
        end
        check_rows('{newcomer}, "P2 row");
      end

      // P8 and P9: the victim's write waits for a place in the request
      // stream, and lookups of the victim and deltas to it arrive around
      // the cycle in which its write-back credit returns
      note("promotion: P8 and P9");
      for (int offset = 0; offset < 4; offset++) begin
        id_t cold_rows [$];
        int answer_tags [$];
        take_set(slice, set);
        ready_promotion(slice, set, rows, victim, newcomer);
        req_credit_hold = 1'b1;
        for (int index = 0; index < 40; index++) begin
          cold_rows.push_back(row_id((slice + 1 + index % 3) % SLICES, 100 + index % 20, 7300 + index));
          send_lookup(cold_rows[index], tag);
        end
        wait_cycles(100);
        send_lookup(newcomer, tag);
        wait_cycles(60 + offset);
        for (int beat = 0; beat < 16; beat++) begin
          send_delta(victim, random_delta(0), 1);
          if (beat == 4) begin
            req_credit_hold = 1'b0;
          end
          send_lookup(victim, tag, 1);
          answer_tags.push_back(tag);
          wait_cycles(2);
        end
        req_credit_hold = 1'b0;
        drain($sformatf("P8 and P9, case %0d", offset));
        check_rows('{victim, newcomer}, $sformatf("P8 and P9, case %0d", offset));
      end

      // A victim's write between cold accumulates of its slice, all waiting
      // for a place in the request stream: every delta credit must come back
      note("promotion: writes among accumulates");
      for (int order = 0; order < 2; order++) begin
        id_t slice_rows [$];
        id_t other_rows [$];
        slice = 3 - order;
        set = 80 + order;
        ready_promotion(slice, set, rows, victim, newcomer);
        block_stream(slice, 7400 + 100 * order, other_rows);
        // Four accumulates and the victim's write want the top's four
        // write-back places, so one of them must wait for a place
        for (int index = 0; index < 4; index++) begin
          slice_rows.push_back(row_id(slice, 20 + index, 7500 + 10 * order + index));
        end
        send_delta(slice_rows[0], random_delta(0));
        send_delta(slice_rows[1], random_delta(0));
        if (order == 1) begin
          send_delta(slice_rows[2], random_delta(0));
        end
        wait_cycles(20);
        send_lookup(newcomer, tag);
        wait_cycles(60);
        if (order == 0) begin
          send_delta(slice_rows[2], random_delta(0));
        end
        send_delta(slice_rows[3], random_delta(0));
        wait_cycles(100);
        wb_credit_hold = 1'b0;
        drain($sformatf("writes among accumulates, order %0d", order));

        // A burst into the hot rows of the set fills the slice's window: a
        // credit counted twice would let a fifth delta in
        for (int index = 0; index < 24; index++) begin
          send_delta(rows[index % 2], random_delta(0));
        end
        drain($sformatf("deltas after writes among accumulates, order %0d", order), 4000);
        append(slice_rows, '{rows[0], rows[1]});
        append(slice_rows, '{victim, newcomer});
        append(slice_rows, other_rows);
        check_rows(slice_rows, $sformatf("writes among accumulates, order %0d", order));
      end

      // A victim kept in staging with its write not sent: while the request
      // stream is full, the top's four write-back places hold a first
      // victim's write and three accumulates to that victim. Deltas to the
      // staged victim and to a hot row of its slice then alternate at the
      // lanes' rate, so that each op of the staged row waits for the write
      // of the op two before it. Its staged response and its write-back
      // must hold every delta.
      note("promotion: a staged row and a hot row in turn");
      begin
        id_t first_rows [$];
        id_t first_victim;
        id_t first_newcomer;
        id_t other_rows [$];
        id_t hot_row;
        int staged_tag;
        ready_promotion(2, 84, first_rows, first_victim, first_newcomer);
        ready_promotion(2, 86, rows, victim, newcomer);
        hot_row = first_rows[0];
        block_stream(2, 8000, other_rows);
        send_lookup(first_newcomer, tag);
        wait_cycles(60);
        for (int index = 0; index < 3; index++) begin
          send_delta(first_victim, random_delta(0));
        end
        wait_cycles(60);
        send_lookup(newcomer, tag);
        wait_cycles(60);
        for (int beat = 0; beat < 48; beat++) begin
          send_delta((beat % 2 == 0) ? victim : hot_row, random_delta(0));
        end
        while (delta_queue.size() > 0 || delta_showing) begin
          @(posedge vif.clk);
        end
        wait_cycles(40);
        send_lookup(victim, staged_tag);
        wait_tag(staged_tag, 400);
        if (kind_of(staged_tag) != int'(RSP_STAGED)) begin
          fail($sformatf("staged row and hot row in turn: lookup of the victim with its write held answered with kind %0d, expected 1",
                         kind_of(staged_tag)));
        end
        wb_credit_hold = 1'b0;
        drain("staged row and hot row in turn");
        append(other_rows, '{victim, newcomer, first_victim, first_newcomer, hot_row});
        check_rows(other_rows, "staged row and hot row in turn");
      end

      // Four promotions in one slice at once, the first into an empty set
      // and three with victims, so that seven transit entries hold a row and
      // new rows sit in odd entries too: a delta and a lookup of each row
      // while the fills are held, then the fills
      note("promotion: every entry in transit");
      begin
        id_t newcomers [$];
        id_t victims [$];
        id_t moving [$];
        int second_tags [$];
        int reads;
        newcomers.push_back(row_id(0, 124, 7700));
        for (int index = 0; index < 3; index++) begin
          ready_promotion(0, 120 + index, rows, victim, newcomer);
          newcomers.push_back(newcomer);
          victims.push_back(victim);
        end
        fill_hold = 1'b1;
        reads = adapter_reads;
        foreach (newcomers[index]) begin
          send_lookup(newcomers[index], tag);
        end
        wait_cycles(100);
        note($sformatf("every entry in transit: %0d reads out", adapter_reads - reads));
        foreach (newcomers[index]) begin
          send_delta(newcomers[index], random_delta(0));
          send_lookup(newcomers[index], tag);
          second_tags.push_back(tag);
        end
        foreach (victims[index]) begin
          send_delta(victims[index], random_delta(0));
          send_lookup(victims[index], tag);
        end
        wait_cycles(100);
        fill_hold = 1'b0;
        drain("every entry in transit");
        foreach (second_tags[index]) begin
          if (kind_of(second_tags[index]) != int'(RSP_STAGED) && kind_of(second_tags[index]) != int'(RSP_HOT)) begin
            fail($sformatf("every entry in transit: second lookup of arriving row %0d answered with kind %0d", index,
                           kind_of(second_tags[index])));
          end
        end
        append(moving, newcomers);
        append(moving, victims);
        check_rows(moving, "every entry in transit");
      end

      // Four promotions with victims while the request stream is full, so
      // that all eight transit entries are taken: a cold delta to the slice
      // waits for a free entry
      note("promotion: transit table full");
      begin
        id_t moving [$];
        id_t other_rows [$];
        id_t cold_row;
        for (int index = 0; index < 4; index++) begin
          ready_promotion(1, 120 + index, rows, victim, newcomer);
          moving.push_back(newcomer);
          moving.push_back(victim);
        end
        block_stream(1, 7900, other_rows);
        for (int index = 0; index < 4; index++) begin
          send_lookup(moving[2 * index], tag);
        end
        wait_cycles(100);
        cold_row = row_id(1, 20, 7950);
        send_delta(cold_row, random_delta(0));
        send_delta(row_id(1, 21, 7950), random_delta(0));
        wait_cycles(100);
        wb_credit_hold = 1'b0;
        drain("transit table full");
        append(moving, other_rows);
        append(moving, '{cold_row, row_id(1, 21, 7950)});
        check_rows(moving, "transit table full");
      end

      // Three promotions with victims started together take transit entries
      // 0 to 5, the third new row in entry 4. While its fill is held, another
      // new row of its set whose estimate beats the victim must stay cold,
      // because the set already has a promotion in flight.
      note("promotion: one promotion per set");
      begin
        id_t newcomers [$];
        id_t other;
        int other_tags [$];
        int lookups;
        logic [16:0] threshold;
        for (int index = 0; index < 3; index++) begin
          ready_promotion(2, 125 + index, rows, victim, newcomer);
          newcomers.push_back(newcomer);
        end
        other = row_id(2, 127, 7990);
        threshold = scoreboard.promotion_threshold(2, scoreboard.slotmap.victim_count(2, 127));
        lookups = int'(threshold) + 2 - int'(scoreboard.sketch.estimate(other));
        fill_hold = 1'b1;
        between_edges();
        foreach (newcomers[index]) begin
          send_lookup(newcomers[index], tag);
        end
        for (int index = 0; index < lookups; index++) begin
          send_lookup(other, tag);
          other_tags.push_back(tag);
        end
        wait_cycles(150);
        fill_hold = 1'b0;
        drain("one promotion per set");
        foreach (other_tags[index]) begin
          if (kind_of(other_tags[index]) != int'(RSP_COLD)) begin
            fail($sformatf("one promotion per set: lookup %0d of a new row in a set with a promotion in flight answered with kind %0d",
                           index, kind_of(other_tags[index])));
          end
        end
      end

      // The same with the fourth of four promotions as the one in flight, so
      // that its new row takes transit entry 6. The four are decided while
      // the request stream is full, which keeps every victim's write
      // waiting. The stream is then let go and the fills of the first three
      // are let through one by one, which frees entries 0 to 5 again, and a
      // promotion of another row of the fourth set must still wait.
      note("promotion: one promotion per set, in the last entries");
      begin
        id_t newcomers [$];
        id_t other_rows [$];
        id_t other;
        int other_tags [$];
        int lookups;
        int reads;
        logic [16:0] threshold;
        for (int index = 0; index < 4; index++) begin
          ready_promotion(3, 112 + index, rows, victim, newcomer);
          newcomers.push_back(newcomer);
        end
        other = row_id(3, 115, 7995);
        threshold = scoreboard.promotion_threshold(3, scoreboard.slotmap.victim_count(3, 115));
        lookups = int'(threshold) + 2 - int'(scoreboard.sketch.estimate(other));
        block_stream(3, 8100, other_rows);
        fill_hold = 1'b1;
        reads = adapter_reads;
        foreach (newcomers[index]) begin
          send_lookup(newcomers[index], tag);
        end
        wait_cycles(100);
        wb_credit_hold = 1'b0;
        wait_until_reads(reads + 4);
        wait_cycles(100);
        for (int index = 0; index < 3; index++) begin
          release_one_fill();
        end
        wait_cycles(300);
        for (int index = 0; index < lookups; index++) begin
          send_lookup(other, tag);
          other_tags.push_back(tag);
        end
        wait_cycles(150);
        fill_hold = 1'b0;
        drain("one promotion per set, in the last entries");
        foreach (other_tags[index]) begin
          if (kind_of(other_tags[index]) != int'(RSP_COLD)) begin
            fail($sformatf("one promotion per set, in the last entries: lookup %0d of a new row in a set with a promotion in flight answered with kind %0d",
                           index, kind_of(other_tags[index])));
          end
        end
        append(newcomers, '{other});
        append(newcomers, other_rows);
        check_rows(newcomers, "one promotion per set, in the last entries");
      end

      // P10: the write queue backed up while the promotion is decided and
      // the victim's write placed at once; lookups of the victim after the
      // new row was answered from staging must miss, and no delta is lost
      note("promotion: P10");
      begin
        int victim_tags [$];
        int newcomer_tag;
        take_set(slice, set);
        ready_promotion(slice, set, rows, victim, newcomer);
        busy_rows(slice, 6, busy);
        for (int beat = 0; beat < 200; beat++) begin
          int busy_tag;
          // PROMOTE_EN is cleared right behind the promoting lookup, so
          // that the victim's own lookups cannot promote it back
          if (beat == 20) begin
            send_lookup(newcomer, newcomer_tag);
            value = scoreboard.slice_cfg[slice];
            value[SLICE_CFG_PROMOTE_EN] = 1'b0;
            send_config(1'b1, slice, 0, value, tag);
          end else if (beat > 20 && beat % 3 == 0) begin
            send_lookup(victim, tag);
            victim_tags.push_back(tag);
            send_delta(victim, random_delta(0));
          end else begin
            send_lookup(busy[beat % busy.size()], busy_tag);
          end
        end
        drain("P10");
        if (kind_of(newcomer_tag) != int'(RSP_STAGED)) begin
          note($sformatf("P10: the new row was answered with kind %0d, so no promotion was decided there",
                         kind_of(newcomer_tag)));
        end else begin
          string line;
          line = $sformatf("P10: new row accepted at cycle %0d, answered from staging at %0d; victim lookups:",
                           scoreboard.last_accept[newcomer_tag], scoreboard.last_answer[newcomer_tag]);
          foreach (victim_tags[index]) begin
            line = {line, $sformatf(" %0d:%0d", scoreboard.last_accept[victim_tags[index]], kind_of(victim_tags[index]))};
          end
          note(line);
          foreach (victim_tags[index]) begin
            if (scoreboard.last_accept[victim_tags[index]] > scoreboard.last_answer[newcomer_tag]
                && kind_of(victim_tags[index]) == int'(RSP_HOT)) begin
              fail($sformatf("P10: lookup of the victim accepted at cycle %0d, after the new row was answered from staging, answered hot",
                             scoreboard.last_accept[victim_tags[index]]));
            end
          end
        end
        check_rows('{victim, newcomer}, "P10 rows");
        register_write(slice, 0, cfg_reset());
      end

      expect_fill_credits("promotion end");
    endtask

    // RUN: SATURATION
    // Five rows of one set share their sketch counters with two of them: in
    // every sketch row each row's counter is either the first row's or the
    // second's. Looking up those two 65,535 times each saturates every counter
    // of all five, so four resident rows and a newcomer all estimate 65,535.
    // The newcomer must then never beat the residents' counts.

    task test_saturation();
      id_t rows [$];
      id_t near [$];
      bit near_hit;
      id_t first;
      id_t second;
      logic [9:0] index_first [4];
      logic [9:0] index_second [4];
      logic [31:0] value;
      int slice;
      int set;
      int tag;
      int kind;
      slice = 1;
      set = 60;
      register_write(slice, 0, 32'h0012_0001);
      register_write(slice, 1, 32'd0);

      for (int attempt = 0; attempt < 16 && rows.size() < 5; attempt++) begin
        rows.delete();
        first = row_id(slice, set, 4000 + 2 * attempt);
        second = row_id(slice, set, 4001 + 2 * attempt);
        for (int sketch_row = 0; sketch_row < 4; sketch_row++) begin
          index_first[sketch_row] = hash_sketch(first, sketch_row);
          index_second[sketch_row] = hash_sketch(second, sketch_row);
        end
        rows.push_back(first);
        rows.push_back(second);
        for (int code = 1; code < 15 && rows.size() < 5; code++) begin
          logic [9:0] index [4];
          id_t shared;
          for (int sketch_row = 0; sketch_row < 4; sketch_row++) begin
            index[sketch_row] = code[sketch_row] ? index_second[sketch_row] : index_first[sketch_row];
          end
          shared = solve_id(slice, set, index);
          if (shared != '0) begin
            rows.push_back(shared);
          end
        end
      end
      if (rows.size() < 5) begin
        fail("saturation: no five rows of one set share their counters with two of them");
        return;
      end
      note($sformatf("saturation: rows %p", rows));

      // Five rows of a second set take their counters from the two heavy
      // rows too. Its four residents are hit once more while the counters
      // are between 65,440 and 65,534, so that their counts lie just below
      // saturation and a saturated newcomer of their set must beat them.
      for (int near_set = set + 1; near_set < set + 40 && near.size() < 5; near_set++) begin
        near.delete();
        for (int code = 0; code < 16 && near.size() < 5; code++) begin
          logic [9:0] index [4];
          id_t shared;
          for (int sketch_row = 0; sketch_row < 4; sketch_row++) begin
            index[sketch_row] = code[sketch_row] ? index_second[sketch_row] : index_first[sketch_row];
          end
          shared = solve_id(slice, near_set, index);
          if (shared != '0) begin
            near.push_back(shared);
          end
        end
      end
      if (near.size() < 5) begin
        fail("saturation: no second set has five rows that share their counters with the heavy rows");
        return;
      end
      note($sformatf("saturation: rows of a second set %p", near));
      make_hot(near[0:3], 8, "saturation residents of the second set");
      register_write(slice, 1, 32'd0);

      // Four residents, the two heavy rows among them
      make_hot(rows[0:3], 8, "saturation residents");

      // 65,535 lookups of each heavy row
      near_hit = 1'b0;
      for (int beat = 0; beat < 2 * 65535; beat++) begin
        send_lookup(rows[beat % 2], tag);
        if (!near_hit && scoreboard.sketch.estimate(near[0]) >= 16'hffa0) begin
          for (int index = 0; index < 4; index++) begin
            send_lookup(near[index], tag);
          end
          near_hit = 1'b1;
        end
        while (lookup_queue.size() > 64) begin
          @(posedge vif.clk);
        end
      end
      drain("saturation heavy lookups", 300000);
      for (int index = 0; index < 5; index++) begin
        if (scoreboard.sketch.estimate(rows[index]) != 16'hffff) begin
          fail($sformatf("saturation: model estimate of row %0d is %0d, not saturated", index,
                         scoreboard.sketch.estimate(rows[index])));
        end
      end

      // Every resident hit once more, so that its count is 65,535
      for (int index = 0; index < 4; index++) begin
        expect_kind(rows[index], int'(RSP_HOT), "saturation: resident before the newcomer");
      end

      // The saturated newcomer never beats a saturated resident
      for (int repetition = 0; repetition < 8; repetition++) begin
        lookup_wait(rows[4], kind);
        if (kind != int'(RSP_COLD)) begin
          fail($sformatf("saturation: newcomer answered with kind %0d at estimate 65,535 against four counts of 65,535",
                         kind));
        end
      end
      for (int index = 0; index < 4; index++) begin
        expect_kind(rows[index], int'(RSP_HOT), "saturation: resident after the newcomer");
      end
      register_read(slice, 1, value);
      if (value[15:0] != 16'd4) begin
        fail($sformatf("saturation: SLICE_STATS counts %0d installs, expected 4", value[15:0]));
      end

      // The newcomer of the second set beats counts below saturation, with
      // one lookup of slack as elsewhere
      note($sformatf("saturation: second set victim count %0d, newcomer estimate %0d",
                     scoreboard.slotmap.victim_count(slice, set_of(near[4])), scoreboard.sketch.estimate(near[4])));
      kind = int'(RSP_COLD);
      for (int repetition = 0; repetition < 2 && kind == int'(RSP_COLD); repetition++) begin
        lookup_wait(near[4], kind);
      end
      if (kind == int'(RSP_COLD)) begin
        fail($sformatf("saturation: newcomer at estimate 65,535 still cold after two lookups against a victim's count of %0d",
                       scoreboard.slotmap.victim_count(slice, set_of(near[4]))));
      end
      append(rows, near);
      check_rows(rows, "saturation rows");
    endtask

    // RUN: DIRECTED CASES

    // SLICE_CFG of every slice: reset value, then two writes that set MARGIN
    // and the reserved bits, each read back in the write's response and by
    // a read. Only PROMOTE_EN, AGE_EN and AGE_SHIFT take a write.
    task slice_cfg_margin();
      logic [31:0] value;
      logic [31:0] written [2];
      logic [31:0] expected;
      logic [31:0] expected_reset;
      expected_reset = 32'h0012_0003;
      expected_reset[SLICE_CFG_MARGIN_LSB +: 4] = MARGIN_AFTER_RESET;
      written[0] = 32'hfff3_ffff;
      written[1] = 32'h000a_0050;
      note("directed: SLICE_CFG fields and MARGIN");
      for (int slice = 0; slice < SLICES; slice++) begin
        register_read(slice, 0, value);
        if (value !== expected_reset) begin
          fail($sformatf("SLICE_CFG of slice %0d reads 0x%08h after reset, expected 0x%08h", slice, value,
                         expected_reset));
        end
        foreach (written[index]) begin
          expected = {11'd0, written[index][20:16], 14'd0, written[index][1:0]};
          if (MARGIN_WRITABLE) begin
            expected[SLICE_CFG_MARGIN_LSB +: 4] = written[index][SLICE_CFG_MARGIN_LSB +: 4];
          end
          register_access(1'b1, slice, 0, written[index], value);
          if (value !== expected) begin
            fail($sformatf("SLICE_CFG of slice %0d: write of 0x%08h answered 0x%08h, expected 0x%08h", slice,
                           written[index], value, expected));
          end
          register_read(slice, 0, value);
          if (value !== expected) begin
            fail($sformatf("SLICE_CFG of slice %0d reads 0x%08h after a write of 0x%08h, expected 0x%08h", slice,
                           value, written[index], expected));
          end
        end
        register_write(slice, 0, cfg_reset());
      end
    endtask

    // An install waits at the head of the slot-map write queue only for
    // lookups and deltas of its own set. While the fabric returns no request
    // slot, misses of other sets of the slice take its fetch credits and
    // then wait in all four wait slots. The new row's fill is let through,
    // and 16 deltas to a hot row of its set must all be taken within 400
    // cycles while the misses still wait. The lookup stream itself stays
    // blocked behind the misses until the fabric takes requests again.
    task install_beside_waiting_misses();
      id_t rows [$];
      id_t victim;
      id_t newcomer;
      id_t cold_rows [$];
      int slice;
      int set;
      int tag;
      int reads;
      int waited;
      note("directed: install beside misses of other sets");
      slice = 1;
      set = 90;
      ready_promotion(slice, set, rows, victim, newcomer);
      fill_hold = 1'b1;
      reads = adapter_reads;
      send_lookup(newcomer, tag);
      wait_until_reads(reads + 1);
      wait_cycles(60);

      // Misses of empty sets would start promotions, so the slice only
      // reads from now on
      register_write(slice, 0, cfg_reset() & ~(32'(1) << SLICE_CFG_PROMOTE_EN));
      req_credit_hold = 1'b1;
      for (int index = 0; index < 48; index++) begin
        cold_rows.push_back(row_id(slice, 20 + index % 24, 9100 + index));
        send_lookup(cold_rows[index], tag);
      end
      wait_cycles(300);
      release_one_fill();
      wait_cycles(100);

      for (int index = 0; index < 16; index++) begin
        send_delta(rows[0], random_delta(0));
      end
      waited = 0;
      while ((delta_queue.size() > 0 || delta_showing) && waited < 400) begin
        @(posedge vif.clk);
        waited++;
      end
      if (delta_queue.size() > 0 || delta_showing) begin
        fail($sformatf("install beside waiting misses: %0d of 16 deltas to a hot row of the new row's set still waiting after 400 cycles, while misses of other sets waited for a fetch credit",
                       delta_queue.size() + int'(delta_showing)));
      end

      fill_hold = 1'b0;
      req_credit_hold = 1'b0;
      drain("install beside waiting misses");
      register_write(slice, 0, cfg_reset());
      append(cold_rows, '{rows[0], victim, newcomer});
      check_rows(cold_rows, "install beside waiting misses");
      expect_kind(newcomer, int'(RSP_HOT), "install beside waiting misses: the new row");
    endtask

    // A stale fill into transit entry 5. With the request stream full, two
    // cold deltas hold entries 0 and 1 and three promotions into empty sets
    // take entries 2 to 4, so that a fourth promotion takes entry 5. A delta
    // to that row while its fetch waits makes its first fill stale, so the
    // row is fetched again and installed, and no promotion is abandoned.
    task stale_fill_in_last_entries();
      id_t rows [$];
      id_t other_rows [$];
      int tags [$];
      logic [31:0] value;
      note("directed: stale fill in transit entry 5");
      register_write(3, 1, 32'd0);
      block_stream(3, 9200, other_rows);
      for (int index = 0; index < 2; index++) begin
        rows.push_back(row_id(3, 20 + index, 9300));
        send_delta(rows[index], random_delta(0));
        wait_cycles(40);
      end
      for (int index = 0; index < 4; index++) begin
        int tag;
        rows.push_back(row_id(3, 100 + index, 9300));
        send_lookup(rows[rows.size() - 1], tag);
        tags.push_back(tag);
        wait_cycles(40);
      end
      send_delta(rows[5], random_delta(0));
      wait_cycles(60);
      wb_credit_hold = 1'b0;
      foreach (tags[index]) begin
        wait_tag(tags[index]);
        if (kind_of(tags[index]) != int'(RSP_STAGED)) begin
          fail($sformatf("stale fill in transit entry 5: lookup of promoted row %0d answered with kind %0d, expected 1",
                         index, kind_of(tags[index])));
        end
      end
      drain("stale fill in transit entry 5");
      register_read(3, 1, value);
      if (value != 32'h0000_0004) begin
        fail($sformatf("stale fill in transit entry 5: SLICE_STATS 0x%08h, expected four installs and no abandoned promotion",
                       value));
      end
      append(rows, other_rows);
      check_rows(rows, "stale fill in transit entry 5");
    endtask

    // Every transit entry is freed after use: in each slice, two rounds of
    // four promotions with victims, started together while fills are held,
    // each round taking all eight entries. Every new row must be answered
    // from staging.
    task transit_table_twice();
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int round = 0; round < 2; round++) begin
          id_t moving [$];
          int tags [$];
          note($sformatf("directed: transit table full, slice %0d, round %0d", slice, round));
          for (int index = 0; index < 4; index++) begin
            id_t rows [$];
            id_t victim;
            id_t newcomer;
            ready_promotion(slice, 110 + 4 * round + index, rows, victim, newcomer);
            moving.push_back(newcomer);
            moving.push_back(victim);
          end
          fill_hold = 1'b1;
          for (int index = 0; index < 4; index++) begin
            int tag;
            send_lookup(moving[2 * index], tag);
            tags.push_back(tag);
          end
          wait_cycles(100);
          fill_hold = 1'b0;
          drain($sformatf("transit table full, slice %0d, round %0d", slice, round));
          foreach (tags[index]) begin
            if (kind_of(tags[index]) != int'(RSP_STAGED)) begin
              fail($sformatf("transit table full, slice %0d, round %0d: new row %0d answered with kind %0d, expected 1",
                             slice, round, index, kind_of(tags[index])));
            end
          end
          check_rows(moving, $sformatf("transit table full, slice %0d, round %0d", slice, round));
        end
      end
    endtask

    // Four staged responses of one slice wait in its port at once. While
    // pu_rsp_ready is low, hot lookups reserve ten places of the response
    // buffer and a staged response of another slice the eleventh, so that
    // the four staged responses of four promotions in one slice are pushed
    // and not granted. Each must be answered once pu_rsp_ready rises.
    task four_staged_waiting();
      id_t hot_rows [$];
      working_set(1, 3, 60, 9500, hot_rows);
      make_hot(hot_rows, 8, "four staged responses: hot rows");
      for (int slice = 0; slice < SLICES; slice++) begin
        id_t rows [$];
        int tags [$];
        int tag;
        int reads;
        note($sformatf("directed: four staged responses of slice %0d", slice));
        fill_hold = 1'b1;
        reads = adapter_reads;
        rows.push_back(row_id((slice + 1) % SLICES, 80 + slice, 9610));
        send_lookup(rows[0], tag);
        tags.push_back(tag);
        wait_until_reads(reads + 1);
        for (int index = 1; index <= 4; index++) begin
          rows.push_back(row_id(slice, 70 + index, 9600 + slice));
          send_lookup(rows[index], tag);
          tags.push_back(tag);
          wait_until_reads(reads + index + 1);
        end
        // The slice itself holds no lookup credit while its four lookups wait
        rsp_ready_hold = 1'b1;
        for (int index = 0; index < 12; index++) begin
          int hot_tag;
          id_t others [$];
          others = hot_rows.find(row) with (slice_of(row) != slice);
          send_lookup(others[index % others.size()], hot_tag);
        end
        wait_cycles(60);
        release_one_fill();
        wait_cycles(60);
        fill_hold = 1'b0;
        wait_cycles(100);
        rsp_ready_hold = 1'b0;
        drain($sformatf("four staged responses of slice %0d", slice), 3000);
        foreach (tags[index]) begin
          if (kind_of(tags[index]) != int'(RSP_STAGED)) begin
            fail($sformatf("four staged responses of slice %0d: lookup %0d answered with kind %0d, expected 1", slice,
                           index, kind_of(tags[index])));
          end
        end
      end

      // Every place of the response buffer is free again: 48 hot lookups
      // rotating over the slices are taken one per cycle, each answered in
      // exactly 10 cycles
      begin
        int first_tag;
        int last_tag;
        scoreboard.latency_rule = LATENCY_EXACT;
        for (int index = 0; index < 48; index++) begin
          int tag;
          send_lookup(hot_rows[index % hot_rows.size()], tag);
          if (index == 0) begin
            first_tag = tag;
          end
          last_tag = tag;
        end
        drain("four staged responses: lookups after", 3000);
        scoreboard.latency_rule = LATENCY_AT_LEAST;
        if (scoreboard.last_accept.exists(first_tag) && scoreboard.last_accept.exists(last_tag)
            && scoreboard.last_accept[last_tag] - scoreboard.last_accept[first_tag] != 47) begin
          fail($sformatf("four staged responses: 48 hot lookups over the four slices taken in %0d cycles, expected one per cycle",
                         scoreboard.last_accept[last_tag] - scoreboard.last_accept[first_tag] + 1));
        end
      end
    endtask

    // Requests that the engine holds while the fabric returns no request
    // slot: the fetch uses at least 15 of the 16 places of the request FIFO,
    // and its head register on fclk takes one more (Top microarchitecture,
    // sections "Fetch and fetch context" and "Crossing FIFOs"). An adapter
    // of two slots takes the first two accumulates, so the FIFO fills with
    // its read pointer at 3. A fabric reset then loses every accumulate
    // held, and FABRIC_STATUS counts exactly those.
    localparam int REQUESTS_HELD_MIN = 15 + 1;
    localparam int REQUESTS_HELD_MAX = 16 + 1;

    task request_fifo_held();
      id_t rows [$];
      logic [31:0] value;
      int accumulates_before;
      int forgiven_before;
      note("directed: requests held at the request FIFO");
      req_slots = 2;
      req_credit_hold = 1'b1;
      between_edges();
      fabric_reset();
      wait_cycles(40);
      register_write(int'(CFG_TARGET_ENGINE), 1, 32'd0);
      accumulates_before = adapter_accumulates;
      forgiven_before = scoreboard.forgiven_rows;
      for (int index = 0; index < 40; index++) begin
        rows.push_back(row_id(index % SLICES, 44 + index % 16, 9700 + index));
        send_delta(rows[index], random_delta(0));
      end
      wait_cycles(400);
      if (adapter_accumulates - accumulates_before != 2) begin
        fail($sformatf("requests held: the adapter took %0d accumulates against 2 request slots",
                       adapter_accumulates - accumulates_before));
      end

      between_edges();
      assert_fabric();
      req_slots = 16;
      req_credit_hold = 1'b0;
      hold_reset();
      release_fabric();
      drain("requests held at the request FIFO");
      register_read(int'(CFG_TARGET_ENGINE), 1, value);
      note($sformatf("FABRIC_STATUS 0x%08h after frst_n with the request FIFO full", value));
      if (int'(value[15:0]) < REQUESTS_HELD_MIN || int'(value[15:0]) > REQUESTS_HELD_MAX) begin
        fail($sformatf("requests held: FABRIC_STATUS counts %0d accumulates lost to frst_n with no request slot free, expected %0d to %0d in the request FIFO and its head register",
                       value[15:0], REQUESTS_HELD_MIN, REQUESTS_HELD_MAX));
      end
      check_rows(rows, "requests held at the request FIFO");
      if (scoreboard.forgiven_rows - forgiven_before > int'(value[15:0])) begin
        fail($sformatf("requests held: %0d rows lost deltas to frst_n, but FABRIC_STATUS counts %0d lost writes",
                       scoreboard.forgiven_rows - forgiven_before, value[15:0]));
      end
      register_write(int'(CFG_TARGET_ENGINE), 1, 32'd0);
    endtask

    // The merge counts up to 4 waiting staged responses of a slice, one per
    // staged-response credit. Slices 1 and 3 each have a victim in staging,
    // kept there by a stream held full of accumulates, so that every lookup
    // of a victim is answered staged. Each slice gets 4 staged responses
    // waiting at the merge and more lookups decided behind them, so that a
    // grant to it is followed by its next push before the grants come round
    // to it again: hot lookups of slices 0 and 2 at the full rate leave one
    // free slot in seven, and the two slices take turns in them.
    localparam int GROUPS [3] = '{3, 3, 1};

    task staged_behind_grants();
      id_t rows [$];
      id_t victims [SLICES];
      id_t newcomers [SLICES];
      id_t others [$];
      id_t hot_rows [$];
      id_t cold_rows [$];
      int victim_tags [$];
      int count;
      int tag;
      note("directed: staged responses behind the merge's grants");
      for (int slice = 1; slice < SLICES; slice += 2) begin
        ready_promotion(slice, 122, rows, victims[slice], newcomers[slice]);
      end
      working_set(1, 2, 124, 9900, others);
      hot_rows = others.find(row) with (slice_of(row) % 2 == 0);
      make_hot(hot_rows, 8, "staged responses behind the merge's grants: hot rows");

      // Accumulates fill the stream
      wb_credit_hold = 1'b1;
      wait_cycles(20);
      count = adapter_wb_free + adapter_wb_granted + 18;
      for (int index = 0; index < count; index++) begin
        cold_rows.push_back(row_id(2 * (index % 2), 30 + index % 10, 9950 + index));
        send_delta(cold_rows[index], random_delta(0));
      end
      wait_cycles(150);

      // Each promotion's fetch waits in the stream and its lookup in a wait slot
      for (int slice = 1; slice < SLICES; slice += 2) begin
        send_lookup(newcomers[slice], tag);
      end
      wait_cycles(60);

      // Lookups of the victims of slices 1 and 3 in three groups: three
      // for the wait slots that the promotions leave, three more once those
      // have left their slots, and one more, so that none waits at the
      // router for a lookup credit and slows the dispatch
      foreach (GROUPS[group]) begin
        for (int beat = 0; beat < GROUPS[group]; beat++) begin
          for (int slice = 1; slice < SLICES; slice += 2) begin
            send_lookup(victims[slice], tag);
            victim_tags.push_back(tag);
            send_lookup(hot_rows[(beat + slice) % hot_rows.size()], tag);
          end
        end
        for (int beat = 0; beat < 6; beat++) begin
          send_lookup(hot_rows[beat % hot_rows.size()], tag);
        end
      end
      for (int beat = 0; beat < 600; beat++) begin
        send_lookup(hot_rows[beat % hot_rows.size()], tag);
      end

      wait_cycles(200);
      wb_credit_hold = 1'b0;
      drain("staged responses behind the merge's grants", 3000);
      foreach (victim_tags[index]) begin
        if (kind_of(victim_tags[index]) != int'(RSP_STAGED)) begin
          fail($sformatf("staged responses behind the merge's grants: lookup %0d of a victim answered with kind %0d, expected 1",
                         index, kind_of(victim_tags[index])));
        end
      end
      for (int slice = 1; slice < SLICES; slice += 2) begin
        cold_rows.push_back(victims[slice]);
        cold_rows.push_back(newcomers[slice]);
      end
      check_rows(cold_rows, "staged responses behind the merge's grants");
    endtask

    // An install must not reach the lanes while its own victim waits for
    // its copy-out. In slice 0 a promotion takes transit entry 0 for its
    // new row and entry 4 for its victim, while entries 1 to 3 hold an
    // arriving row, a leaving row whose write has left the slice, and a
    // cold row. A delta to the leaving row is an accumulate and a lane op,
    // and holds every copy until its accumulate leaves the slice, which
    // waits for a write-back credit: the slice's four writes stay out of a
    // request stream held full by accumulates of slice 3. The stream is
    // opened by frst_n, after which the fetch sends the reads first, so the
    // new row's fill arrives before the slice's writes get their credits
    // back. Hot lookups in the victim's bank meet the cycle in which the
    // lanes become free, which is left to the victim's copy-out.
    task install_behind_victim(input int phase);
      id_t rows_a [$];
      id_t rows_b [$];
      id_t others [$];
      id_t lane_rows [$];
      id_t cold_rows [$];
      id_t blocking [$];
      id_t checked [$];
      id_t leaving;
      id_t leaving_newcomer;
      id_t victim;
      id_t newcomer;
      id_t empty_newcomer;
      id_t cold_row;
      int tag;
      int reads;
      int count;
      note($sformatf("directed: install of transit entry 0 behind its victim in entry 4, phase %0d", phase));
      ready_promotion(0, 118 + 2 * phase, rows_a, leaving, leaving_newcomer);
      ready_promotion(0, 119 + 2 * phase, rows_b, victim, newcomer);
      working_set(2, 1, 100 + 2 * phase, 9800 + 10 * phase, others);
      lane_rows = others.find(row) with (slice_of(row) == 0);
      make_hot(lane_rows, 8, "install behind its victim: rows for lane ops");
      empty_newcomer = row_id(0, 105 + phase, 9850 + phase);
      cold_row = row_id(0, 106 + phase, 9860 + phase);
      register_write(3, 0, cfg_reset() & ~(32'(1) << SLICE_CFG_PROMOTE_EN));

      // Entry 0: a promotion into an empty set, its read at the adapter
      fill_hold = 1'b1;
      reads = adapter_reads;
      send_lookup(empty_newcomer, tag);
      wait_until_reads(reads + 1);

      // The stream held full by accumulates of slice 3: the credits that
      // the engine holds, the 16 places of the request FIFO and its head
      // register, and two more left at the fetch. Their last choice leaves
      // the fetch's round robin at slice 0's requests.
      req_grant_hold = 1'b1;
      req_credit_hold = 1'b1;
      wait_cycles(10);
      count = adapter_req_granted + 17 + 2;
      for (int index = 0; index < count; index++) begin
        blocking.push_back(row_id(3, 10 + index % 20, 9870 + 50 * phase + index));
        send_delta(blocking[index], random_delta(0));
      end
      wait_cycles(300);

      // Entries 1 and 2: four lane ops hold the copy-out of the leaving row
      // while its promotion's read and one more accumulate take the two
      // places opened in the stream
      for (int index = 0; index < 4; index++) begin
        send_delta(lane_rows[index % 2], random_delta(0));
      end
      while (delta_queue.size() > 0 || delta_showing) begin
        @(posedge vif.clk);
      end
      send_lookup(leaving_newcomer, tag);
      wait_cycles(20);
      req_grants_extra = 2;
      wait_cycles(100);

      // Entry 3: a cold row whose three accumulates take the slice's other
      // write-back credits
      for (int index = 0; index < 3; index++) begin
        send_delta(cold_row, random_delta(0));
      end
      wait_cycles(60);

      // Entry 0 is freed once its fill is installed
      release_one_fill();
      wait_cycles(120);

      // The held delta, then the promotion into entries 0 and 4
      send_delta(leaving, random_delta(0));
      wait_cycles(40);
      fill_latency_min = 1;
      fill_latency_max = 1;
      send_lookup(newcomer, tag);
      for (int index = 0; index < 3; index++) begin
        cold_rows.push_back(row_id(index + 1, 107 + phase, 9880 + 10 * phase + index));
        send_lookup(cold_rows[index], tag);
      end
      wait_cycles(40);

      // Hot lookups in the victim's bank from before frst_n until the copies
      for (int index = 0; index < 120; index++) begin
        send_lookup(rows_b[index % 3], tag, index == 0 ? phase : 0);
      end
      wait_cycles(10);
      between_edges();
      assert_fabric();
      fill_hold = 1'b0;
      req_grant_hold = 1'b0;
      req_grants_extra = 0;
      req_credit_hold = 1'b0;
      hold_reset();
      release_fabric();
      drain($sformatf("install behind its victim, phase %0d", phase));
      fill_latency_min = 12;
      fill_latency_max = 40;
      register_write(3, 0, cfg_reset());
      append(checked, '{leaving, leaving_newcomer, victim, newcomer, empty_newcomer, cold_row});
      append(checked, rows_b);
      append(checked, lane_rows);
      check_rows(checked, $sformatf("install behind its victim, phase %0d", phase));
    endtask

    // An install held at the head of the slot-map write queue by a miss of
    // its own set, which waits in the wait table for a fetch credit while
    // the request stream is full. Hot rows of other sets of the slice are
    // looked up in turn on the other 3 lookup credits, and their count
    // updates wait behind the install, one per way (Slice microarchitecture,
    // section "Slot-map port and write queue"). With 7 rows the queue holds
    // 8 entries, and the 3 credits need at most 4 places, since a hit's
    // credit leaves at stage 3 while its own place is held until stage 4.
    // The rate with 7 rows must therefore match the rate with 6.
    //
    // A core reset first, so that the ring starts from the same place, then
    // `extra` count updates of their own. The 7 waiting updates take 7
    // places in a row, so runs with extra at 0 and 6 between them put one
    // of them on every place of the ring.
    localparam int HELD_ROWS = 7;

    task install_held_by_a_miss(input int extra);
      id_t hot_rows [$];
      id_t cold_rows [$];
      id_t blocking [$];
      id_t checked [$];
      id_t newcomer;
      id_t waiting;
      int slice;
      int set;
      int tag;
      int reads;
      int rates [2];
      longint start_cycle;
      note($sformatf("directed: install held by a miss of its set, %0d count updates first", extra));
      slice = 2;
      set = 36;
      drain("install held by a miss: before the reset");
      between_edges();
      core_reset();
      expect_ready("rst_n before the held install");
      wait_cycles(20);
      for (int index = 0; index < HELD_ROWS; index++) begin
        hot_rows.push_back(row_id(slice, 40 + index, 9920 + index));
      end
      make_hot(hot_rows, 8, "install held by a miss: hot rows");
      wait_cycles(100);
      for (int index = 0; index < extra; index++) begin
        expect_kind(hot_rows[0], int'(RSP_HOT), "install held by a miss: count update");
        wait_cycles(10);
      end

      // The new row's read at the adapter, its fill held. An invalid victim
      // way takes the first lookup, with or without MARGIN.
      newcomer = row_id(slice, set, 9903);
      fill_hold = 1'b1;
      reads = adapter_reads;
      send_lookup(newcomer, tag);
      wait_until_reads(reads + 1);
      wait_cycles(20);

      // The stream full of accumulates of the other slices, then four cold
      // reads that take the slice's fetch credits, so that a miss of the
      // new row's set waits
      register_write(slice, 0, cfg_reset() & ~(32'(1) << SLICE_CFG_PROMOTE_EN));
      block_stream(slice, 9700 + 40 * extra, blocking);
      for (int index = 0; index < 4; index++) begin
        cold_rows.push_back(row_id(slice, 60 + index, 9940 + index));
        send_lookup(cold_rows[index], tag);
      end
      wait_cycles(60);
      waiting = row_id(slice, set, 9930);
      send_lookup(waiting, tag);
      wait_cycles(60);
      release_one_fill();
      wait_cycles(100);

      // Six rows in turn, then seven
      for (int rows = HELD_ROWS - 1; rows <= HELD_ROWS; rows++) begin
        for (int index = 0; index < 40 * rows; index++) begin
          send_lookup(hot_rows[index % rows], tag);
        end
        wait_cycles(80);
        scoreboard.open_window();
        start_cycle = cycle;
        wait_cycles(300);
        scoreboard.close_window();
        rates[rows - HELD_ROWS + 1] = per_kcycle(scoreboard.window_lookups, cycle - start_cycle);
        while (lookup_queue.size() > 0 || lookup_showing) begin
          @(posedge vif.clk);
        end
      end
      note($sformatf("install held by a miss: %0d and %0d lookups per 1,000 cycles with 6 and 7 rows", rates[0],
                     rates[1]));
      if (rates[0] == 0 || rates[1] * 100 < rates[0] * 99) begin
        fail($sformatf("install held by a miss, %0d count updates first: %0d lookups per 1,000 cycles with 7 rows against %0d with 6, although the queue holds 8 entries and leaves 4 places for 3 credits",
                       extra, rates[1], rates[0]));
      end

      fill_hold = 1'b0;
      wb_credit_hold = 1'b0;
      req_credit_hold = 1'b0;
      drain($sformatf("install held by a miss, %0d count updates first", extra));
      register_write(slice, 0, cfg_reset());
      expect_kind(newcomer, int'(RSP_HOT), "install held by a miss: the new row");
      checked = hot_rows;
      append(checked, cold_rows);
      append(checked, blocking);
      append(checked, '{newcomer, waiting});
      check_rows(checked, $sformatf("install held by a miss, %0d count updates first", extra));
    endtask

    // The last lane op passes its result row on only to an op with the same
    // kind of destination. An op into staging still carries a hot-store
    // location, that of way 0 of its set, so a delta to the hot row in way 0
    // of a staged victim's set, long after a delta to the victim, must read
    // its own row. The victim stays in transit behind a request stream held
    // full, and each delta to it is an accumulate and then a lane op into
    // staging.
    task hot_row_after_staged_row();
      id_t rows [$];
      id_t blocking [$];
      id_t checked [$];
      id_t victim;
      id_t newcomer;
      id_t way_zero_row;
      int slice;
      int set;
      int tag;
      int staged_tag;
      note("directed: a hot row after a staged row");
      slice = 2;
      set = 94;
      ready_promotion(slice, set, rows, victim, newcomer);
      way_zero_row = scoreboard.slotmap.row[slice][set][0];
      if (way_zero_row == victim) begin
        fail("hot row after a staged row: the victim is in way 0");
      end
      block_stream(slice, 10100, blocking);
      send_lookup(newcomer, tag);
      wait_cycles(100);

      for (int round = 0; round < 2; round++) begin
        send_delta(victim, random_delta(0));
        wait_cycles(60);
        send_delta(way_zero_row, random_delta(0));
        wait_cycles(60);
      end
      send_lookup(victim, staged_tag);
      wait_tag(staged_tag, 400);
      if (kind_of(staged_tag) != int'(RSP_STAGED)) begin
        fail($sformatf("hot row after a staged row: lookup of the victim with its write held answered with kind %0d, expected 1",
                       kind_of(staged_tag)));
      end

      wb_credit_hold = 1'b0;
      drain("hot row after a staged row");
      checked = rows;
      append(checked, blocking);
      checked.push_back(newcomer);
      check_rows(checked, "hot row after a staged row");
    endtask

    // A fetch sent again waits for a fetch credit. After a core reset,
    // promotions into four empty sets of slice 2 take transit entries 0 to
    // 3 with their fills held, and a delta to the row in entry 3 makes its
    // first fill stale. The fills of entries 0 to 2 are let through, and
    // misses of other sets then take the slice's fetch credits while the
    // fabric returns no request slot. The stale fill of entry 3 arrives with
    // the row's accumulate placed and no fetch credit held, so the row must
    // be fetched once a credit returns and its lookup answered from staging.
    task refetch_without_credit();
      id_t rows [$];
      id_t cold_rows [$];
      int tags [$];
      int slice;
      int tag;
      int reads;
      int accumulates;
      note("directed: a fetch sent again after a wait for a fetch credit");
      slice = 2;
      drain("refetch without a fetch credit: before the reset");
      between_edges();
      core_reset();
      expect_ready("rst_n before the refetch");
      wait_cycles(20);

      // Entries 0 to 3, the last fill made stale
      fill_hold = 1'b1;
      for (int index = 0; index < 4; index++) begin
        reads = adapter_reads;
        rows.push_back(row_id(slice, 95 + index, 10200));
        send_lookup(rows[index], tag);
        tags.push_back(tag);
        wait_until_reads(reads + 1);
      end
      accumulates = adapter_accumulates;
      send_delta(rows[3], random_delta(0));
      wait_until_accumulates(accumulates + 1);
      for (int index = 0; index < 3; index++) begin
        release_one_fill();
      end
      wait_cycles(150);

      // No fetch credit left when the stale fill arrives
      register_write(slice, 0, cfg_reset() & ~(32'(1) << SLICE_CFG_PROMOTE_EN));
      req_credit_hold = 1'b1;
      for (int index = 0; index < 48; index++) begin
        cold_rows.push_back(row_id(slice, 20 + index % 24, 10300 + index));
        send_lookup(cold_rows[index], tag);
      end
      wait_cycles(300);
      release_one_fill();
      wait_cycles(100);

      fill_hold = 1'b0;
      req_credit_hold = 1'b0;
      foreach (tags[index]) begin
        wait_tag(tags[index], 3000);
        if (kind_of(tags[index]) != int'(RSP_STAGED)) begin
          fail($sformatf("refetch without a fetch credit: lookup of promoted row %0d answered with kind %0d, expected 1",
                         index, kind_of(tags[index])));
          return;
        end
      end
      drain("refetch without a fetch credit");
      register_write(slice, 0, cfg_reset());
      append(cold_rows, rows);
      check_rows(cold_rows, "refetch without a fetch credit");
    endtask

    task test_directed();
      slice_cfg_margin();
      install_beside_waiting_misses();
      stale_fill_in_last_entries();
      transit_table_twice();
      four_staged_waiting();
      request_fifo_held();
      staged_behind_grants();
      for (int phase = 0; phase < 2; phase++) begin
        install_behind_victim(phase);
      end
      install_held_by_a_miss(0);
      install_held_by_a_miss(6);
      hot_row_after_staged_row();
      refetch_without_credit();
    endtask

    // RUN SELECTION

    task run(input string name);
      check_hash_constants();
      check_bf16_model();
      power_up_reset();
      case (name)
        "workload": test_workload();
        "mixed": test_mixed();
        "resets": test_resets();
        "reset_sweep": test_reset_sweep();
        "reset_random": test_reset_random();
        "review": test_review();
        "ageing": test_ageing();
        "promotion": test_promotion();
        "saturation": test_saturation();
        "directed": test_directed();
        default: fail($sformatf("unknown test '%s'", name));
      endcase
    endtask

  endclass

endpackage
