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
  input  logic                         slot_skip,
  input  logic                         top_busy,         // an engine register response waits for its slot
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

  logic [SLICES-1:0][2:0]  lookup_credits;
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
  logic [1:0]              gd_push_slice;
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
                        && (entry_to_top[entry] ? !top_busy : slice_free_q[entry_slice[entry]]);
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
  // consecutive edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_credits <= '0;
      lookup_credit_seen <= '0;
      slice_free_q <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        lookup_credits[slice] <= lookup_credits[slice] + 3'(lookup_credit_return[slice]) - 3'(lookup_spent[slice]);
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

  always_ff @(posedge clk) begin
    if (dispatch_now && selected_to_top) begin
      top_body_q <= bus_id;
      top_tag_q <= bus_tag;
    end
  end

  assign dispatched = dispatched_q;
  assign top_valid = top_valid_q;
  assign top_body = top_body_q;
  assign top_tag = top_tag_q;

  // GRADIENT INPUT REGISTERS
  // The slice hash is taken on the way in, like the lookups'.
  assign gd_push = pu_gd_valid && pu_gd_ready;
  assign gd_push_slice = hash_slice(pu_gd_id);

  ete_row_queue #(
    .WIDTH(2 + 48 + 512),
    .DEPTH(2)
  ) u_gradient (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (gd_push),
    .push_data({gd_push_slice, pu_gd_id, pu_gd_data}),
    .pop      (gd_pop),
    .head_enable(1'b1),
    .head     ({gd_slice, gd_head_id, gd_head_data}),
    .count    (gd_count)
  );

  // Deltas stop while a packet is in the window, so its fence drains.
  assign gd_count_next = gd_count + 2'(gd_push) - 2'(gd_pop);
  assign packet_waiting = |(entry_valid & entry_cfg);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
      for (int slice = 0; slice < SLICES; slice++) begin
        assert (!(lookup_credit_return[slice] && lookup_credits[slice] == 3'(LOOKUP_CREDITS)));
        assert (!(delta_credit_return[slice] && delta_credits[slice] == 3'(DELTA_CREDITS)));
        assert (slice_free_q[slice] == 1'b0 || lookup_credits[slice] != '0);
        assert (delta_free_q[slice] == (delta_credits[slice] != '0));
      end
    end
  end

endmodule
