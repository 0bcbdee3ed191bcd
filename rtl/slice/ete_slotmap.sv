// Slot map: four ways of 128 sets, the port shared by lookups, tracker reads, the write queue and sweeps.
module ete_slotmap
  import ete_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // LOOKUP READ, CYCLE AFTER THE INPUT REGISTER
  input  logic        lookup_read,
  input  logic [6:0]  lookup_set,
  input  logic [40:0] lookup_stored,       // ID[47:7]
  output logic [3:0]  lookup_hit,          // two edges after the input register

  // TRACKER READ
  input  logic        resolve_request,
  input  logic [6:0]  resolve_set,
  input  logic [40:0] resolve_stored,
  output logic        resolve_grant,
  output logic        resolve_data_valid,  // the edge after the read
  output logic [3:0]  resolve_hit,
  output logic [3:0]  way_valid,
  output logic [15:0] way_count [4],
  output logic [40:0] way_id [4],

  // COUNT UPDATES OF HITS
  input  logic        count_push,
  input  logic [6:0]  count_set,
  input  logic [1:0]  count_way,
  input  logic [63:0] count_data,

  // INSTALLS AND INVALIDATIONS OF THE TRACKER
  input  logic        entry_push,
  input  logic [6:0]  entry_set,
  input  logic [1:0]  entry_way,
  input  logic [63:0] entry_data,
  input  logic [2:0]  entry_index,
  output logic        push_blocked,
  output logic        head_entry_valid,    // the queue head is a write of the tracker
  output logic [6:0]  head_entry_set,
  output logic [2:0]  head_entry_index,
  input  logic        head_hold,           // registered, for last cycle's head
  output logic        entry_written,
  output logic [2:0]  entry_written_index,

  // RESERVATIONS
  input  logic        reserve_lookup,      // a lookup credit leaves
  input  logic        reserve_entry,       // a promotion takes an arriving entry
  input  logic        release_lookup,      // a lookup or packet passes the queue stage
  output logic [3:0]  queue_space,         // entries neither used nor reserved

  // SWEEPS
  input  logic        clear_start,
  input  logic        age_start,
  output logic        sweep_busy
);

  // MACROS
  logic [3:0]  port_enable;
  logic        port_write;
  logic [6:0]  port_address;
  logic [63:0] port_write_data [4];
  logic [63:0] port_read_data [4];

  for (genvar way = 0; way < 4; way++) begin : g_way
    ete_sram_slotmap u_sram (
      .clk       (clk),
      .enable    (port_enable[way]),
      .write_en  (port_write),
      .address   (port_address),
      .write_data(port_write_data[way]),
      .read_data (port_read_data[way])
    );
  end

  // SWEEP STATE
  logic       clearing;
  logic       age_waiting;
  logic       ageing;
  logic [6:0] sweep_set;
  logic [1:0] age_phase;                   // read even, read odd, write even, write odd
  logic       sweep_last;

  // QUEUE STATE
  logic        queue_tied [QUEUE_DEPTH];
  logic [2:0]  queue_index [QUEUE_DEPTH];
  logic [6:0]  queue_set [QUEUE_DEPTH];
  logic [1:0]  queue_way [QUEUE_DEPTH];
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_head;      // one-hot
  logic [QUEUE_DEPTH-1:0] queue_tail;      // one-hot
  logic        head_tied;
  logic [2:0]  head_index;
  logic [6:0]  head_set;
  logic [1:0]  head_way;
  logic [63:0] head_data;
  logic [4:0]  queue_count;
  logic [4:0]  reserved;

  // PORT ARBITRATION
  // Lookups own the port in their cycle. The free cycles alternate between
  // queue writes and tracker reads whenever both wait.
  logic queue_ready;
  logic pop;
  logic prefer_read;
  logic port_free;

  assign port_free = !clearing && !ageing && !lookup_read;
  // The tracker's hold is registered and belongs to last cycle's head, so a
  // write of the tracker that has just come to the head, by a pop or into an
  // empty queue, waits one cycle.
  logic head_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_fresh <= 1'b0;
    end else begin
      head_fresh <= pop || queue_count == '0;
    end
  end

  assign queue_ready = queue_count != '0 && !(head_tied && (head_hold || head_fresh));
  assign resolve_grant = port_free && resolve_request && (!queue_ready || prefer_read);
  assign pop = port_free && queue_ready && !resolve_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_read <= 1'b0;
    end else if (resolve_grant) begin
      prefer_read <= 1'b0;
    end else if (pop) begin
      prefer_read <= 1'b1;
    end
  end

  always_comb begin
    port_enable = 4'b0000;
    port_write = 1'b0;
    port_address = head_set;
    for (int way = 0; way < 4; way++) begin
      port_write_data[way] = head_data;
    end

    if (clearing) begin
      port_enable = 4'b1111;
      port_write = 1'b1;
      port_address = sweep_set;
      for (int way = 0; way < 4; way++) begin
        port_write_data[way] = '0;
      end
    end else if (ageing) begin
      port_enable = 4'b1111;
      port_write = age_phase[1];
      port_address = {sweep_set[6:1], age_phase[0]};
      for (int way = 0; way < 4; way++) begin
        port_write_data[way] = {way_valid[way], 6'd0, way_id[way], 1'b0, way_count[way][15:1]};
      end
    end else if (lookup_read) begin
      port_enable = 4'b1111;
      port_address = lookup_set;
    end else if (resolve_grant) begin
      port_enable = 4'b1111;
      port_address = resolve_set;
    end else if (pop) begin
      for (int way = 0; way < 4; way++) begin
        port_enable[way] = head_way == 2'(way);
      end
      port_write = 1'b1;
    end
  end

  // READ DATA
  logic [40:0] read_id;
  logic        read_lookup;
  logic        read_resolve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_resolve <= 1'b0;
    end else begin
      read_lookup <= lookup_read && !clearing && !ageing;
      read_resolve <= resolve_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_id <= lookup_read ? lookup_stored : resolve_stored;
  end

  logic [3:0] compare_hit;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      compare_hit[way] = port_read_data[way][SLOT_VALID]
                         && port_read_data[way][SLOT_ID_LSB +: SLOT_ID_BITS] == read_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_data_valid <= 1'b0;
    end else begin
      resolve_data_valid <= read_resolve;
    end
  end

  always_ff @(posedge clk) begin
    lookup_hit <= read_lookup ? compare_hit : 4'd0;
    resolve_hit <= compare_hit;
    for (int way = 0; way < 4; way++) begin
      way_valid[way] <= port_read_data[way][SLOT_VALID];
      way_count[way] <= port_read_data[way][15:0];
      way_id[way] <= port_read_data[way][SLOT_ID_LSB +: SLOT_ID_BITS];
    end
  end

  // SWEEPS
  assign sweep_last = sweep_set == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      age_waiting <= 1'b0;
      ageing <= 1'b0;
      sweep_set <= '0;
      age_phase <= '0;
    end else begin
      if (clear_start) begin
        clearing <= 1'b1;
        sweep_set <= '0;
      end else if (clearing) begin
        sweep_set <= sweep_set + 7'd1;
        if (sweep_last) begin
          clearing <= 1'b0;
        end
      end

      // The queue drains first, because its entries hold counts from before the halving.
      if (age_start) begin
        age_waiting <= 1'b1;
      end else if (age_waiting && queue_count == '0) begin
        age_waiting <= 1'b0;
        ageing <= 1'b1;
        sweep_set <= '0;
        age_phase <= '0;
      end else if (ageing) begin
        age_phase <= age_phase + 2'd1;
        if (age_phase == 2'd3) begin
          sweep_set <= sweep_set + 7'd2;
          if (sweep_set == 7'd126) begin
            ageing <= 1'b0;
          end
        end
      end
    end
  end

  assign sweep_busy = clearing | age_waiting | ageing;
  assign push_blocked = age_waiting | ageing;

  // WRITE QUEUE
  // A ring of entries in arrival order. Count updates to a way merge into a
  // waiting count update of that way.
  logic [QUEUE_DEPTH-1:0] queue_used;
  logic [QUEUE_DEPTH-1:0] merge_match;
  logic                   merged;
  logic                   append;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      merge_match[slot] = count_push && queue_used[slot] && !queue_tied[slot]
                          && queue_set[slot] == count_set && queue_way[slot] == count_way
                          && !(pop && queue_head[slot]);
    end
  end

  assign merged = merge_match != '0;
  assign append = (count_push && !merged) || entry_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used <= '0;
      queue_head <= QUEUE_DEPTH'(1);
      queue_tail <= QUEUE_DEPTH'(1);
      queue_count <= '0;
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (pop && queue_head[slot]) begin
          queue_used[slot] <= 1'b0;
        end
        if (append && queue_tail[slot]) begin
          queue_used[slot] <= 1'b1;
        end
      end
      if (pop) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
      if (append) begin
        queue_tail <= {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count + 5'(append) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (merge_match[slot]) begin
        queue_data[slot] <= count_data;
      end
      if (queue_tail[slot] && count_push && !merged) begin
        queue_tied[slot] <= 1'b0;
        queue_set[slot] <= count_set;
        queue_way[slot] <= count_way;
        queue_data[slot] <= count_data;
      end else if (queue_tail[slot] && entry_push) begin
        queue_tied[slot] <= 1'b1;
        queue_index[slot] <= entry_index;
        queue_set[slot] <= entry_set;
        queue_way[slot] <= entry_way;
        queue_data[slot] <= entry_data;
      end
    end
  end

  // Head entry
  always_comb begin
    head_tied = 1'b0;
    head_index = '0;
    head_set = '0;
    head_way = '0;
    head_data = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (queue_head[slot]) begin
        head_tied = head_tied | queue_tied[slot];
        head_index = head_index | queue_index[slot];
        head_set = head_set | queue_set[slot];
        head_way = head_way | queue_way[slot];
        head_data = head_data | queue_data[slot];
      end
    end
  end

  assign head_entry_valid = queue_count != '0 && head_tied;
  assign head_entry_set = head_set;
  assign head_entry_index = head_index;
  assign entry_written = pop && head_tied;
  assign entry_written_index = head_index;

  // RESERVATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(reserve_lookup) + 5'(reserve_entry) - 5'(release_lookup) - 5'(entry_push);
    end
  end

  assign queue_space = 4'(5'(QUEUE_DEPTH) - queue_count - reserved);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_count + reserved <= 5'(QUEUE_DEPTH));
      assert (!(count_push && entry_push));
      assert (!(entry_push && push_blocked));
      assert (!(release_lookup && reserved == '0));
      assert (!(lookup_read && (clearing || ageing)));
      assert (!(append && queue_count == 5'(QUEUE_DEPTH) && !pop));
    end
  end

endmodule
