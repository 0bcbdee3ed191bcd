`timescale 1ns/1ps
// Pooling-unit side of the testbench.
module ete_pu_agent
  import ete_pkg::*;
  import ete_model_pkg::*;
  import ete_tb_pkg::*;
  import ete_scoreboard_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         pu_lk_valid,
  output logic         pu_lk_cfg,
  output logic [47:0]  pu_lk_id,
  output logic [11:0]  pu_lk_tag,
  input  logic         pu_lk_ready,

  output logic         pu_gd_valid,
  output logic [47:0]  pu_gd_id,
  output logic [511:0] pu_gd_data,
  input  logic         pu_gd_ready,

  input  logic         pu_rsp_valid,
  input  logic [1:0]   pu_rsp_kind,
  input  logic [11:0]  pu_rsp_tag,
  input  logic [511:0] pu_rsp_data,
  output logic         pu_rsp_ready
);

  // LOOKUP DRIVER STATE
  lookup_item_t lookup_current;
  int lookup_wait = 0;

  // DELTA DRIVER STATE
  delta_item_t delta_current;
  int delta_wait = 0;

  // RESPONSE MONITOR STATE
  longint presented [int];             // first edge with valid, by tag
  longint stalls_at_present [int];
  longint stall_total = 0;
  longint last_stall = -1;
  longint last_idle = 0;
  bit held_valid = 1'b0;
  logic [1:0] held_kind;
  logic [11:0] held_tag;
  logic [511:0] held_data;

  // Edges since rst_n fell and since it rose, to judge the ready outputs.
  // The slices clear 128 words of every sketch and slot-map macro after the
  // release, one word per cycle, so neither ready may rise sooner.
  localparam int MEMORY_CLEAR_CYCLES = 128;
  int reset_edges = 0;
  int released_edges = 1 << 30;

  initial begin
    pu_lk_valid = 1'b0;
    pu_lk_cfg = 1'b0;
    pu_lk_id = '0;
    pu_lk_tag = '0;
    pu_gd_valid = 1'b0;
    pu_gd_id = '0;
    pu_gd_data = '0;
    pu_rsp_ready = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;
    lookup_ready_seen = pu_lk_ready;
    delta_ready_seen = pu_gd_ready;

    // RESET CHECKS
    // Responses presented before the reset are lost with it.
    if (!rst_n && !resets_held_off) begin
      reset_edges++;
      released_edges = 0;
      presented.delete();
      stalls_at_present.delete();
      held_valid = 1'b0;
    end else begin
      reset_edges = 0;
      if (released_edges < (1 << 30)) begin
        released_edges++;
      end
    end
    if (checks_enabled && !rst_n && !resets_held_off) begin
      if (pu_lk_ready !== 1'b0) begin
        fail($sformatf("pu_lk_ready is %b while rst_n is low", pu_lk_ready));
      end
      if (pu_gd_ready !== 1'b0) begin
        fail($sformatf("pu_gd_ready is %b while rst_n is low", pu_gd_ready));
      end
      if (pu_rsp_valid !== 1'b0) begin
        fail($sformatf("pu_rsp_valid is %b while rst_n is low", pu_rsp_valid));
      end
    end
    if (checks_enabled && rst_n && released_edges <= MEMORY_CLEAR_CYCLES
        && (pu_lk_ready === 1'b1 || pu_gd_ready === 1'b1)) begin
      fail($sformatf("pu_lk_ready %b and pu_gd_ready %b at edge %0d after rst_n rose, before the slices can have cleared their memories",
                     pu_lk_ready, pu_gd_ready, released_edges));
    end
    if (checks_enabled && rst_n) begin
      if ($isunknown({pu_lk_ready, pu_gd_ready, pu_rsp_valid})) begin
        fail($sformatf("unknown control output: pu_lk_ready %b pu_gd_ready %b pu_rsp_valid %b",
                       pu_lk_ready, pu_gd_ready, pu_rsp_valid));
      end
    end

    // RESPONSES
    if (checks_enabled && pu_rsp_valid === 1'b1) begin
      int tag;
      tag = int'(pu_rsp_tag);
      if ($isunknown({pu_rsp_kind, pu_rsp_tag, pu_rsp_data})) begin
        fail($sformatf("pu_rsp_valid with unknown bits: kind %b tag %b, data %s", pu_rsp_kind, pu_rsp_tag,
                       $isunknown(pu_rsp_data) ? "unknown" : "known"));
      end
      if (held_valid && (pu_rsp_kind !== held_kind || pu_rsp_tag !== held_tag || pu_rsp_data !== held_data)) begin
        fail($sformatf("pu_rsp changed while waiting for ready: tag %0d kind %0d became tag %0d kind %0d",
                       held_tag, held_kind, pu_rsp_tag, pu_rsp_kind));
      end
      if (!presented.exists(tag)) begin
        presented[tag] = cycle;
        stalls_at_present[tag] = stall_total;
      end
      if (pu_rsp_ready) begin
        scoreboard.response(int'(pu_rsp_kind), tag, pu_rsp_data, presented[tag], stalls_at_present[tag]);
        presented.delete(tag);
        stalls_at_present.delete(tag);
        held_valid = 1'b0;
      end else begin
        stall_total++;
        last_stall = cycle;
        held_valid = 1'b1;
        held_kind = pu_rsp_kind;
        held_tag = pu_rsp_tag;
        held_data = pu_rsp_data;
      end
    end else begin
      last_idle = cycle;
      held_valid = 1'b0;
    end

    // LOOKUP HANDSHAKE
    if (lookup_showing && pu_lk_ready === 1'b1) begin
      if (!rst_n && !resets_held_off) begin
        fail($sformatf("lookup tag %0d taken while rst_n is low", lookup_current.tag));
      end
      scoreboard.lookup_accepted(lookup_current.cfg, lookup_current.id, int'(lookup_current.tag),
                                 last_idle > last_stall, stall_total);
      lookup_showing = 1'b0;
    end
    if (!lookup_showing && lookup_queue.size() > 0) begin
      if (lookup_wait < lookup_queue[0].gap) begin
        lookup_wait++;
      end else if (lookup_gap_percent == 0 || $urandom_range(0, 99) >= lookup_gap_percent) begin
        lookup_current = lookup_queue.pop_front();
        lookup_showing = 1'b1;
        lookup_wait = 0;
      end
    end
    pu_lk_valid <= lookup_showing;
    pu_lk_cfg <= lookup_showing ? lookup_current.cfg : 1'b0;
    pu_lk_id <= lookup_showing ? lookup_current.id : '0;
    pu_lk_tag <= lookup_showing ? lookup_current.tag : '0;

    // DELTA HANDSHAKE
    if (delta_showing && pu_gd_ready === 1'b1) begin
      if (!rst_n && !resets_held_off) begin
        fail($sformatf("delta to 0x%012h taken while rst_n is low", delta_current.id));
      end
      scoreboard.delta_accepted(delta_current.id, delta_current.data);
      delta_showing = 1'b0;
    end
    if (!delta_showing && delta_queue.size() > 0) begin
      if (delta_wait < delta_queue[0].gap) begin
        delta_wait++;
      end else if (delta_gap_percent == 0 || $urandom_range(0, 99) >= delta_gap_percent) begin
        delta_current = delta_queue.pop_front();
        delta_showing = 1'b1;
        delta_wait = 0;
      end
    end
    pu_gd_valid <= delta_showing;
    pu_gd_id <= delta_showing ? delta_current.id : '0;
    pu_gd_data <= delta_showing ? delta_current.data : '0;

    // RESPONSE READY
    if (rsp_ready_hold) begin
      pu_rsp_ready <= 1'b0;
    end else if (rsp_ready_percent >= 100) begin
      pu_rsp_ready <= 1'b1;
    end else begin
      pu_rsp_ready <= ($urandom_range(0, 99) < rsp_ready_percent);
    end
  end

endmodule
