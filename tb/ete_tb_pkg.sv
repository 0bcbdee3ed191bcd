`timescale 1ns/1ps
// Shared state of the engine testbench.
package ete_tb_pkg;

  import ete_pkg::*;
  import ete_model_pkg::*;

  // TIME

  longint cycle = 0;                   // clk edges since time zero
  longint fabric_cycle = 0;            // fclk edges since time zero
  bit checks_enabled = 1'b0;           // set once the first reset has acted
  bit design_reset_done = 1'b0;        // the power-up reset is over
  bit resets_held_off = 1'b0;          // test_mode is high, so the engine ignores rst_n
  bit revision_b = 1'b0;               // +revision=b: SLICE_CFG has MARGIN

  // REPORTING
  // Each kind of mismatch is printed a few times and counted, so that one
  // frequent fault does not hide the others.

  int errors = 0;
  int errors_of [string];
  localparam int REPORTED_PER_KIND = 5;

  function automatic void fail_as(input string kind, input string message);
    errors++;
    if (!errors_of.exists(kind)) begin
      errors_of[kind] = 0;
    end
    errors_of[kind]++;
    if (errors_of[kind] <= REPORTED_PER_KIND) begin
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // True once a kind has been printed as often as it will be, so that
  // callers can skip formatting its message
  function automatic bit quiet(input string kind);
    return errors_of.exists(kind) && errors_of[kind] >= REPORTED_PER_KIND;
  endfunction

  function automatic void fail(input string message);
    fail_as("other", message);
  endfunction

  function automatic void report_errors();
    foreach (errors_of[kind]) begin
      $display("ERRORS %0d of kind '%s'", errors_of[kind], kind);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  // STIMULUS

  typedef struct {
    bit cfg;
    id_t id;
    logic [11:0] tag;
    int gap;                           // idle cycles before the beat is shown
  } lookup_item_t;

  typedef struct {
    id_t id;
    row_t data;
    int gap;
  } delta_item_t;

  lookup_item_t lookup_queue [$];
  delta_item_t delta_queue [$];
  bit lookup_showing = 1'b0;           // a beat is on pu_lk, waiting for ready
  logic lookup_ready_seen = 1'b0;      // pu_lk_ready and pu_gd_ready at the last clk edge
  logic delta_ready_seen = 1'b0;
  bit delta_showing = 1'b0;

  // Tags in use, and tags lost to a core reset, which are never reused
  bit tag_busy [4096];
  bit tag_retired [4096];
  int next_tag = 0;

  function automatic int allocate_tag();
    for (int attempt = 0; attempt < 4096; attempt++) begin
      int candidate;
      candidate = (next_tag + attempt) % 4096;
      if (!tag_busy[candidate] && !tag_retired[candidate]) begin
        tag_busy[candidate] = 1'b1;
        next_tag = (candidate + 1) % 4096;
        return candidate;
      end
    end
    return -1;
  endfunction

  // CONTROLS

  int rsp_ready_percent = 100;         // chance of pu_rsp_ready in a cycle
  bit rsp_ready_hold = 1'b0;           // forces pu_rsp_ready low
  int lookup_gap_percent = 0;          // chance of an idle lookup cycle
  int delta_gap_percent = 0;

  bit req_credit_hold = 1'b0;          // the adapter returns no request slot
  bit req_grant_hold = 1'b0;           // the adapter grants no request credit
  int req_grants_extra = 0;            // single request credits granted while held
  bit wb_credit_hold = 1'b0;           // the adapter returns no write-data slot
  bit fill_hold = 1'b0;                // the adapter sends no fill
  int fill_latency_min = 12;           // fclk cycles from read to fill
  int fill_latency_max = 40;
  int req_slots = 16;
  int wb_slots = 8;

  // FABRIC MEMORY

  class ete_fabric_memory;
    row_t rows [id_t];

    // In the two-state simulator, reading an associative array in an
    // expression inserts the key, even in the arm of ?: that is not taken,
    // so the test comes first
    function row_t read(input id_t id);
      if (rows.exists(id)) begin
        return rows[id];
      end
      return row_initial(id);
    endfunction

    function void write(input id_t id, input row_t data);
      rows[id] = data;
    endfunction

    function void accumulate(input id_t id, input row_t data);
      rows[id] = row_add(read(id), data);
    endfunction
  endclass

  ete_fabric_memory fabric_memory = new();

  // ADAPTER STATE SEEN BY TESTS

  int adapter_fill_credits = 0;        // fill credits the adapter holds
  int adapter_reads_waiting = 0;       // reads not yet filled
  int adapter_fills_sent = 0;
  int adapter_writes = 0;
  int adapter_accumulates = 0;
  int adapter_reads = 0;
  int adapter_writes_of [id_t];        // writes executed, by row
  int adapter_reads_discarded = 0;     // reads dropped by the adapter at frst_n
  int adapter_wb_free = 0;             // write-data slots free and not granted
  int adapter_wb_granted = 0;          // write-data credits granted and not used
  int adapter_req_granted = 0;         // request credits granted and not used

  // DELTAS

  // Random deltas are small normal values; specials are rare and kept to
  // a few elements, so that a row never becomes all NaN or infinity.
  function automatic row_t random_delta(input int special_percent);
    row_t data;
    for (int element = 0; element < ROW_ELEMENTS; element++) begin
      logic [15:0] value;
      value = {1'($urandom), 8'($urandom_range(110, 122)), 7'($urandom)};
      if (element < 4 && $urandom_range(0, 99) < special_percent) begin
        case ($urandom_range(0, 6))
          0: value = 16'h0000;
          1: value = 16'h8000;
          2: value = {1'($urandom), 8'h00, 7'($urandom_range(1, 127))};
          3: value = {1'($urandom), 8'hfe, 7'($urandom)};
          4: value = {1'($urandom), 8'hff, 7'h00};
          5: value = {1'($urandom), 8'hff, 7'($urandom_range(1, 127))};
          default: value = {1'($urandom), 8'($urandom_range(1, 8)), 7'($urandom)};
        endcase
      end
      data[16*element +: 16] = value;
    end
    return data;
  endfunction

endpackage
