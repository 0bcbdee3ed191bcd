`timescale 1ns/1ps
// Scoreboard of the engine testbench.
package ete_scoreboard_pkg;

  import ete_pkg::*;
  import ete_model_pkg::*;
  import ete_tb_pkg::*;

  localparam int HOT_LATENCY = 10;
  localparam int HOT_LATENCY_TARGET = 12;

  // How closely a hot hit's latency is checked. A lookup may wait for
  // dispatch (a slice without credits, a lookup before it to the same
  // slice, a cycle left for a staged or cold response), so the exact
  // figures hold only where the test rules those out.
  typedef enum int {
    LATENCY_AT_LEAST,                  // 10 or more
    LATENCY_EXACT,                     // lookups rotating over slices, all hits
    LATENCY_SAME_SLICE,                // consecutive lookups to one slice: 10 to 12
    LATENCY_TARGET                     // at most the 12-cycle target
  } latency_rule_t;
  localparam logic [31:0] SLICE_CFG_WRITABLE = 32'h001f_0003;
  localparam logic [31:0] SLICE_CFG_WRITABLE_B = 32'h001f_00f3;
  localparam logic [31:0] SLICE_CFG_RESET_B = 32'h0012_0023;

  // SLICE_CFG after reset, and its writable fields, in the revision under test
  function automatic logic [31:0] cfg_reset();
    return revision_b ? SLICE_CFG_RESET_B : SLICE_CFG_RESET;
  endfunction

  function automatic logic [31:0] cfg_writable();
    return revision_b ? SLICE_CFG_WRITABLE_B : SLICE_CFG_WRITABLE;
  endfunction

  typedef struct {
    bit cfg;
    id_t id;
    longint accept_cycle;
    int min_prefix;                    // deltas before the last fence
    bit clean;                         // no response waited when accepted
    longint stalls;                    // response stalls seen at acceptance
    bit unknown_data;
    bit suspect;
    logic [15:0] estimate;             // sketch estimate that the lookup produced
    int agings;                        // ageings of its slice before the lookup's own ageing point
    latency_rule_t latency_rule;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;          // bits of the register value that are known
  } pending_t;

  class ete_scoreboard;
    ete_row_model rows;
    ete_sketch_model sketch;
    ete_slotmap_model slotmap;

    pending_t pending [int];

    // DELTA ORDER AND FENCES
    longint delta_order = 0;
    longint fence_order = 0;

    // REGISTERS
    logic [31:0] slice_cfg [SLICES];
    int lanes = 0;

    // RESPONSES SEEN BY TESTS
    int last_kind [int];               // by tag
    logic [31:0] last_register [int];
    longint last_accept [int];
    longint last_answer [int];         // cycle of the response, by tag

    // PROMOTION EVIDENCE IN THIS CORE EPOCH
    longint first_hot_accept [id_t];
    longint first_staged_accept [id_t];

    // HOT LATENCY RULE FOR NEW LOOKUPS
    latency_rule_t latency_rule = LATENCY_AT_LEAST;
    int latency_free_slice = -1;       // a slice whose lookups may wait whatever the rule

    // FABRIC RESET
    // A row is suspect when a fabric reset may have lost one of its writes or
    // accumulates. A mismatch of a suspect row stops its checks instead of
    // failing, and is counted.
    bit fabric_window = 1'b0;
    bit suspect [id_t];
    int forgiven_rows = 0;

    // SLOT-MAP TRACKING
    bit leaving [id_t];

    // COUNTS
    longint lookups_accepted = 0;
    longint deltas_accepted = 0;
    longint responses [4];
    longint hot_latency_max = 0;
    longint lookups_lost = 0;

    // FIGURE WINDOW
    bit window_open = 1'b0;
    longint window_hot = 0;
    longint window_deltas = 0;
    longint window_lookups = 0;
    longint window_latency_max = 0;

    function new();
      rows = new();
      sketch = new();
      slotmap = new();
      for (int kind = 0; kind < 4; kind++) begin
        responses[kind] = 0;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_cfg[slice] = cfg_reset();
      end
    endfunction

    // ROWS

    function void touch(input id_t id);
      if (!rows.touched(id)) begin
        rows.start(id, fabric_memory.read(id));
      end
    endfunction

    // LOOKUP AND CONFIGURATION BEATS

    function void lookup_accepted(input bit cfg, input id_t id, input int tag, input bit clean,
                                  input longint stalls);
      pending_t entry;
      if (pending.exists(tag)) begin
        fail($sformatf("tag %0d accepted again while its response is outstanding", tag));
      end
      entry.cfg = cfg;
      entry.id = id;
      entry.accept_cycle = cycle;
      entry.clean = clean;
      entry.stalls = stalls;
      entry.unknown_data = 1'b0;
      entry.suspect = 1'b0;
      entry.estimate = '0;
      entry.agings = 0;
      entry.latency_rule = (!cfg && slice_of(id) == latency_free_slice) ? LATENCY_AT_LEAST : latency_rule;
      entry.min_prefix = 0;
      entry.expect_value = '0;
      entry.expect_mask = '0;
      if (cfg) begin
        register_access(id, entry.expect_value, entry.expect_mask);
        fence_order = delta_order;
      end else begin
        logic [15:0] estimate;
        bit aged;
        touch(id);
        entry.min_prefix = rows.deltas_before(id, fence_order);
        entry.unknown_data = rows.unknown[id];
        entry.suspect = suspect.exists(id);
        estimate = sketch.lookup(id, aged);
        entry.estimate = estimate;
        entry.agings = sketch.agings[slice_of(id)] - int'(aged);
        slotmap.update_count(id, estimate);
        if (aged) begin
          slotmap.age(slice_of(id));
        end
        lookups_accepted++;
        if (window_open) begin
          window_lookups++;
        end
      end
      pending[tag] = entry;
      last_accept[tag] = cycle;
    endfunction

    // Register model: the value a packet must return, and which bits are known
    function void register_access(input id_t body, output logic [31:0] value, output logic [31:0] mask);
      bit write;
      int target;
      int address;
      logic [31:0] data;
      write = body[CFG_WRITE_BIT];
      target = int'(body[CFG_TARGET_LSB +: 3]);
      address = int'(body[CFG_ADDRESS_LSB +: 4]);
      data = body[31:0];
      value = '0;
      mask = '1;
      if (target < SLICES && address == 0) begin
        if (write) begin
          logic [31:0] written;
          written = data & cfg_writable();
          if (written[20:16] < 5'd4) begin
            written[20:16] = 5'd4;
          end
          if (written[20:16] > 5'd24) begin
            written[20:16] = 5'd24;
          end
          slice_cfg[target] = written;
          sketch.configure(target, written);
        end
        value = slice_cfg[target];
      end else if (target < SLICES && address == 1) begin
        if (!write) begin
          mask = '0;
        end
      end else if (target == int'(CFG_TARGET_ENGINE) && address == 0) begin
        value = 32'h4554_0400;
        mask = 32'hffff_ff00;
      end else if (target == int'(CFG_TARGET_ENGINE) && address == 1) begin
        if (!write) begin
          mask = '0;
        end
      end
    endfunction

    // DELTAS

    function void delta_accepted(input id_t id, input row_t data);
      touch(id);
      rows.add_delta(id, data, delta_order);
      delta_order++;
      deltas_accepted++;
      if (fabric_window) begin
        suspect[id] = 1'b1;
      end
      if (window_open) begin
        window_deltas++;
      end
    endfunction

    // RESPONSES

    function void response(input int kind, input int tag, input row_t data, input longint presented,
                           input longint stalls_before);
      pending_t entry;
      longint latency;
      if (!pending.exists(tag)) begin
        fail($sformatf("response kind %0d with tag %0d, which has no beat outstanding", kind, tag));
        return;
      end
      entry = pending[tag];
      pending.delete(tag);
      tag_busy[tag] = 1'b0;
      latency = presented - entry.accept_cycle;
      last_kind[tag] = kind;
      last_register[tag] = data[31:0];
      last_answer[tag] = cycle;
      responses[kind]++;

      // Configuration packets
      if (entry.cfg) begin
        if (kind != int'(RSP_CFG)) begin
          fail($sformatf("tag %0d: configuration packet 0x%012h answered with kind %0d, expected 3",
                         tag, entry.id, kind));
        end
        if (data[511:32] != '0) begin
          fail($sformatf("tag %0d: configuration response has nonzero bits above 31", tag));
        end
        if ((data[31:0] & entry.expect_mask) != (entry.expect_value & entry.expect_mask)) begin
          fail_as("register", $sformatf("tag %0d: packet 0x%012h returned 0x%08h, expected 0x%08h under mask 0x%08h",
                         tag, entry.id, data[31:0], entry.expect_value, entry.expect_mask));
        end
        check_register_fields(entry.id, data[31:0], tag);
        return;
      end

      // Lookups
      if (kind == int'(RSP_CFG)) begin
        fail($sformatf("tag %0d: lookup of 0x%012h answered with kind 3", tag, entry.id));
        return;
      end
      follow_slotmap(entry.id, kind, installed_count(entry));
      if (kind == int'(RSP_HOT)) begin
        if (!first_hot_accept.exists(entry.id) || entry.accept_cycle < first_hot_accept[entry.id]) begin
          first_hot_accept[entry.id] = entry.accept_cycle;
        end
        if (latency < HOT_LATENCY) begin
          fail_as("hot latency", $sformatf("tag %0d: hot response of 0x%012h after %0d cycles, fewer than %0d",
                                           tag, entry.id, latency, HOT_LATENCY));
        end else if (entry.clean && stalls_before == entry.stalls) begin
          int limit;
          case (entry.latency_rule)
            LATENCY_EXACT: limit = HOT_LATENCY;
            LATENCY_SAME_SLICE: limit = HOT_LATENCY + 2;
            LATENCY_TARGET: limit = HOT_LATENCY_TARGET;
            default: limit = 1 << 30;
          endcase
          if (latency > limit) begin
            fail_as("hot latency", quiet("hot latency") ? "" : $sformatf(
                    "tag %0d: hot response of 0x%012h after %0d cycles, at most %0d allowed here (%s)", tag,
                    entry.id, latency, limit, entry.latency_rule.name()));
          end
        end
        if (latency > hot_latency_max) begin
          hot_latency_max = latency;
        end
        if (window_open) begin
          window_hot++;
          if (latency > window_latency_max) begin
            window_latency_max = latency;
          end
        end
      end
      if (kind == int'(RSP_STAGED)) begin
        if (!first_staged_accept.exists(entry.id) || entry.accept_cycle < first_staged_accept[entry.id]) begin
          first_staged_accept[entry.id] = entry.accept_cycle;
        end
      end
      check_row(entry, tag, kind, data);
    endfunction

    // The model learns promotions and evictions from response kinds: a row
    // answered from staging that the model does not hold was promoted into
    // the model's victim way, with the estimate of the lookup that promoted
    // it as its count, and the row there is leaving.
    function void follow_slotmap(input id_t id, input int kind, input logic [15:0] estimate);
      int slice;
      int set;
      int way;
      slice = slice_of(id);
      set = set_of(id);
      way = slotmap.find(id);
      case (kind)
        int'(RSP_STAGED): begin
          if (way < 0 && !leaving.exists(id)) begin
            install(id, estimate);
          end
        end
        int'(RSP_HOT): begin
          leaving.delete(id);
          if (way < 0) begin
            install(id, estimate);
          end
        end
        default: begin
          leaving.delete(id);
          if (way >= 0) begin
            slotmap.remove(id);
          end
        end
      endcase
    endfunction

    // A promoted row counts its promoting lookup's estimate. Every ageing of
    // the slice after that lookup halves it, also while the row is in transit.
    function logic [15:0] installed_count(input pending_t entry);
      int halvings;
      halvings = sketch.agings[slice_of(entry.id)] - entry.agings;
      return (halvings >= 16) ? 16'd0 : entry.estimate >> halvings;
    endfunction

    function void install(input id_t id, input logic [15:0] estimate);
      int slice;
      int set;
      int way;
      slice = slice_of(id);
      set = set_of(id);
      way = slotmap.victim(slice, set);
      if (slotmap.valid[slice][set][way]) begin
        leaving[slotmap.row[slice][set][way]] = 1'b1;
      end
      slotmap.install(id, way, estimate);
    endfunction

    // Revision B promotes only above the victim's count plus MARGIN
    function logic [16:0] promotion_threshold(input int slice, input logic [15:0] victim_count);
      return 17'(victim_count) + 17'(slice_cfg[slice][SLICE_CFG_MARGIN_LSB +: 4]);
    endfunction

    function void check_row(input pending_t entry, input int tag, input int kind, input row_t data);
      int highest;
      int found;
      touch(entry.id);
      if (entry.unknown_data || rows.unknown[entry.id]) begin
        return;
      end
      highest = rows.count(entry.id);
      if (entry.min_prefix > highest) begin
        return;
      end
      found = rows.match(entry.id, data, entry.min_prefix, highest);
      if (found < 0 && (entry.suspect || suspect.exists(entry.id))) begin
        note($sformatf("tag %0d: row 0x%012h differs after a fabric reset, no longer checked", tag, entry.id));
        rows.unknown[entry.id] = 1'b1;
        forgiven_rows++;
        return;
      end
      if (found < 0) begin
        fail_as("row data", $sformatf("tag %0d: kind %0d row 0x%012h accepted at cycle %0d matches no prefix from %0d to %0d of its deltas (%s; matches prefix %0d)",
                       tag, kind, entry.id, entry.accept_cycle, entry.min_prefix, highest,
                       difference(data, rows.value(entry.id, highest)),
                       rows.match(entry.id, data, 0, highest)));
        dump_element(entry.id, data, highest);
      end
    endfunction

    // The failing element of a row through its deltas, for the log
    function void dump_element(input id_t id, input row_t seen, input int highest);
      int element;
      string line;
      element = -1;
      for (int index = ROW_ELEMENTS - 1; index >= 0; index--) begin
        if (seen[16*index +: 16] !== rows.value(id, highest)[16*index +: 16]) begin
          element = index;
        end
      end
      if (element < 0 || errors_of["row data"] > REPORTED_PER_KIND) begin
        return;
      end
      line = $sformatf("  row 0x%012h element %0d: base 0x%04h", id, element, rows.value(id, 0)[16*element +: 16]);
      for (int index = 0; index < highest; index++) begin
        line = {line, $sformatf(", +0x%04h (order %0d) = 0x%04h", rows.delta(id, index)[16*element +: 16],
                                rows.order[id][index], rows.value(id, index + 1)[16*element +: 16])};
      end
      $display("%s", line);
    endfunction

    function string difference(input row_t seen, input row_t expected);
      for (int element = 0; element < ROW_ELEMENTS; element++) begin
        if (seen[16*element +: 16] !== expected[16*element +: 16]) begin
          return $sformatf("element %0d seen 0x%04h, expected 0x%04h after all deltas", element,
                           seen[16*element +: 16], expected[16*element +: 16]);
        end
      end
      return "equal to the row after all deltas";
    endfunction

    function void check_register_fields(input id_t body, input logic [31:0] value, input int tag);
      int target;
      int address;
      target = int'(body[CFG_TARGET_LSB +: 3]);
      address = int'(body[CFG_ADDRESS_LSB +: 4]);
      if (target == int'(CFG_TARGET_ENGINE) && address == 0) begin
        if (value[7:0] < 8'd8 || value[7:0] > 8'd32) begin
          fail($sformatf("tag %0d: ENGINE_INFO lanes field %0d outside 8 to 32", tag, value[7:0]));
        end else begin
          lanes = int'(value[7:0]);
        end
      end
    endfunction

    // FABRIC COMMANDS

    function void fabric_write(input id_t id, input row_t data);
      int found;
      touch(id);
      if (rows.unknown[id]) begin
        return;
      end
      found = rows.match(id, data, rows.fabric_prefix[id], rows.count(id));
      if (found < 0 && suspect.exists(id)) begin
        note($sformatf("fabric write of 0x%012h differs after a fabric reset, row no longer checked", id));
        rows.unknown[id] = 1'b1;
        forgiven_rows++;
        return;
      end
      if (found < 0) begin
        fail($sformatf("fabric write of 0x%012h carries no prefix of its deltas from %0d to %0d (matches prefix %0d)",
                       id, rows.fabric_prefix[id], rows.count(id), rows.match(id, data, 0, rows.count(id))));
        rows.unknown[id] = 1'b1;
        return;
      end
      rows.fabric_prefix[id] = found;
    endfunction

    function void fabric_accumulate(input id_t id, input row_t data);
      int next;
      touch(id);
      if (rows.unknown[id]) begin
        return;
      end
      next = rows.fabric_prefix[id];
      if (next >= rows.count(id)) begin
        fail($sformatf("fabric accumulate of 0x%012h with no delta left to send (%0d of %0d in the fabric)",
                       id, next, rows.count(id)));
        rows.unknown[id] = 1'b1;
        return;
      end
      if (data != rows.delta(id, next)) begin
        int other;
        other = -1;
        for (int index = 0; index < rows.count(id); index++) begin
          if (rows.delta(id, index) == data) begin
            other = index;
          end
        end
        if (suspect.exists(id) && other > next) begin
          note($sformatf("accumulates %0d to %0d of 0x%012h lost to a fabric reset", next, other - 1, id));
          rows.unknown[id] = 1'b1;
          forgiven_rows++;
          return;
        end
        fail($sformatf("fabric accumulate of 0x%012h carries delta %0d, expected delta %0d of %0d",
                       id, other, next, rows.count(id)));
        rows.unknown[id] = 1'b1;
        return;
      end
      rows.fabric_prefix[id] = next + 1;
    endfunction

    // RESETS

    function void core_reset_asserted();
      foreach (pending[tag]) begin
        tag_busy[tag] = 1'b0;
        tag_retired[tag] = 1'b1;
        lookups_lost++;
      end
      pending.delete();
      check_promotion_evidence();
    endfunction

    // A new epoch: rows take the fabric's copies when next touched
    function void core_reset_released();
      rows.clear();
      suspect.delete();
      leaving.delete();
      first_hot_accept.delete();
      first_staged_accept.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        sketch.clear(slice);
        slotmap.clear(slice);
        slice_cfg[slice] = cfg_reset();
      end
      fence_order = delta_order;
    endfunction

    // Rows whose deltas have not all reached the fabric may lose some
    function void fabric_reset_asserted();
      foreach (rows.values[id]) begin
        if (rows.fabric_prefix[id] < rows.count(id)) begin
          suspect[id] = 1'b1;
        end
      end
      fabric_window = 1'b1;
    endfunction

    function void fabric_window_closed();
      fabric_window = 1'b0;
    endfunction

    // Every installed row was promoted by a lookup answered from staging
    function void check_promotion_evidence();
      foreach (first_hot_accept[id]) begin
        if (!first_staged_accept.exists(id) || first_staged_accept[id] >= first_hot_accept[id]) begin
          fail($sformatf("row 0x%012h answered hot (lookup accepted at cycle %0d) with no earlier lookup of it answered from staging since the core reset",
                         id, first_hot_accept[id]));
        end
      end
    endfunction

    function void final_checks();
      foreach (pending[tag]) begin
        fail($sformatf("tag %0d (%s 0x%012h, accepted at cycle %0d) never answered", tag,
                       pending[tag].cfg ? "packet" : "lookup", pending[tag].id, pending[tag].accept_cycle));
      end
      check_promotion_evidence();
    endfunction

    function void open_window();
      window_open = 1'b1;
      window_hot = 0;
      window_deltas = 0;
      window_lookups = 0;
      window_latency_max = 0;
    endfunction

    function void close_window();
      window_open = 1'b0;
    endfunction
  endclass

  ete_scoreboard scoreboard = new();

endpackage
