// Router: slice credits, lookup dispatch onto the lookup bus, and deltas onto the delta bus.
module ete_router
  import ete_pkg::*;
#(
  parameter int WINDOW = 4,
  localparam int INDEX_BITS = $clog2(WINDOW)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // LOOKUP WINDOW
  input  logic [WINDOW-1:0]            entry_valid,
  input  logic [WINDOW-1:0]            entry_cfg,
  input  logic [WINDOW-1:0][47:0]      entry_id,
  input  logic [WINDOW-1:0][11:0]      entry_tag,
  input  logic [WINDOW-1:0][1:0]       entry_slice,
  input  logic [WINDOW-1:0]            entry_to_top,
  output logic                         remove,
  output logic [INDEX_BITS-1:0]        remove_index,
  output logic                         lookup_accept_enable,

  // CREDIT RETURNS FROM THE SLICE PORTS
  input  logic [SLICES-1:0]            lookup_credit_return,
  input  logic [SLICES-1:0]            delta_credit_return,

  // RESPONSE PLACES AND SLOTS
  input  logic                         place_available,
  input  logic                         slot_skip,
  output logic                         dispatch_now,

  // LOOKUP BUS (ROUTER REGISTER)
  output logic [SLICES-1:0]            lk_valid,
  output logic                         lk_cfg,
  output logic [47:0]                  lk_id,
  output logic [11:0]                  lk_tag,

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
  logic [SLICES-1:0]       slice_free;
  logic                    last_valid;
  logic [1:0]              last_slice;
  logic [WINDOW-1:0]       eligible;
  logic                    selected_valid;
  logic [INDEX_BITS-1:0]   selected_index;
  logic                    selected_to_top;
  logic [1:0]              selected_slice;
  logic [SLICES-1:0]       lookup_spent;
  logic                    fence_ok;
  logic                    older_cfg;
  logic [SLICES-1:0]       lk_valid_q;
  logic                    lk_cfg_q;
  logic [47:0]             lk_id_q;
  logic [11:0]             lk_tag_q;
  logic                    top_valid_q;
  logic [47:0]             top_body_q;
  logic [11:0]             top_tag_q;
  logic                    gd_push;
  logic                    gd_pop;
  logic [47:0]             gd_head_id;
  logic [511:0]            gd_head_data;
  logic [1:0]              gd_count;
  logic [1:0]              gd_count_next;
  logic [1:0]              gd_slice;
  logic                    gd_ready_q;
  logic [SLICES-1:0]       delta_spent;
  logic                    delta_clk;
  logic                    delta_valid_q;
  logic [1:0]              delta_slice_q;
  logic [47:0]             delta_id_q;
  logic [511:0]            delta_data_q;
  logic                    deltas_home;

  // SLICE AVAILABILITY
  // A slice takes no lookup at two consecutive edges.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_free[slice] = lookup_credits[slice] != '0 && !(last_valid && last_slice == 2'(slice));
    end
  end

  // FENCE
  always_comb begin
    deltas_home = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (delta_credits[slice] != 3'(DELTA_CREDITS)) begin
        deltas_home = 1'b0;
      end
    end
  end

  assign fence_ok = deltas_home && gd_count == '0 && !delta_valid_q;

  // LOOKUP SELECTION
  // Packets are barriers: nothing younger passes one, and one leaves only
  // from the head of the window once its fence holds.
  always_comb begin
    older_cfg = 1'b0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      eligible[entry] = entry_valid[entry] && !older_cfg
                        && (!entry_cfg[entry] || (entry == 0 && fence_ok))
                        && (entry_to_top[entry] || slice_free[entry_slice[entry]]);
      older_cfg = older_cfg || (entry_valid[entry] && entry_cfg[entry]);
    end
  end

  always_comb begin
    selected_valid = 1'b0;
    selected_index = '0;
    for (int entry = WINDOW - 1; entry >= 0; entry--) begin
      if (eligible[entry]) begin
        selected_valid = 1'b1;
        selected_index = INDEX_BITS'(entry);
      end
    end
  end

  assign selected_to_top = entry_to_top[selected_index];
  assign selected_slice = entry_slice[selected_index];
  assign dispatch_now = selected_valid && place_available && !slot_skip;
  assign remove = dispatch_now;
  assign remove_index = selected_index;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      lookup_spent[slice] = dispatch_now && !selected_to_top && selected_slice == 2'(slice);
    end
  end

  // LOOKUP CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_credits <= '0;
      lookup_credit_seen <= '0;
      last_valid <= 1'b0;
      last_slice <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        lookup_credits[slice] <= lookup_credits[slice] + 3'(lookup_credit_return[slice]) - 3'(lookup_spent[slice]);
        if (lookup_credit_return[slice]) begin
          lookup_credit_seen[slice] <= 1'b1;
        end
      end
      last_valid <= dispatch_now && !selected_to_top;
      last_slice <= selected_slice;
    end
  end

  assign lookup_accept_enable = &lookup_credit_seen;

  // ROUTER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid_q <= '0;
      top_valid_q <= 1'b0;
    end else begin
      lk_valid_q <= lookup_spent;
      top_valid_q <= dispatch_now && selected_to_top;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_now) begin
      lk_cfg_q <= entry_cfg[selected_index];
      lk_id_q <= entry_id[selected_index];
      lk_tag_q <= entry_tag[selected_index];
    end
    if (dispatch_now && selected_to_top) begin
      top_body_q <= entry_id[selected_index];
      top_tag_q <= entry_tag[selected_index];
    end
  end

  assign lk_valid = lk_valid_q;
  assign lk_cfg = lk_cfg_q;
  assign lk_id = lk_id_q;
  assign lk_tag = lk_tag_q;
  assign top_valid = top_valid_q;
  assign top_body = top_body_q;
  assign top_tag = top_tag_q;

  // GRADIENT INPUT REGISTERS
  assign gd_push = pu_gd_valid && pu_gd_ready;

  ete_row_queue #(
    .WIDTH(48 + 512),
    .DEPTH(2)
  ) u_gradient (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (gd_push),
    .push_data({pu_gd_id, pu_gd_data}),
    .pop      (gd_pop),
    .head     ({gd_head_id, gd_head_data}),
    .count    (gd_count)
  );

  // Deltas stop while a packet waits at the head, so its fence drains.
  assign gd_count_next = gd_count + 2'(gd_push) - 2'(gd_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gd_ready_q <= 1'b0;
    end else begin
      gd_ready_q <= (&delta_credit_seen) && gd_count_next < 2'd2 && !(entry_valid[0] && entry_cfg[0]);
    end
  end

  assign pu_gd_ready = gd_ready_q && rst_n;

  // DELTA DISPATCH
  // A fill announced for a slice owns that slice's input row register at
  // the next edge, so a delta for it waits one cycle.
  assign gd_slice = hash_slice(gd_head_id);
  assign gd_pop = gd_count != '0 && delta_credits[gd_slice] != '0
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
      delta_valid_q <= 1'b0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        delta_credits[slice] <= delta_credits[slice] + 3'(delta_credit_return[slice]) - 3'(delta_spent[slice]);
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
      for (int slice = 0; slice < SLICES; slice++) begin
        assert (!(lookup_credit_return[slice] && lookup_credits[slice] == 3'(LOOKUP_CREDITS)));
        assert (!(delta_credit_return[slice] && delta_credits[slice] == 3'(DELTA_CREDITS)));
      end
    end
  end

endmodule
