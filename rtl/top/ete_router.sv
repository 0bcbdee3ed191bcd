// Router: slice credits, lookup dispatch onto the lookup bus, and deltas onto the delta bus.
module ete_router
  import ete_pkg::*;
#(
  parameter int WINDOW = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,       // copy of the core reset for the ready output
  input  logic                         test_mode,

  // LOOKUP WINDOW
  input  logic [WINDOW-1:0]            entry_valid,
  input  logic [WINDOW-1:0][WINDOW-1:0] entry_older,
  input  logic [WINDOW-1:0]            entry_cfg,
  input  logic [WINDOW-1:0][47:0]      entry_id,
  input  logic [WINDOW-1:0][11:0]      entry_tag,
  input  logic [WINDOW-1:0][1:0]       entry_slice,
  input  logic [WINDOW-1:0]            entry_to_top,
  output logic [WINDOW-1:0]            remove,
  output logic                         lookup_accept_enable,
  output logic [SLICES-1:0]            slice_spent,      // the slice takes the lookup dispatched at this edge

  // CREDIT RETURNS FROM THE SLICE PORTS
  input  logic [SLICES-1:0]            lookup_credit_return,
  input  logic [SLICES-1:0]            delta_credit_return,

  // RESPONSE PLACES AND SLOTS
  input  logic                         place_available,
  input  logic                         skip_armed,       // the merge asks for a free slot if this edge's record is a dispatch
  output logic                         dispatch_now,

  // LOOKUP BUS, REGISTERED IN THE SLICE PORTS
  output logic                         bus_valid,
  output logic [1:0]                   bus_slice,
  output logic                         bus_cfg,
  output logic [47:0]                  bus_id,
  output logic [11:0]                  bus_tag,

  // DISPATCH RECORD FOR THE MERGE
  output logic [SLICES-1:0]            dispatched,

  // PACKETS FOR THE TOP
  output logic                         top_valid,
  output logic [47:0]                  top_body,
  output logic [11:0]                  top_tag,

  // GRADIENT PORT
  input  logic                         pu_gd_valid,
  input  logic [47:0]                  pu_gd_id,
  input  logic [511:0]                 pu_gd_data,
  output logic                         pu_gd_ready,

  // FILL ANNOUNCEMENT
  input  logic                         fill_announce_valid,
  input  logic [1:0]                   fill_announce_slice,

  // DELTA BUS
  output logic                         delta_valid,
  output logic [1:0]                   delta_slice,
  output logic [47:0]                  delta_id,
  output logic [511:0]                 delta_data
);

  localparam int LOOKUP_CREDITS = 4;
  localparam int DELTA_CREDITS = 4;
  localparam int TOP_SLOT_DELAY = 7;     // edges from the packet register to the response slot, as in the engine registers
  localparam logic [47:0] HASH_PART [3] = '{48'h0000_0000_ffff, 48'h0000_ffff_0000, 48'hffff_0000_0000};

  logic [SLICES-1:0][2:0]  lookup_credits;
  logic [SLICES-1:0][2:0]  lookup_credits_spent;
  logic [SLICES-1:0][2:0]  lookup_credits_kept;
  logic [SLICES-1:0][2:0]  delta_credits;
  logic [SLICES-1:0]       lookup_credit_seen;
  logic [SLICES-1:0]       delta_credit_seen;
  logic [SLICES-1:0]       slice_free_q;
  logic [SLICES-1:0]       delta_free_q;
  logic [WINDOW-1:0]       older_cfg;
  logic [WINDOW-1:0]       oldest;
  logic [WINDOW-1:0]       eligible;
  logic [WINDOW-1:0]       selected;
  logic                    selected_to_top;
  logic [1:0]              selected_slice;
  logic [SLICES-1:0]       lookup_spent;
  logic                    fence_ok;
  logic                    fence_ok_q;
  logic [WINDOW-1:0]       settled_q;
  logic                    packet_waiting;
  logic [SLICES-1:0]       dispatched_q;
  logic                    top_valid_q;
  logic [47:0]             top_body_q;
  logic [11:0]             top_tag_q;
  logic [WINDOW-1:0]       top_entry;
  logic [47:0]             top_entry_body;
  logic [11:0]             top_entry_tag;
  logic [2:0]              top_wait;
  logic                    top_busy_q;
  logic [2:0][1:0]         gd_push_parts;
  logic [2:0][1:0]         gd_parts;
  logic                    gd_push;
  logic                    gd_pop;
  logic [1:0]              gd_slice;
  logic [47:0]             gd_head_id;
  logic [511:0]            gd_head_data;
  logic [1:0]              gd_count;
  logic [1:0]              gd_count_next;
  logic                    gd_ready_q;
  logic [SLICES-1:0]       delta_spent;
  logic                    delta_clk;
  logic                    delta_valid_q;
  logic [1:0]              delta_slice_q;
  logic [47:0]             delta_id_q;
  logic [511:0]            delta_data_q;
  logic                    deltas_home;
  logic                    slot_skip;

  // FENCE
  always_comb begin
    deltas_home = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (delta_credits[slice] != 3'(DELTA_CREDITS)) begin
        deltas_home = 1'b0;
      end
    end
  end

  // The fence is judged from the state after the edge before, so the
  // selection starts from a register. A packet therefore waits until it has
  // spent one edge in the window, so that a delta accepted at the same edge
  // as the packet is in that state too.
  assign fence_ok = deltas_home && gd_count == '0 && !delta_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_ok_q <= 1'b0;
      settled_q <= '0;
    end else begin
      fence_ok_q <= fence_ok;
      settled_q <= entry_valid & ~remove;
    end
  end

  // LOOKUP SELECTION
  // Packets are barriers. Nothing younger passes one, and one leaves only
  // as the oldest beat and once its fence holds. Among the eligible beats
  // the oldest is dispatched.
  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      older_cfg[entry] = 1'b0;
      oldest[entry] = 1'b1;
      for (int other = 0; other < WINDOW; other++) begin
        if (entry_valid[other] && entry_older[other][entry]) begin
          oldest[entry] = 1'b0;
          if (entry_cfg[other]) begin
            older_cfg[entry] = 1'b1;
          end
        end
      end
      eligible[entry] = entry_valid[entry] && !older_cfg[entry]
                        && (!entry_cfg[entry] || (oldest[entry] && settled_q[entry] && fence_ok_q))
                        && (entry_to_top[entry] ? !top_busy_q : slice_free_q[entry_slice[entry]]);
    end
  end

  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      selected[entry] = eligible[entry];
      for (int other = 0; other < WINDOW; other++) begin
        if (eligible[other] && entry_older[other][entry]) begin
          selected[entry] = 1'b0;
        end
      end
    end
  end

  // The merge's request for a free slot ends in this router's own dispatch
  // record, the youngest of its marks.
  assign slot_skip = skip_armed && ((|dispatched_q) || top_valid_q);
  assign dispatch_now = (|selected) && place_available && !slot_skip;
  assign remove = dispatch_now ? selected : '0;

  // LOOKUP BUS
  // The bus runs along the strip to the slice ports, whose registers are
  // the router's output register.
  always_comb begin
    selected_to_top = 1'b0;
    selected_slice = '0;
    bus_cfg = 1'b0;
    bus_id = '0;
    bus_tag = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (selected[entry]) begin
        selected_to_top = selected_to_top | entry_to_top[entry];
        selected_slice = selected_slice | entry_slice[entry];
        bus_cfg = bus_cfg | entry_cfg[entry];
        bus_id = bus_id | entry_id[entry];
        bus_tag = bus_tag | entry_tag[entry];
      end
    end
  end

  assign bus_valid = dispatch_now && !selected_to_top;
  assign bus_slice = selected_slice;
  assign slice_spent = lookup_spent;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      lookup_spent[slice] = bus_valid && selected_slice == 2'(slice);
    end
  end

  // LOOKUP CREDITS
  // Whether a slice can take the next dispatch is settled at this edge, so
  // the selection starts from a register. A slice takes no lookup at two
  // consecutive edges. Both possible counts are formed ahead of the
  // dispatch, which arrives last and only selects between them.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      lookup_credits_spent[slice] = lookup_credit_return[slice] ? lookup_credits[slice] : lookup_credits[slice] - 3'd1;
      lookup_credits_kept[slice] = lookup_credit_return[slice] ? lookup_credits[slice] + 3'd1 : lookup_credits[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_credits <= '0;
      lookup_credit_seen <= '0;
      slice_free_q <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        lookup_credits[slice] <= lookup_spent[slice] ? lookup_credits_spent[slice] : lookup_credits_kept[slice];
        slice_free_q[slice] <= !lookup_spent[slice]
                               && (lookup_credit_return[slice] || lookup_credits[slice] != '0);
        if (lookup_credit_return[slice]) begin
          lookup_credit_seen[slice] <= 1'b1;
        end
      end
    end
  end

  assign lookup_accept_enable = &lookup_credit_seen;

  // DISPATCH RECORD AND TOP PACKETS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched_q <= '0;
      top_valid_q <= 1'b0;
    end else begin
      dispatched_q <= lookup_spent;
      top_valid_q <= dispatch_now && selected_to_top;
    end
  end

  // The window holds at most one packet, so the packet register follows the
  // slot that holds a packet for the top and keeps it at the edge that
  // dispatches it. Its inputs then do not wait for the selection.
  always_comb begin
    top_entry_body = '0;
    top_entry_tag = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      top_entry[entry] = entry_valid[entry] && entry_to_top[entry];
      if (top_entry[entry]) begin
        top_entry_body = top_entry_body | entry_id[entry];
        top_entry_tag = top_entry_tag | entry_tag[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|top_entry) begin
      top_body_q <= top_entry_body;
      top_tag_q <= top_entry_tag;
    end
  end

  // ENGINE REGISTER SLOT
  // The engine registers answer one packet at a time, TOP_SLOT_DELAY edges
  // after the packet register. The router counts the same edges beside the
  // selection, so that no wire from the engine registers enters it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_wait <= '0;
      top_busy_q <= 1'b0;
    end else begin
      if (top_valid_q) begin
        top_wait <= 3'(TOP_SLOT_DELAY);
      end else if (top_wait != '0) begin
        top_wait <= top_wait - 3'd1;
      end
      top_busy_q <= (dispatch_now && selected_to_top) || top_valid_q || top_wait > 3'd2;
    end
  end

  assign dispatched = dispatched_q;
  assign top_valid = top_valid_q;
  assign top_body = top_body_q;
  assign top_tag = top_tag_q;

  // GRADIENT INPUT REGISTERS
  // The slice hash is taken on the way in, in three parts over 16 ID bits
  // each, because the whole hash does not fit behind the input delay. The
  // queue head joins the parts.
  assign gd_push = pu_gd_valid && pu_gd_ready;

  always_comb begin
    for (int part = 0; part < 3; part++) begin
      gd_push_parts[part] = hash_slice(pu_gd_id & HASH_PART[part]);
    end
  end

  ete_row_queue #(
    .WIDTH(6 + 48 + 512),
    .DEPTH(2)
  ) u_gradient (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (gd_push),
    .write    (gd_push),
    .push_data({gd_push_parts, pu_gd_id, pu_gd_data}),
    .pop      (gd_pop),
    .head_enable('1),
    .head     ({gd_parts, gd_head_id, gd_head_data}),
    .count    (gd_count)
  );

  assign gd_slice = gd_parts[0] ^ gd_parts[1] ^ gd_parts[2];

  // Deltas stop while a packet is in the window, so its fence drains.
  assign gd_count_next = gd_count + 2'(gd_push) - 2'(gd_pop);
  assign packet_waiting = |(entry_valid & entry_cfg);

  // Cleared by the port's own reset copy, like the lookup ready.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      gd_ready_q <= 1'b0;
    end else begin
      gd_ready_q <= (&delta_credit_seen) && gd_count_next < 2'd2 && !packet_waiting;
    end
  end

  assign pu_gd_ready = gd_ready_q && port_rst_n;

  // DELTA DISPATCH
  // A fill announced for a slice owns that slice's input row register at
  // the next edge, so a delta for it waits one cycle.
  assign gd_pop = gd_count != '0 && delta_free_q[gd_slice]
                  && !(fill_announce_valid && fill_announce_slice == gd_slice);

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      delta_spent[slice] = gd_pop && gd_slice == 2'(slice);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_credits <= '0;
      delta_credit_seen <= '0;
      delta_free_q <= '0;
      delta_valid_q <= 1'b0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        delta_credits[slice] <= delta_credits[slice] + 3'(delta_credit_return[slice]) - 3'(delta_spent[slice]);
        delta_free_q[slice] <= delta_credit_return[slice] || delta_credits[slice] > 3'(delta_spent[slice]);
        if (delta_credit_return[slice]) begin
          delta_credit_seen[slice] <= 1'b1;
        end
      end
      delta_valid_q <= gd_pop;
    end
  end

  ete_clock_gate u_delta_gate (
    .clk      (clk),
    .enable   (gd_pop),
    .test_mode(test_mode),
    .gated_clk(delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_slice_q <= gd_slice;
    delta_id_q <= gd_head_id;
    delta_data_q <= gd_head_data;
  end

  assign delta_valid = delta_valid_q;
  assign delta_slice = delta_slice_q;
  assign delta_id = delta_id_q;
  assign delta_data = delta_data_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(selected));
      assert ($onehot0(top_entry));
      assert (!(dispatch_now && selected_to_top) || (|top_entry));
      assert (top_busy_q == (top_valid_q || top_wait > 3'd1));
      for (int slice = 0; slice < SLICES; slice++) begin
        assert (!(lookup_credit_return[slice] && lookup_credits[slice] == 3'(LOOKUP_CREDITS)));
        assert (!(delta_credit_return[slice] && delta_credits[slice] == 3'(DELTA_CREDITS)));
        assert (slice_free_q[slice] == 1'b0 || lookup_credits[slice] != '0);
        assert (delta_free_q[slice] == (delta_credits[slice] != '0));
      end
    end
  end

endmodule
