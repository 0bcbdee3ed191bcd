`timescale 1ns/1ps
// Directed cases of the promotion margin of revision B.
package ete_margin_tests_pkg;

  import ete_pkg::*;
  import ete_model_pkg::*;
  import ete_tb_pkg::*;
  import ete_scoreboard_pkg::*;
  import ete_tests_pkg::*;

  localparam logic [31:0] CFG_RESET_B = 32'h0012_0023;

  class ete_margin_tests extends ete_tests;

    int next_index = 7000;

    function new(input virtual ete_tb_if bus, input int run_seed);
      super.new(bus, run_seed);
    endfunction

    // COMMON STEPS

    // Promotion on, ageing off, AGE_SHIFT at its reset value
    function logic [31:0] margin_cfg(input logic [3:0] margin);
      return 32'h0012_0001 | {24'd0, margin, 4'd0};
    endfunction

    function logic [3:0] margin_of(input int slice);
      return scoreboard.slice_cfg[slice][SLICE_CFG_MARGIN_LSB +: 4];
    endfunction

    // Estimate that the next lookup of a row will produce
    function logic [15:0] next_estimate(input id_t id);
      return scoreboard.sketch.estimate(id) + 16'd1;
    endfunction

    // Kind of the next lookup of a cold row, by the reference model's rule
    function int expected_kind(input id_t id, input logic [3:0] margin);
      return scoreboard.slotmap.promotes(slice_of(id), set_of(id), next_estimate(id), margin)
             ? int'(RSP_STAGED) : int'(RSP_COLD);
    endfunction

    // A row of the set that the slot map does not hold and whose next
    // lookup estimates at most target
    task new_row(input int slice, input int set, input logic [15:0] target, output id_t id);
      id = '0;
      for (int attempt = 0; attempt < 64 && id == '0; attempt++) begin
        id_t candidate;
        candidate = row_id(slice, set, next_index);
        next_index++;
        if (scoreboard.slotmap.find(candidate) < 0 && next_estimate(candidate) <= target) begin
          id = candidate;
        end
      end
      if (id == '0) begin
        fail($sformatf("margin: no new row of slice %0d set %0d estimates %0d or less", slice, set, target));
      end
    endtask

    // Looks a cold row up until its next lookup will estimate target. Each
    // lookup must be answered as the rule says.
    task raise_to(input id_t id, input logic [15:0] target, input string what);
      int kind;
      int expected;
      int lookups;
      lookups = 0;
      while (next_estimate(id) < target && lookups < 80) begin
        expected = expected_kind(id, margin_of(slice_of(id)));
        lookup_wait(id, kind);
        if (kind != expected) begin
          fail($sformatf("%s: 0x%012h on its way up answered with kind %0d, expected %0d", what, id, kind,
                         expected));
        end
        lookups++;
      end
    endtask

    task expect_lookup(input id_t id, input logic [3:0] margin, input bit promoted, input string what);
      int kind;
      int expected;
      logic [15:0] estimate;
      logic [15:0] count;
      estimate = next_estimate(id);
      count = scoreboard.slotmap.victim_count(slice_of(id), set_of(id));
      expected = expected_kind(id, margin);
      if (expected != (promoted ? int'(RSP_STAGED) : int'(RSP_COLD))) begin
        fail($sformatf("%s: the model gives kind %0d at estimate %0d, victim's count %0d and margin %0d, the case meant %s",
                       what, expected, estimate, count, margin, promoted ? "a promotion" : "a cold read"));
      end
      lookup_wait(id, kind);
      if (kind != expected) begin
        fail($sformatf("%s: 0x%012h at estimate %0d against the victim's count %0d and margin %0d answered with kind %0d, expected %0d",
                       what, id, estimate, count, margin, kind, expected));
      end
    endtask

    // In a full set: the lookup that estimates the victim's count plus the
    // margin stays cold and the next one is promoted
    task threshold_case(input int slice, input int set, input logic [3:0] margin, input string what);
      id_t rows [$];
      id_t newcomer;
      logic [15:0] count;
      note($sformatf("margin: %s", what));
      fill_set(slice, set, 6000 + 10 * set, rows);
      count = scoreboard.slotmap.victim_count(slice, set);
      new_row(slice, set, count + 16'(margin), newcomer);
      raise_to(newcomer, count + 16'(margin), what);
      expect_lookup(newcomer, margin, 1'b0, {what, ", estimate equal to count plus margin"});
      expect_lookup(newcomer, margin, 1'b1, {what, ", estimate above count plus margin"});
      drain(what);
    endtask

    task expect_cfg(input int slice, input logic [31:0] expected, input string what);
      logic [31:0] value;
      register_read(slice, 0, value);
      if (value !== expected) begin
        fail($sformatf("%s: SLICE_CFG of slice %0d reads 0x%08h, expected 0x%08h", what, slice, value, expected));
      end
    endtask

    // CASES

    task reset_value();
      id_t pool [$];
      int tag;
      note("margin: reset value");
      for (int slice = 0; slice < SLICES; slice++) begin
        expect_cfg(slice, CFG_RESET_B, "after the power-up reset");
      end

      // A core reset in mid-traffic restores the field
      for (int slice = 0; slice < SLICES; slice++) begin
        register_write(slice, 0, margin_cfg(4'd9));
      end
      for (int index = 0; index < 24; index++) begin
        send_lookup(row_id(index % SLICES, 100 + index, 6900), tag);
      end
      wait_cycles(30);
      between_edges();
      core_reset();
      expect_ready("margin: core reset");
      drain("margin: core reset");
      for (int slice = 0; slice < SLICES; slice++) begin
        expect_cfg(slice, CFG_RESET_B, "after a core reset in mid-traffic");
      end
    endtask

    task read_back();
      logic [31:0] value;
      logic [31:0] written;
      note("margin: write and read-back");
      for (int margin = 0; margin < 16; margin++) begin
        written = 32'h0009_0002 | {24'd0, 4'(margin), 4'd0};
        register_access(1'b1, 1, 0, written, value);
        if (value !== written) begin
          fail($sformatf("read-back: a write of 0x%08h returns 0x%08h", written, value));
        end
        expect_cfg(1, written, "read-back");
      end

      // Reserved bits read zero, the margin keeps its four bits and AGE_SHIFT is held at 24
      register_access(1'b1, 1, 0, 32'hffff_ffff, value);
      if (value !== 32'h0018_00f3) begin
        fail($sformatf("read-back: a write of 0xffffffff returns 0x%08h, expected 0x001800f3", value));
      end
      expect_cfg(1, 32'h0018_00f3, "read-back of all ones");
      register_write(1, 0, CFG_RESET_B);
    endtask

    // A free way takes a new row at its first lookup, whatever the margin
    task free_way();
      id_t row;
      note("margin: free way");
      register_write(3, 0, margin_cfg(4'd15));
      row = row_id(3, 40, 6950);
      expect_lookup(row, 4'd15, 1'b1, "free way at margin 15");
      drain("free way");
    endtask

    // A packet that changes the margin right behind a lookup lands while the
    // lookup waits for its decision, which must use the margin that the
    // lookup found. A lookup right behind the packet uses the new margin.
    task write_in_flight(input int slice, input int set, input logic [3:0] old_margin, input logic [3:0] new_margin,
                         input string what);
      id_t rows [$];
      id_t others [$];
      id_t first;
      id_t second;
      logic [15:0] count;
      logic [15:0] other_count;
      int first_expected;
      int second_expected;
      int first_tag;
      int second_tag;
      int tag;
      note($sformatf("margin: %s", what));

      // The rows are raised at margin 15, so that none of them is promoted on its way
      register_write(slice, 0, margin_cfg(4'd15));
      fill_set(slice, set, 6000 + 10 * set, rows);
      fill_set(slice, set + 1, 6000 + 10 * (set + 1), others);
      count = scoreboard.slotmap.victim_count(slice, set);
      other_count = scoreboard.slotmap.victim_count(slice, set + 1);

      // The first row's decisive lookup estimates the count plus the larger
      // margin, the second's the count plus the smaller one plus one
      new_row(slice, set, count + 16'(old_margin > new_margin ? old_margin : new_margin), first);
      raise_to(first, count + 16'(old_margin > new_margin ? old_margin : new_margin), what);
      new_row(slice, set + 1, other_count + 16'(old_margin < new_margin ? old_margin : new_margin) + 16'd1, second);
      raise_to(second, other_count + 16'(old_margin < new_margin ? old_margin : new_margin) + 16'd1, what);
      first_expected = expected_kind(first, old_margin);
      second_expected = expected_kind(second, new_margin);
      if (first_expected == second_expected) begin
        fail($sformatf("%s: the model gives both lookups kind %0d", what, first_expected));
      end
      register_write(slice, 0, margin_cfg(old_margin));

      send_lookup(first, first_tag);
      send_config(1'b1, slice, 0, margin_cfg(new_margin), tag);
      send_lookup(second, second_tag);
      wait_tag(first_tag);
      wait_tag(tag);
      wait_tag(second_tag);
      if (kind_of(first_tag) != first_expected) begin
        fail($sformatf("%s: the lookup just before the margin changed from %0d to %0d answered with kind %0d, expected %0d",
                       what, old_margin, new_margin, kind_of(first_tag), first_expected));
      end
      if (kind_of(second_tag) != second_expected) begin
        fail($sformatf("%s: the lookup just after the margin changed from %0d to %0d answered with kind %0d, expected %0d",
                       what, old_margin, new_margin, kind_of(second_tag), second_expected));
      end
      drain(what);
    endtask

    // RUN

    task test_margin();
      if (!revision_b) begin
        fail("margin: the run needs +revision=b");
        return;
      end
      reset_value();
      read_back();
      threshold_case(0, 20, 4'd2, "margin 2 at its reset value");
      register_write(1, 0, margin_cfg(4'd0));
      threshold_case(1, 21, 4'd0, "margin 0");
      register_write(2, 0, margin_cfg(4'd15));
      threshold_case(2, 22, 4'd15, "margin 15");
      register_write(3, 0, margin_cfg(4'd7));
      threshold_case(3, 23, 4'd7, "margin 7");
      free_way();
      write_in_flight(0, 30, 4'd2, 4'd0, "write from 2 to 0 in flight");
      write_in_flight(1, 32, 4'd0, 4'd15, "write from 0 to 15 in flight");
      write_in_flight(2, 34, 4'd15, 4'd1, "write from 15 to 1 in flight");
    endtask

    task run_margin();
      check_hash_constants();
      power_up_reset();
      test_margin();
    endtask

    // The sign-off bench takes twelve runs, so revision B's directed run carries the margin
    // cases after a reset of both clocks.
    task run_directed_and_margin();
      run("directed");
      between_edges();
      both_reset();
      test_margin();
    endtask

  endclass

endpackage
