// Promotion tracker: transit table, waiting lookups, the delta window and the lane schedule.
module ete_tracker
  import ete_pkg::*;
  import ete_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         promote_enable,

  // HOT PATH CHECK, CYCLE AFTER THE INPUT REGISTER
  input  logic [47:0]  check_id,
  input  logic [6:0]   check_set,
  output logic [3:0]   hot_reserved,        // two edges after the input register
  output logic         hot_override,
  output logic [1:0]   hot_override_way,

  // MISSES FROM THE LOOKUP PIPELINE
  input  logic         miss_valid,
  input  logic [47:0]  miss_id,
  input  logic [11:0]  miss_tag,
  input  logic [6:0]   miss_set,
  input  logic [15:0]  miss_estimate,
  input  logic [2:0]   coming_valid,        // lookups not yet in the wait table
  input  logic [6:0]   coming_set [3],

  // SLOT-MAP READS
  output logic         resolve_request,
  output logic [6:0]   resolve_set,
  output logic [40:0]  resolve_stored,      // ID[47:7]
  input  logic         resolve_grant,
  input  logic         resolve_data_valid,
  input  logic [3:0]   resolve_hit,
  input  logic [3:0]   way_valid,
  input  logic [15:0]  way_count [4],
  input  logic [40:0]  way_id [4],

  // SLOT-MAP WRITES
  output logic         queue_push,
  output logic [6:0]   queue_set,
  output logic [1:0]   queue_way,
  output logic [63:0]  queue_data,
  output logic [2:0]   queue_index,
  input  logic         push_blocked,
  input  logic         count_push_now,
  input  logic         head_entry_valid,
  input  logic [6:0]   head_entry_set,
  input  logic [2:0]   head_entry_index,
  output logic         head_hold,
  input  logic         entry_written,
  input  logic [2:0]   entry_written_index,
  output logic         reserve_entry,
  input  logic [3:0]   queue_space,

  // INPUT ROWS
  input  logic         ri_valid,
  input  logic [1:0]   ri_kind,
  input  logic [47:0]  ri_meta,
  input  logic [511:0] ri_data,

  // LANES
  output logic         lane_issue_valid,
  output logic         lane_issue_copy,
  output logic [1:0]   lane_issue_source,
  output logic         lane_issue_dest_hot,
  output logic [8:0]   lane_issue_location,
  output logic [2:0]   lane_issue_entry,
  output logic         lane_issue_delta_valid,
  output logic [511:0] lane_issue_delta,
  output logic         lane_check_hot,
  output logic [8:0]   lane_check_location,
  output logic [2:0]   lane_check_entry,
  input  logic         lane_check_blocked,
  input  logic         lane_check_forward,
  input  logic         lane_ready_read,
  input  logic         lane_previous_hot_dest,
  input  logic         lane_previous_bank,
  input  logic         lane_idle,
  input  logic [ENTRIES-1:0] lane_staging_busy,
  input  logic         lane_staging_write_valid,
  input  logic         lane_staging_write_copy,
  input  logic [2:0]   lane_staging_write_entry,

  // HOT STORE
  output logic         op_read_valid,
  output logic [8:0]   op_read_location,
  input  logic [1:0]   bank_read_free,
  input  logic         copy_done,
  input  logic [2:0]   copy_done_entry,

  // STAGING
  output logic         fill_valid,
  output logic [2:0]   fill_entry,
  output logic [2:0]   out_entry,

  // OUTPUT ROWS
  output logic         staged_request,
  output logic [11:0]  staged_tag,
  input  logic         staged_take,
  output logic         write_request,
  output logic         write_accumulate,
  output logic [47:0]  write_id,
  input  logic         write_take,
  input  logic         write_placed,
  output logic [511:0] delta_data,

  // FETCH REQUESTS
  input  logic         rq_credit,
  output logic         rq_valid,
  output logic [47:0]  rq_id,
  output logic [15:0]  rq_ctx,

  // AGEING
  input  logic         age_start,
  output logic         lookups_undecided,   // a lookup in the wait table still to be decided

  // EVENTS
  output logic [1:0]   lookups_done,
  output logic [1:0]   deltas_done,         // delta credits freed: a lane op issued, an accumulate placed
  output logic         deltas_held,         // a delta still holds its window slot
  output logic         installed,
  output logic         abandoned
);

  // TRANSIT TABLE
  logic [3:0]  table_state [ENTRIES];
  logic [47:0] table_id [ENTRIES];
  logic [6:0]  table_set [ENTRIES];
  logic [1:0]  table_way [ENTRIES];
  logic        table_stale [ENTRIES];
  logic        table_second [ENTRIES];      // one stale fill already dropped
  logic [3:0]  table_writes [ENTRIES];      // writes decided and not yet placed
  logic [15:0] table_count [ENTRIES];

  // WAIT TABLE
  logic [2:0]  wait_state [WAIT_SLOTS];
  logic [47:0] wait_id [WAIT_SLOTS];
  logic [11:0] wait_tag [WAIT_SLOTS];
  logic [6:0]  wait_set [WAIT_SLOTS];
  logic [15:0] wait_estimate [WAIT_SLOTS];
  logic [2:0]  wait_entry [WAIT_SLOTS];
  logic        wait_replay [WAIT_SLOTS];
  logic        wait_promote [WAIT_SLOTS];     // PROMOTE_EN as the lookup passed the packets around it

  // DELTA WINDOW
  logic [2:0]   delta_state [WINDOW_SLOTS];
  logic [47:0]  delta_id [WINDOW_SLOTS];
  logic [511:0] delta_row [WINDOW_SLOTS];
  logic [6:0]   delta_set [WINDOW_SLOTS];
  logic [2:0]   delta_entry [WINDOW_SLOTS];
  logic         delta_hot [WINDOW_SLOTS];
  logic [8:0]   delta_location [WINDOW_SLOTS];
  logic         delta_older [WINDOW_SLOTS][WINDOW_SLOTS];  // [i][j]: slot i arrived before slot j

  // ENTRY CLASSES
  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_arriving;
  logic [8:0]         entry_location [ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      is_free[entry] = table_state[entry] == ENTRY_FREE;
      is_arriving[entry] = table_state[entry] >= ENTRY_FILL && table_state[entry] <= ENTRY_DROPPED;
      entry_location[entry] = {table_set[entry][0], table_set[entry][6:1], table_way[entry]};
    end
  end

  logic       first_free_valid;
  logic [2:0] first_free;
  logic       second_free_valid;
  logic [2:0] second_free;

  always_comb begin
    first_free_valid = 1'b0;
    first_free = '0;
    second_free_valid = 1'b0;
    second_free = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (is_free[entry]) begin
        if (!first_free_valid) begin
          first_free_valid = 1'b1;
          first_free = 3'(entry);
        end else if (!second_free_valid) begin
          second_free_valid = 1'b1;
          second_free = 3'(entry);
        end
      end
    end
  end

  // HOT PATH CHECK
  // The compare is registered, so an entry that is allocated in the same
  // cycle is missed. That entry can only reserve a way whose row is still
  // whole in the hot store, so the hit stays correct.
  logic [ENTRIES-1:0] check_id_match;
  logic [ENTRIES-1:0] check_set_match;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      check_id_match[entry] <= !is_free[entry] && table_id[entry] == check_id;
      check_set_match[entry] <= !is_free[entry] && table_set[entry] == check_set;
    end
  end

  logic [3:0] check_reserved;
  logic       check_override;
  logic [1:0] check_override_way;

  always_comb begin
    check_reserved = '0;
    check_override = 1'b0;
    check_override_way = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (check_set_match[entry] && is_arriving[entry]) begin
        check_reserved[table_way[entry]] = 1'b1;
      end
      if (check_id_match[entry] && (table_state[entry] == ENTRY_INSTALLED || table_state[entry] == ENTRY_RETIRE)) begin
        check_override = 1'b1;
        check_override_way = table_way[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    hot_reserved <= check_reserved;
    hot_override <= check_override;
    hot_override_way <= check_override_way;
  end

  // RESOLVE SELECTION
  // Lookups go in any order. Deltas are decided in arrival order, so the
  // oldest unresolved delta goes first. The chosen read waits in a request
  // register until the slot map grants it.
  logic       request_valid;
  logic       request_delta;
  logic [SLOT_BITS-1:0] request_slot;
  logic       lookup_pick_valid;
  logic [SLOT_BITS-1:0] lookup_pick;
  logic       delta_first_valid;
  logic [SLOT_BITS-1:0] delta_first;
  logic       delta_pick_valid;
  logic       pick_delta;
  logic       prefer_delta;
  logic       request_load;

  always_comb begin
    lookup_pick_valid = 1'b0;
    lookup_pick = '0;
    for (int slot = WAIT_SLOTS - 1; slot >= 0; slot--) begin
      if (wait_state[slot] == WAIT_RESOLVE && !(request_valid && !request_delta && request_slot == SLOT_BITS'(slot))) begin
        lookup_pick_valid = 1'b1;
        lookup_pick = SLOT_BITS'(slot);
      end
    end
  end

  logic [WINDOW_SLOTS-1:0] delta_candidate;
  logic                    older_waiting;

  always_comb begin
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      delta_candidate[slot] = delta_state[slot] == DELTA_RESOLVE && !(request_valid && request_delta && request_slot == SLOT_BITS'(slot));
    end
    delta_first_valid = 1'b0;
    delta_first = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      older_waiting = 1'b0;
      for (int other = 0; other < WINDOW_SLOTS; other++) begin
        if (delta_candidate[other] && delta_older[other][slot]) begin
          older_waiting = 1'b1;
        end
      end
      if (delta_candidate[slot] && !older_waiting) begin
        delta_first_valid = 1'b1;
        delta_first = SLOT_BITS'(slot);
      end
    end
  end

  // A delta read of the set whose install heads the write queue waits, so
  // that the install is not held for ever.
  assign delta_pick_valid = delta_first_valid && !(head_entry_valid && delta_set[delta_first] == head_entry_set);
  assign pick_delta = delta_pick_valid && (!lookup_pick_valid || prefer_delta);
  assign request_load = !request_valid || resolve_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      prefer_delta <= 1'b0;
    end else if (request_load) begin
      request_valid <= lookup_pick_valid || delta_pick_valid;
      if (lookup_pick_valid || delta_pick_valid) begin
        prefer_delta <= !pick_delta;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_delta <= pick_delta;
      request_slot <= pick_delta ? delta_first : lookup_pick;
    end
  end

  assign resolve_request = request_valid;
  assign resolve_set = request_delta ? delta_set[request_slot] : wait_set[request_slot];
  assign resolve_stored = request_delta ? delta_id[request_slot][47:7] : wait_id[request_slot][47:7];

  // RESOLVE PIPELINE
  // Read, data register, victim select, promotion compare, decision.
  // The ID and set travel with the read, so the transit check starts from a
  // register.
  logic        b_valid;
  logic        b_delta;
  logic [SLOT_BITS-1:0] b_slot;
  logic [47:0] b_id;
  logic [6:0]  b_set;
  logic [47:0] c_id;
  logic [6:0]  c_set;
  logic [47:0] d_id;
  logic [6:0]  d_set;
  logic        c_valid;
  logic        c_delta;
  logic [SLOT_BITS-1:0] c_slot;
  logic        d_valid;
  logic        d_delta;
  logic [SLOT_BITS-1:0] d_slot;
  logic [3:0]  d_hit;
  logic [1:0]  d_victim_way;
  logic        d_victim_valid;
  logic [15:0] d_victim_count;
  logic [40:0] d_victim_id;
  logic        e_valid;
  logic        e_delta;
  logic [SLOT_BITS-1:0] e_slot;
  logic [3:0]  e_hit;
  logic [1:0]  e_victim_way;
  logic        e_victim_valid;
  logic [40:0] e_victim_id;
  logic        e_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      b_valid <= resolve_grant;
      c_valid <= b_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
    end
  end

  logic [1:0] select_way;
  logic       select_invalid;
  logic [3:0] select_onehot;
  logic [3:0] way_first_invalid;
  logic [3:0] way_least;
  logic [15:0] select_count;
  logic [40:0] select_id;

  // VICTIM SELECT
  // The lowest invalid way, else the lowest way of least count. Every pair of counts is compared
  // at once, so the choice takes one compare and no chain of them.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_first_invalid[way] = !way_valid[way];
      way_least[way] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < way && !way_valid[other]) begin
          way_first_invalid[way] = 1'b0;
        end
        if (other < way && !(way_count[way] < way_count[other])) begin
          way_least[way] = 1'b0;
        end
        if (other > way && way_count[other] < way_count[way]) begin
          way_least[way] = 1'b0;
        end
      end
    end
    select_invalid = !(&way_valid);
    select_onehot = select_invalid ? way_first_invalid : way_least;
    select_way = {select_onehot[3] | select_onehot[2], select_onehot[3] | select_onehot[1]};
    select_count = '0;
    select_id = '0;
    for (int way = 0; way < 4; way++) begin
      select_count = select_count | ({16{select_onehot[way]}} & way_count[way]);
      select_id = select_id | ({41{select_onehot[way]}} & way_id[way]);
    end
  end

  always_ff @(posedge clk) begin
    b_delta <= request_delta;
    b_slot <= request_slot;
    b_id <= request_delta ? delta_id[request_slot] : wait_id[request_slot];
    b_set <= resolve_set;
    c_id <= b_id;
    c_set <= b_set;
    d_id <= c_id;
    d_set <= c_set;
    c_delta <= b_delta;
    c_slot <= b_slot;
    d_delta <= c_delta;
    d_slot <= c_slot;
    d_hit <= resolve_hit;
    d_victim_way <= select_way;
    d_victim_valid <= !select_invalid;
    d_victim_count <= select_count;
    d_victim_id <= select_id;
    e_delta <= d_delta;
    e_slot <= d_slot;
    e_hit <= d_hit;
    e_victim_way <= d_victim_way;
    e_victim_valid <= d_victim_valid;
    e_victim_id <= d_victim_id;
    e_beats <= !d_victim_valid || wait_estimate[d_slot] > d_victim_count;
  end

  // TRANSIT CHECK, THE CYCLE BEFORE THE DECISION
  logic [47:0]        check_resolve_id;
  logic [6:0]         check_resolve_set;
  logic               d_match_any;
  logic [2:0]         d_match_entry;
  logic [3:0]         d_reserved;
  logic               d_set_busy;
  logic [47:0]        e_id;
  logic [6:0]         e_set;
  logic               e_match_any;
  logic [2:0]         e_match_entry;
  logic [3:0]         e_match_state;
  logic [3:0]         e_reserved;
  logic               e_set_busy;

  assign check_resolve_id = d_id;
  assign check_resolve_set = d_set;

  always_comb begin
    d_match_any = 1'b0;
    d_match_entry = '0;
    d_reserved = '0;
    d_set_busy = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!is_free[entry] && table_id[entry] == check_resolve_id) begin
        d_match_any = 1'b1;
        d_match_entry = 3'(entry);
      end
      if (is_arriving[entry] && table_set[entry] == check_resolve_set) begin
        d_reserved[table_way[entry]] = 1'b1;
        d_set_busy = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    e_id <= check_resolve_id;
    e_set <= check_resolve_set;
    e_match_any <= d_match_any;
    e_match_entry <= d_match_entry;
    e_match_state <= table_state[d_match_entry];
    e_reserved <= d_reserved;
    e_set_busy <= d_set_busy;
  end

  // DECISION
  // The check above misses an entry allocated by the decision just before,
  // and its state may have moved on since, so such a decision is taken again.
  // An entry that changes state at the edge of a decision on it is handled
  // where the change is made.
  logic               decide_lookup;
  logic               decide_delta;
  logic [47:0]        decide_id;
  logic [6:0]         decide_set;
  logic               match_any;
  logic [2:0]         match_entry;
  logic [3:0]         match_state;
  logic [3:0]         decide_reserved;
  logic               set_busy;
  logic [3:0]         hit_ways;
  logic               hit_any;
  logic [1:0]         hit_way;
  logic               older_unresolved;
  logic               copy_wanted;
  logic               rq_available;
  logic               rq_for_decision;
  logic               promote_allowed;
  logic               allocated_last;
  logic               decide_again;
  logic [3:0]         state_before [ENTRIES];
  logic [ENTRIES-1:0] entry_moved;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      state_before[entry] <= table_state[entry];
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_moved[entry] = state_before[entry] != table_state[entry];
    end
  end

  assign decide_lookup = e_valid && !e_delta;
  assign decide_delta = e_valid && e_delta;
  assign decide_id = e_id;
  assign decide_set = e_set;
  assign match_entry = e_match_entry;
  assign match_any = e_match_any;
  assign decide_reserved = e_reserved;
  assign set_busy = e_set_busy;
  assign decide_again = allocated_last || (e_match_any && entry_moved[e_match_entry]);
  assign match_state = e_match_state;
  assign hit_ways = e_hit & ~decide_reserved;
  assign hit_any = hit_ways != '0;

  always_comb begin
    hit_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (hit_ways[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  always_comb begin
    older_unresolved = 1'b0;
    for (int other = 0; other < WINDOW_SLOTS; other++) begin
      if ((delta_state[other] == DELTA_RESOLVE || delta_state[other] == DELTA_READING) && delta_older[other][e_slot]) begin
        older_unresolved = 1'b1;
      end
    end
  end

  always_comb begin
    copy_wanted = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (table_state[entry] == ENTRY_COPY || table_state[entry] == ENTRY_ARRIVED) begin
        copy_wanted = 1'b1;
      end
    end
  end

  logic [2:0] rq_credits;
  logic       refetch_send;

  assign rq_available = rq_credits != '0;
  assign rq_for_decision = rq_available && !refetch_send;
  // A promotion leaves one queue place free for a lookup credit that may
  // leave in the same cycle.
  assign promote_allowed = wait_promote[e_slot] && !wait_replay[e_slot] && !set_busy && e_beats && rq_for_decision
                           && queue_space >= 4'd2
                           && (e_victim_valid ? second_free_valid : first_free_valid);

  // Lookup outcomes
  logic lookup_park;
  logic lookup_respond;
  logic lookup_promote;
  logic lookup_cold;

  always_comb begin
    lookup_park = 1'b0;
    lookup_respond = 1'b0;
    lookup_promote = 1'b0;
    lookup_cold = 1'b0;
    if (decide_lookup && !decide_again) begin
      if (match_any) begin
        case (match_state)
          ENTRY_WRITE, ENTRY_SENT, ENTRY_ARRIVED, ENTRY_INSTALLING, ENTRY_INSTALLED, ENTRY_RETIRE: lookup_respond = 1'b1;
          default: lookup_park = 1'b1;
        endcase
      end else if (!hit_any) begin
        if (promote_allowed) begin
          lookup_promote = 1'b1;
        end else if (rq_for_decision) begin
          lookup_cold = 1'b1;
        end
      end
    end
  end


  // Delta outcomes
  logic       delta_lane;
  logic       delta_lane_hot;
  logic [8:0] delta_lane_location;
  logic       delta_both;
  logic       delta_accumulate;
  logic       delta_stale;
  logic       delta_new_cold;
  logic [2:0] delta_target;

  always_comb begin
    delta_lane = 1'b0;
    delta_lane_hot = 1'b0;
    delta_lane_location = {decide_set[0], decide_set[6:1], hit_way};
    delta_both = 1'b0;
    delta_accumulate = 1'b0;
    delta_stale = 1'b0;
    delta_new_cold = 1'b0;
    delta_target = match_entry;
    if (decide_delta && !older_unresolved && !decide_again) begin
      if (match_any) begin
        case (match_state)
          ENTRY_WRITE: begin
            delta_lane = !copy_wanted;
          end
          ENTRY_SENT: begin
            delta_both = !copy_wanted;
          end
          ENTRY_FILL, ENTRY_REFETCH: begin
            delta_accumulate = 1'b1;
            delta_stale = 1'b1;
          end
          ENTRY_INSTALLED, ENTRY_RETIRE: begin
            delta_lane = !copy_wanted;
            delta_lane_hot = 1'b1;
            delta_lane_location = entry_location[match_entry];
          end
          ENTRY_COLD, ENTRY_ABANDON, ENTRY_DROPPED: begin
            delta_accumulate = 1'b1;
          end
          default: begin
          end
        endcase
      end else if (hit_any) begin
        delta_lane = !copy_wanted;
        delta_lane_hot = 1'b1;
      end else if (first_free_valid) begin
        delta_new_cold = 1'b1;
        delta_accumulate = 1'b1;
        delta_target = first_free;
      end
    end
  end


  // LANE SCHEDULE
  logic       lane_valid;
  logic [SLOT_BITS-1:0] lane_slot;

  // Delta ops issue in arrival order. Copies wait until no delta op is
  // pending or in the lanes, which also keeps every lane write to a victim
  // way ahead of its copy-out. The next op and the next copies are chosen a
  // cycle ahead into registers, and checked again when they issue.
  logic       lane_pending;
  logic       lane_all_valid;
  logic [SLOT_BITS-1:0] lane_all;
  logic       lane_rest_valid;
  logic [SLOT_BITS-1:0] lane_rest;
  logic       lane_next_valid;
  logic [SLOT_BITS-1:0] lane_next;
  logic       delta_issue;
  logic       older_lane;
  logic       older_rest;

  always_comb begin
    lane_pending = 1'b0;
    lane_all_valid = 1'b0;
    lane_all = '0;
    lane_rest_valid = 1'b0;
    lane_rest = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      if (delta_state[slot] == DELTA_LANE || delta_state[slot] == DELTA_BOTH) begin
        lane_pending = 1'b1;
      end
      older_lane = 1'b0;
      older_rest = 1'b0;
      for (int other = 0; other < WINDOW_SLOTS; other++) begin
        if (delta_state[other] == DELTA_LANE && delta_older[other][slot]) begin
          older_lane = 1'b1;
          if (!(lane_valid && lane_slot == SLOT_BITS'(other))) begin
            older_rest = 1'b1;
          end
        end
      end
      if (delta_state[slot] == DELTA_LANE && !older_lane) begin
        lane_all_valid = 1'b1;
        lane_all = SLOT_BITS'(slot);
      end
      if (delta_state[slot] == DELTA_LANE && !older_rest && !(lane_valid && lane_slot == SLOT_BITS'(slot))) begin
        lane_rest_valid = 1'b1;
        lane_rest = SLOT_BITS'(slot);
      end
    end
  end

  assign lane_next_valid = delta_issue ? lane_rest_valid : lane_all_valid;
  assign lane_next = delta_issue ? lane_rest : lane_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= lane_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_slot <= lane_next;
  end

  logic candidate_valid;
  logic candidate_hot;
  logic candidate_bank;
  logic forward_ok;
  logic read_ok;
  logic write_bank_ok;

  assign candidate_valid = lane_valid && delta_state[lane_slot] == DELTA_LANE;
  assign candidate_hot = delta_hot[lane_slot];
  assign candidate_bank = delta_location[lane_slot][8];
  assign lane_check_hot = candidate_hot;
  assign lane_check_location = delta_location[lane_slot];
  assign lane_check_entry = delta_entry[lane_slot];
  assign forward_ok = lane_check_forward && lane_ready_read;
  assign read_ok = !lane_check_blocked && lane_ready_read && (!candidate_hot || bank_read_free[candidate_bank]);
  assign write_bank_ok = !candidate_hot || !(lane_previous_hot_dest && lane_previous_bank == candidate_bank);
  assign delta_issue = candidate_valid && write_bank_ok && (forward_ok || read_ok);

  // Copies: victim out of the hot store, fill into it once the victim is out
  logic       victim_pick_valid;
  logic [2:0] victim_pick;
  logic       install_pick_valid;
  logic [2:0] install_pick;
  logic       victim_next_valid;
  logic [2:0] victim_next;
  logic       install_next_valid;
  logic [2:0] install_next;
  logic       copy_clear;
  logic       victim_issue;
  logic       install_issue;
  logic       victim_inside;

  always_comb begin
    victim_next_valid = 1'b0;
    victim_next = '0;
    install_next_valid = 1'b0;
    install_next = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (table_state[entry] == ENTRY_COPY) begin
        victim_next_valid = 1'b1;
        victim_next = 3'(entry);
      end
      victim_inside = 1'b0;
      for (int other = 0; other < ENTRIES; other++) begin
        if ((table_state[other] == ENTRY_COPY || table_state[other] == ENTRY_COPYING)
            && table_set[other] == table_set[entry] && table_way[other] == table_way[entry]) begin
          victim_inside = 1'b1;
        end
      end
      if (table_state[entry] == ENTRY_ARRIVED && !victim_inside) begin
        install_next_valid = 1'b1;
        install_next = 3'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pick_valid <= 1'b0;
      install_pick_valid <= 1'b0;
    end else begin
      victim_pick_valid <= victim_next_valid;
      install_pick_valid <= install_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    victim_pick <= victim_next;
    install_pick <= install_next;
  end

  // The entries picked last cycle are checked again against their state.
  assign copy_clear = lane_idle && !lane_pending;
  assign victim_issue = copy_clear && victim_pick_valid && table_state[victim_pick] == ENTRY_COPY
                        && bank_read_free[entry_location[victim_pick][8]];
  assign install_issue = copy_clear && !victim_issue && install_pick_valid && table_state[install_pick] == ENTRY_ARRIVED;

  always_comb begin
    lane_issue_valid = delta_issue | victim_issue | install_issue;
    lane_issue_copy = victim_issue | install_issue;
    lane_issue_delta = delta_row[lane_slot];
    lane_issue_delta_valid = candidate_valid;
    if (victim_issue) begin
      lane_issue_source = SOURCE_HOT;
      lane_issue_dest_hot = 1'b0;
      lane_issue_location = entry_location[victim_pick];
      lane_issue_entry = victim_pick;
    end else if (install_issue) begin
      lane_issue_source = SOURCE_STAGING;
      lane_issue_dest_hot = 1'b1;
      lane_issue_location = entry_location[install_pick];
      lane_issue_entry = install_pick;
    end else begin
      lane_issue_source = forward_ok ? SOURCE_FORWARD : (candidate_hot ? SOURCE_HOT : SOURCE_STAGING);
      lane_issue_dest_hot = candidate_hot;
      lane_issue_location = delta_location[lane_slot];
      lane_issue_entry = delta_entry[lane_slot];
    end
  end

  assign op_read_valid = lane_issue_valid && lane_issue_source == SOURCE_HOT;
  assign op_read_location = lane_issue_location;

  // FILLS
  logic       fill_arrives;
  logic [2:0] fill_target;
  logic       fill_clean;
  logic       fill_abandon;

  assign fill_arrives = ri_valid && ri_kind == RI_FILL;
  assign fill_target = ri_meta[2:0];
  // A delta decided at the fill's edge makes the fill stale, since its
  // accumulate is placed after the read. The staging row is written anyway.
  logic fill_stale;

  assign fill_stale = table_stale[fill_target] || (delta_stale && match_entry == fill_target);
  assign fill_clean = fill_arrives && !fill_stale;
  assign fill_abandon = fill_arrives && fill_stale && table_second[fill_target];
  assign fill_valid = fill_arrives && !table_stale[fill_target];
  assign fill_entry = fill_target;

  // OUTPUT ROW REQUESTS
  logic               respond_pick_valid;
  logic [SLOT_BITS-1:0] respond_pick;
  logic [ENTRIES-1:0] staging_refs;
  logic [ENTRIES-1:0] response_refs;
  logic               writeback_pick_valid;
  logic [2:0]         writeback_pick;
  logic               accumulate_pick_valid;
  logic [SLOT_BITS-1:0] accumulate_pick;

  always_comb begin
    respond_pick_valid = 1'b0;
    respond_pick = '0;
    for (int slot = WAIT_SLOTS - 1; slot >= 0; slot--) begin
      if (wait_state[slot] == WAIT_RESPOND) begin
        respond_pick_valid = 1'b1;
        respond_pick = SLOT_BITS'(slot);
      end
    end
  end

  always_comb begin
    staging_refs = lane_staging_busy;
    response_refs = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      if ((delta_state[slot] == DELTA_LANE && !delta_hot[slot]) || delta_state[slot] == DELTA_BOTH) begin
        staging_refs[delta_entry[slot]] = 1'b1;
      end
    end
    for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
      if (wait_state[slot] == WAIT_RESPOND) begin
        response_refs[wait_entry[slot]] = 1'b1;
      end
    end
  end

  always_comb begin
    writeback_pick_valid = 1'b0;
    writeback_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (table_state[entry] == ENTRY_WRITE && !staging_refs[entry]
          && !(e_valid && e_delta && e_match_any && e_match_entry == 3'(entry))) begin
        writeback_pick_valid = 1'b1;
        writeback_pick = 3'(entry);
      end
    end
  end

  logic older_accumulate;

  always_comb begin
    accumulate_pick_valid = 1'b0;
    accumulate_pick = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      older_accumulate = 1'b0;
      if (delta_state[slot] == DELTA_ACCUMULATE || delta_state[slot] == DELTA_BOTH) begin
        for (int other = 0; other < WINDOW_SLOTS; other++) begin
          if ((delta_state[other] == DELTA_ACCUMULATE || delta_state[other] == DELTA_BOTH) && delta_older[other][slot]) begin
            older_accumulate = 1'b1;
          end
        end
        if (!older_accumulate) begin
          accumulate_pick_valid = 1'b1;
          accumulate_pick = SLOT_BITS'(slot);
        end
      end
    end
  end

  assign staged_request = respond_pick_valid;
  assign staged_tag = wait_tag[respond_pick];
  assign write_request = writeback_pick_valid || accumulate_pick_valid;
  assign write_accumulate = !writeback_pick_valid;
  assign write_id = writeback_pick_valid ? table_id[writeback_pick] : delta_id[accumulate_pick];
  assign delta_data = delta_row[accumulate_pick];
  assign out_entry = staged_take ? wait_entry[respond_pick] : writeback_pick;

  logic victim_take;
  logic accumulate_take;

  assign victim_take = write_take && writeback_pick_valid;
  assign accumulate_take = write_take && !writeback_pick_valid;

  // WRITES AWAITING PLACEMENT
  // The top places writes in the order they leave, so a queue of their
  // entries tells which one each placement notice belongs to.
  logic [2:0] placed_entry [TOP_CREDITS];
  logic       placed_credit [TOP_CREDITS];
  logic [2:0] placed_count;
  logic [2:0] push_entry;
  logic       push_credit;

  assign push_entry = victim_take ? writeback_pick : delta_entry[accumulate_pick];
  assign push_credit = accumulate_take && delta_state[accumulate_pick] == DELTA_ACCUMULATE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placed_count <= '0;
    end else begin
      placed_count <= placed_count + 3'(write_take) - 3'(write_placed);
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < TOP_CREDITS; place++) begin
      if (write_placed && place < TOP_CREDITS - 1) begin
        placed_entry[place] <= placed_entry[place+1];
        placed_credit[place] <= placed_credit[place+1];
      end
      if (write_take && 3'(place) == placed_count - 3'(write_placed)) begin
        placed_entry[place] <= push_entry;
        placed_credit[place] <= push_credit;
      end
    end
  end

  // FETCH REQUESTS
  logic       refetch_pick_valid;
  logic [2:0] refetch_pick;
  logic       rq_send;

  always_comb begin
    refetch_pick_valid = 1'b0;
    refetch_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (table_state[entry] == ENTRY_REFETCH && table_writes[entry] == '0) begin
        refetch_pick_valid = 1'b1;
        refetch_pick = 3'(entry);
      end
    end
  end

  assign refetch_send = refetch_pick_valid && rq_available;
  assign rq_send = lookup_promote || lookup_cold || refetch_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rq_credits <= '0;
    end else begin
      rq_valid <= rq_send;
      rq_credits <= rq_credits + 3'(rq_credit) - 3'(rq_send);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_promote) begin
      rq_id <= decide_id;
      rq_ctx <= {1'b1, 12'd0, first_free};
    end else if (lookup_cold) begin
      rq_id <= decide_id;
      rq_ctx <= {4'd0, wait_tag[e_slot]};
    end else if (refetch_send) begin
      rq_id <= table_id[refetch_pick];
      rq_ctx <= {1'b1, 12'd0, refetch_pick};
    end
  end

  // SLOT-MAP WRITES
  logic       push_pick_valid;
  logic [2:0] push_pick;

  always_comb begin
    push_pick_valid = 1'b0;
    push_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (table_state[entry] == ENTRY_INSTALLED || table_state[entry] == ENTRY_ABANDON) begin
        push_pick_valid = 1'b1;
        push_pick = 3'(entry);
      end
    end
  end

  assign queue_push = push_pick_valid && !count_push_now && !push_blocked;
  assign queue_set = table_set[push_pick];
  assign queue_way = table_way[push_pick];
  assign queue_index = push_pick;
  assign queue_data = table_state[push_pick] == ENTRY_INSTALLED
                      ? {1'b1, 6'd0, table_id[push_pick][47:7], table_count[push_pick]}
                      : 64'd0;
  assign reserve_entry = lookup_promote;

  // An install or invalidation lands only when no lookup or delta could
  // still decide on slot-map data read before it, and no staged response
  // still needs its staging row. The hold is registered, and it counts every
  // lookup still in the pipeline and the delta read waiting for its grant.
  logic hold_next;

  always_comb begin
    hold_next = response_refs[head_entry_index];
    for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
      if ((wait_state[slot] == WAIT_RESOLVE || wait_state[slot] == WAIT_READING) && wait_set[slot] == head_entry_set) begin
        hold_next = 1'b1;
      end
    end
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      if (delta_state[slot] == DELTA_READING && delta_set[slot] == head_entry_set) begin
        hold_next = 1'b1;
      end
    end
    if (request_valid && request_delta && delta_set[request_slot] == head_entry_set) begin
      hold_next = 1'b1;
    end
    for (int stage = 0; stage < 3; stage++) begin
      if (coming_valid[stage] && coming_set[stage] == head_entry_set) begin
        hold_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_hold <= 1'b1;
    end else begin
      head_hold <= hold_next;
    end
  end

  // ENTRY EVENTS
  logic               victim_copied;
  logic [ENTRIES-1:0] writes_up;
  logic [ENTRIES-1:0] writes_down;
  logic [3:0]         writes_next [ENTRIES];
  logic [ENTRIES-1:0] entry_release;
  logic [ENTRIES-1:0] release_candidate;

  assign victim_copied = lane_staging_write_valid && lane_staging_write_copy;

  // An entry leaves once its writes are placed and nothing refers to its row
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      writes_down[entry] = write_placed && placed_entry[0] == 3'(entry);
      release_candidate[entry] = (table_state[entry] == ENTRY_SENT || table_state[entry] == ENTRY_COLD)
                                 && table_writes[entry] - 4'(writes_down[entry]) == '0
                                 && !staging_refs[entry] && !response_refs[entry];
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
        if (delta_state[slot] == DELTA_ACCUMULATE && delta_entry[slot] == 3'(entry)) begin
          release_candidate[entry] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      writes_up[entry] = ((delta_accumulate || delta_both) && delta_target == 3'(entry))
                         || (victim_take && writeback_pick == 3'(entry));
      writes_next[entry] = table_writes[entry] + 4'(writes_up[entry]) - 4'(writes_down[entry]);
      entry_release[entry] = release_candidate[entry] && !writes_up[entry]
                             && !(e_valid && e_match_any && e_match_entry == 3'(entry));
      if (entry_written && entry_written_index == 3'(entry)) begin
        entry_release[entry] = table_state[entry] == ENTRY_RETIRE || writes_next[entry] == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_last <= 1'b0;
    end else begin
      allocated_last <= lookup_promote || delta_new_cold;
    end
  end

  // AGEING
  // Install counts are halved as the slot map ages, so that a row promoted
  // before the ageing point is installed with half its estimate, also when
  // its fill returns later. The halving lands one edge after age_start. No
  // promotion is decided in that cycle, since age_start waits for every
  // lookup in the wait table, and the slot map takes no install while it ages.
  logic age_halve;

  always_comb begin
    lookups_undecided = 1'b0;
    for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
      if (wait_state[slot] == WAIT_RESOLVE || wait_state[slot] == WAIT_READING) begin
        lookups_undecided = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_halve <= 1'b0;
    end else begin
      age_halve <= age_start;
    end
  end

  // TRANSIT TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        table_state[entry] <= ENTRY_FREE;
        table_writes[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        table_writes[entry] <= writes_next[entry];

        if (entry_release[entry]) begin
          table_state[entry] <= ENTRY_FREE;
        end
        if (age_halve) begin
          table_count[entry] <= {1'b0, table_count[entry][15:1]};
        end

        // Promotion and cold accumulate decisions
        if (lookup_promote && first_free == 3'(entry)) begin
          table_state[entry] <= ENTRY_FILL;
          table_id[entry] <= decide_id;
          table_set[entry] <= decide_set;
          table_way[entry] <= e_victim_way;
          table_stale[entry] <= 1'b0;
          table_second[entry] <= 1'b0;
          table_writes[entry] <= '0;
          table_count[entry] <= wait_estimate[e_slot];
        end
        if (lookup_promote && e_victim_valid && second_free == 3'(entry)) begin
          table_state[entry] <= ENTRY_COPY;
          table_id[entry] <= full_id(decide_set, e_victim_id);
          table_set[entry] <= decide_set;
          table_way[entry] <= e_victim_way;
          table_writes[entry] <= '0;
        end
        if (delta_new_cold && first_free == 3'(entry)) begin
          table_state[entry] <= ENTRY_COLD;
          table_id[entry] <= decide_id;
          table_set[entry] <= decide_set;
          table_writes[entry] <= 4'd1;
        end
        if (delta_stale && match_entry == 3'(entry)) begin
          table_stale[entry] <= 1'b1;
        end

        // Fills
        if (fill_arrives && fill_target == 3'(entry)) begin
          if (!fill_stale) begin
            table_state[entry] <= ENTRY_ARRIVED;
          end else if (!table_second[entry]) begin
            table_state[entry] <= ENTRY_REFETCH;
            table_second[entry] <= 1'b1;
          end else begin
            table_state[entry] <= ENTRY_ABANDON;
          end
        end
        if (refetch_send && refetch_pick == 3'(entry)) begin
          table_state[entry] <= ENTRY_FILL;
          table_stale[entry] <= delta_stale && match_entry == 3'(entry);
        end

        // Copies
        if (victim_issue && victim_pick == 3'(entry)) begin
          table_state[entry] <= ENTRY_COPYING;
        end
        if (victim_copied && lane_staging_write_entry == 3'(entry)) begin
          table_state[entry] <= ENTRY_WRITE;
        end
        if (install_issue && install_pick == 3'(entry)) begin
          table_state[entry] <= ENTRY_INSTALLING;
        end
        if (copy_done && copy_done_entry == 3'(entry)) begin
          table_state[entry] <= ENTRY_INSTALLED;
        end

        // Slot-map writes
        if (queue_push && push_pick == 3'(entry)) begin
          table_state[entry] <= table_state[entry] == ENTRY_INSTALLED ? ENTRY_RETIRE : ENTRY_DROPPED;
        end
        if (entry_written && entry_written_index == 3'(entry) && !entry_release[entry]) begin
          table_state[entry] <= ENTRY_COLD;
        end

        // Write-back
        if (victim_take && writeback_pick == 3'(entry)) begin
          table_state[entry] <= ENTRY_SENT;
        end
      end
    end
  end

  assign installed = copy_done;
  assign abandoned = fill_abandon;

  // WAIT TABLE UPDATE
  logic       wait_free_valid;
  logic [SLOT_BITS-1:0] wait_free;

  always_comb begin
    wait_free_valid = 1'b0;
    wait_free = '0;
    for (int slot = WAIT_SLOTS - 1; slot >= 0; slot--) begin
      if (wait_state[slot] == WAIT_FREE) begin
        wait_free_valid = 1'b1;
        wait_free = SLOT_BITS'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
        wait_state[slot] <= WAIT_FREE;
      end
    end else begin
      for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
        // Entry events for parked lookups
        if (wait_state[slot] == WAIT_PARKED) begin
          if (fill_clean && fill_target == wait_entry[slot]) begin
            wait_state[slot] <= WAIT_RESPOND;
          end
          if (victim_copied && lane_staging_write_entry == wait_entry[slot]) begin
            wait_state[slot] <= WAIT_RESPOND;
          end
          if (entry_release[wait_entry[slot]]) begin
            wait_state[slot] <= WAIT_RESOLVE;
            wait_replay[slot] <= 1'b1;
          end
        end

        if (resolve_grant && !request_delta && request_slot == SLOT_BITS'(slot)) begin
          wait_state[slot] <= WAIT_READING;
        end

        if (decide_lookup && e_slot == SLOT_BITS'(slot)) begin
          if (lookup_park) begin
            wait_state[slot] <= WAIT_PARKED;
            wait_entry[slot] <= match_entry;
            if ((fill_clean && fill_target == match_entry) || (victim_copied && lane_staging_write_entry == match_entry)) begin
              wait_state[slot] <= WAIT_RESPOND;
            end
          end else if (lookup_respond) begin
            wait_state[slot] <= WAIT_RESPOND;
            wait_entry[slot] <= match_entry;
          end else if (lookup_promote) begin
            wait_state[slot] <= WAIT_PARKED;
            wait_entry[slot] <= first_free;
          end else if (lookup_cold) begin
            wait_state[slot] <= WAIT_FREE;
          end else begin
            wait_state[slot] <= WAIT_RESOLVE;
          end
        end

        if (staged_take && respond_pick == SLOT_BITS'(slot)) begin
          wait_state[slot] <= WAIT_FREE;
        end

        if (miss_valid && wait_free == SLOT_BITS'(slot)) begin
          wait_state[slot] <= WAIT_RESOLVE;
          wait_replay[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      wait_id[wait_free] <= miss_id;
      wait_tag[wait_free] <= miss_tag;
      wait_set[wait_free] <= miss_set;
      wait_estimate[wait_free] <= miss_estimate;
      wait_promote[wait_free] <= promote_enable;
    end
  end

  assign lookups_done = 2'(lookup_cold) + 2'(staged_take);

  // DELTA WINDOW UPDATE
  logic       delta_arrives;
  logic       delta_free_valid;
  logic [SLOT_BITS-1:0] delta_free;

  assign delta_arrives = ri_valid && ri_kind == RI_DELTA;

  always_comb begin
    delta_free_valid = 1'b0;
    delta_free = '0;
    for (int slot = WINDOW_SLOTS - 1; slot >= 0; slot--) begin
      if (delta_state[slot] == DELTA_FREE) begin
        delta_free_valid = 1'b1;
        delta_free = SLOT_BITS'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
        delta_state[slot] <= DELTA_FREE;
      end
    end else begin
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
        if (resolve_grant && request_delta && request_slot == SLOT_BITS'(slot)) begin
          delta_state[slot] <= DELTA_READING;
        end

        if (decide_delta && e_slot == SLOT_BITS'(slot)) begin
          if (delta_lane) begin
            delta_state[slot] <= DELTA_LANE;
          end else if (delta_both) begin
            delta_state[slot] <= DELTA_BOTH;
          end else if (delta_accumulate) begin
            delta_state[slot] <= DELTA_ACCUMULATE;
          end else begin
            delta_state[slot] <= DELTA_RESOLVE;
          end
          delta_hot[slot] <= delta_lane_hot;
          delta_location[slot] <= delta_lane_location;
          delta_entry[slot] <= delta_target;
        end

        if (delta_issue && lane_slot == SLOT_BITS'(slot)) begin
          delta_state[slot] <= DELTA_FREE;
        end

        if (accumulate_take && accumulate_pick == SLOT_BITS'(slot)) begin
          delta_state[slot] <= delta_state[slot] == DELTA_BOTH ? DELTA_LANE : DELTA_FREE;
        end

        if (delta_arrives && delta_free == SLOT_BITS'(slot)) begin
          delta_state[slot] <= DELTA_RESOLVE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delta_arrives) begin
      delta_id[delta_free] <= ri_meta;
      delta_row[delta_free] <= ri_data;
      delta_set[delta_free] <= hash_set(ri_meta);
      for (int other = 0; other < WINDOW_SLOTS; other++) begin
        delta_older[other][delta_free] <= delta_state[other] != DELTA_FREE;
        delta_older[delta_free][other] <= 1'b0;
      end
    end
  end

  // DELTA CREDITS
  assign deltas_done = 2'(delta_issue) + 2'(write_placed && placed_credit[0]);

  always_comb begin
    deltas_held = 1'b0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      if (delta_state[slot] != DELTA_FREE) begin
        deltas_held = 1'b1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(miss_valid && !wait_free_valid));
      assert (!(delta_arrives && !delta_free_valid));
      assert (!(fill_arrives && table_state[fill_target] != ENTRY_FILL));
      assert (resolve_data_valid == c_valid);
      assert (!c_valid || $onehot(select_onehot));
      assert (!(write_placed && placed_count == '0));
      assert (!(decide_lookup && !decide_again && !match_any && hit_any));
      assert (!(lookup_promote && e_victim_valid && !second_free_valid));
      assert (!(lookup_promote && push_blocked));
      assert (!(delta_new_cold && !first_free_valid));
      for (int entry = 0; entry < ENTRIES; entry++) begin
        assert (!(writes_down[entry] && table_writes[entry] == '0 && !writes_up[entry]));
      end
    end
  end

endmodule
