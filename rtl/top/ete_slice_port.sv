// Port registers under one slice between its pins and the shared buses of the strip.
module ete_slice_port
  import ete_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         slice_rst_n,

  // SLICE LOOKUP
  output logic         lk_valid,
  output logic         lk_cfg,
  output logic [47:0]  lk_id,
  output logic [11:0]  lk_tag,
  input  logic         lk_credit,

  // SLICE INPUT ROW
  output logic         ri_valid,
  output logic [1:0]   ri_kind,
  output logic [47:0]  ri_meta,
  output logic [511:0] ri_data,
  input  logic         ri_credit,

  // SLICE OUTPUT ROW
  input  logic         ro_valid,
  input  logic [1:0]   ro_kind,
  input  logic [63:0]  ro_meta,
  input  logic [511:0] ro_data,
  output logic         ro_rsp_credit,
  output logic         ro_wb_credit,

  // SLICE FETCH REQUEST
  input  logic         rq_valid,
  input  logic [47:0]  rq_id,
  input  logic [15:0]  rq_ctx,
  output logic         rq_credit,

  // LOOKUP BUS
  input  logic         bus_valid,
  input  logic [1:0]   bus_slice,
  input  logic         bus_cfg,
  input  logic [47:0]  bus_id,
  input  logic [11:0]  bus_tag,

  // DELTA BUS
  input  logic         delta_valid,
  input  logic [1:0]   delta_slice,
  input  logic [47:0]  delta_id,
  input  logic [511:0] delta_data,

  // FILL BUS
  input  logic         fill_valid,
  input  logic [1:0]   fill_slice,
  input  logic [15:0]  fill_context,          // bit 15 marks a promotion fill
  input  logic [511:0] fill_data,

  // CREDIT RETURNS TO THE ROUTER
  output logic         lookup_credit_return,
  output logic         delta_credit_return,

  // RESPONSE BUS, EAST TO WEST
  input  logic         response_in_valid,
  input  logic [1:0]   response_in_kind,
  input  logic [11:0]  response_in_tag,
  input  logic [511:0] response_in_data,
  output logic         response_out_valid,
  output logic [1:0]   response_out_kind,
  output logic [11:0]  response_out_tag,
  output logic [511:0] response_out_data,

  // STAGED RESPONSE SLOTS
  output logic         staged_pushed,
  input  logic         staged_grant,

  // WRITE-BACK BUS, WEST TO EAST
  input  logic [1:0]   writeback_in_opcode,
  input  logic [47:0]  writeback_in_id,
  input  logic [511:0] writeback_in_data,
  output logic [1:0]   writeback_out_opcode,
  output logic [47:0]  writeback_out_id,
  output logic [511:0] writeback_out_data,

  // REQUEST BUS, WEST TO EAST
  input  logic [47:0]  request_in_id,
  input  logic [15:0]  request_in_context,
  output logic [47:0]  request_out_id,
  output logic [15:0]  request_out_context,

  // FETCH GRANTS
  output logic         writeback_pushed,
  output logic         request_pushed,
  input  logic         fetch_grant_load,      // the fetch loads its grant register at this edge
  input  logic         fetch_grant_valid,
  input  logic [2:0]   fetch_grant_target,    // write-back queue flag, then port
  input  logic         fetch_take,            // the granted entry moves into the bus register
  input  logic         writeback_placed
);

  localparam int CREDITS = 4;            // staged, write-back and request slots granted to the slice
  localparam int HOT_COPIES = 8;         // copies of the hot flag, each gating one share of the row
  localparam int STAGED_COPIES = 4;      // copies of the staged grant, one per share of the staged head
  localparam int WRITEBACK_COPIES = 4;   // copies of the write-back grant, one per share of the queue head

  logic         slice_reset_q;
  logic         lk_load;
  logic         lk_clk;
  logic         lk_valid_q;
  logic         lk_cfg_q;
  logic [47:0]  lk_id_q;
  logic [11:0]  lk_tag_q;
  logic         load_fill;
  logic         load_delta;
  logic         ri_load;
  logic         ri_clk;
  logic         ri_valid_q;
  logic [1:0]   ri_kind_q;
  logic [47:0]  ri_meta_q;
  logic [511:0] ri_data_q;
  logic         lookup_credit_q;
  logic         delta_credit_q;
  logic         ro_clk;
  logic         ro_valid_q;
  logic [HOT_COPIES-1:0] ro_hot_q;
  logic         ro_hot;
  logic [1:0]   ro_kind_q;
  logic [47:0]  ro_meta_q;
  logic [511:0] ro_data_q;
  logic         queue_row_load;
  logic         queue_row_clk;
  logic         queue_row_valid_q;
  logic [1:0]   queue_row_kind_q;
  logic [47:0]  queue_row_meta_q;
  logic [511:0] queue_row_data_q;
  logic         rq_clk;
  logic         rq_valid_q;
  logic [47:0]  rq_id_q;
  logic [15:0]  rq_ctx_q;
  logic         staged_push;
  logic         staged_grant_q;
  logic [STAGED_COPIES-1:0] staged_grant_copy_q;
  logic [11:0]  staged_tag;
  logic [511:0] staged_data;
  logic [2:0]   staged_count;
  logic         writeback_push;
  logic [1:0]   writeback_push_opcode;
  logic         writeback_granted_q;
  logic [WRITEBACK_COPIES-1:0] writeback_granted_copy_q;
  logic         writeback_pop;
  logic [1:0]   writeback_opcode;
  logic [47:0]  writeback_id;
  logic [511:0] writeback_data;
  logic [2:0]   writeback_count;
  logic         request_granted_q;
  logic         request_pop;
  logic [47:0]  request_id;
  logic [15:0]  request_context;
  logic [2:0]   request_count;
  logic         writeback_bus_load;
  logic         writeback_bus_clk;
  logic         writeback_bus_valid_q;
  logic [1:0]   writeback_bus_opcode_q;
  logic [47:0]  writeback_bus_id_q;
  logic [511:0] writeback_bus_data_q;
  logic         request_bus_load;
  logic         request_bus_clk;
  logic         request_bus_valid_q;
  logic [47:0]  request_bus_id_q;
  logic [15:0]  request_bus_context_q;
  logic         staged_pushed_q;
  logic         writeback_pushed_q;
  logic         request_pushed_q;
  logic         response_valid;
  logic [1:0]   response_kind;
  logic [11:0]  response_tag;
  logic [511:0] response_data;
  logic [2:0]   owed [3];
  logic [2:0]   owed_kept [3];
  logic [2:0]   credit_event;
  logic [2:0]   credit_pulse;
  logic [2:0]   settle;
  logic         settled;
  logic         request_popped_q;
  logic         writeback_placed_q;

  // SLICE RESET
  // The slice takes its reset from a register beside its pins, like every
  // other input.
  always_ff @(posedge clk) begin
    slice_reset_q <= rst_n;
  end

  assign slice_rst_n = slice_reset_q;

  // LOOKUP REGISTER
  // This is the router's output register, one copy under each slice.
  assign lk_load = bus_valid && bus_slice == 2'(SLICE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid_q <= 1'b0;
    end else begin
      lk_valid_q <= lk_load;
    end
  end

  ete_clock_gate u_lk_gate (
    .clk      (clk),
    .enable   (lk_load),
    .test_mode(test_mode),
    .gated_clk(lk_clk)
  );

  always_ff @(posedge lk_clk) begin
    lk_cfg_q <= bus_cfg;
    lk_id_q <= bus_id;
    lk_tag_q <= bus_tag;
  end

  assign lk_valid = lk_valid_q;
  assign lk_cfg = lk_cfg_q;
  assign lk_id = lk_id_q;
  assign lk_tag = lk_tag_q;

  // INPUT ROW
  // The fill announcement keeps the router from sending a delta that would
  // meet a fill here, so the two loads never coincide.
  assign load_fill = fill_valid && fill_context[15] && fill_slice == 2'(SLICE);
  assign load_delta = delta_valid && delta_slice == 2'(SLICE);
  assign ri_load = load_fill || load_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ri_valid_q <= 1'b0;
    end else begin
      ri_valid_q <= ri_load;
    end
  end

  ete_clock_gate u_ri_gate (
    .clk      (clk),
    .enable   (ri_load),
    .test_mode(test_mode),
    .gated_clk(ri_clk)
  );

  always_ff @(posedge ri_clk) begin
    ri_kind_q <= load_fill ? RI_FILL : RI_DELTA;
    ri_meta_q <= load_fill ? {32'd0, fill_context} : delta_id;
    ri_data_q <= load_fill ? fill_data : delta_data;
  end

  assign ri_valid = ri_valid_q;
  assign ri_kind = ri_kind_q;
  assign ri_meta = ri_meta_q;
  assign ri_data = ri_data_q;

  // CREDIT RETURNS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_credit_q <= 1'b0;
      delta_credit_q <= 1'b0;
    end else begin
      lookup_credit_q <= lk_credit;
      delta_credit_q <= ri_credit;
    end
  end

  assign lookup_credit_return = lookup_credit_q;
  assign delta_credit_return = delta_credit_q;

  // OUTPUT ROW REGISTER
  // The slice's outputs are taken into plain registers beside its pins. The
  // one exception is the hot flag, two gates on five pins, which the
  // response bus needs as a register to gate its 527 wires. It is kept in
  // copies, each beside the share of the row that it gates, so that no
  // flag drives the whole width of the port.
  assign ro_hot = ro_valid && ro_kind == RO_RESPONSE && ro_meta[13:12] != RSP_STAGED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid_q <= 1'b0;
      ro_hot_q <= '0;
    end else begin
      ro_valid_q <= ro_valid;
      ro_hot_q <= {HOT_COPIES{ro_hot}};
    end
  end

  ete_clock_gate u_ro_gate (
    .clk      (clk),
    .enable   (ro_valid),
    .test_mode(test_mode),
    .gated_clk(ro_clk)
  );

  always_ff @(posedge ro_clk) begin
    ro_kind_q <= ro_kind;
    ro_meta_q <= ro_meta[47:0];
    ro_data_q <= ro_data;
  end

  // QUEUE ROW REGISTER
  // Rows for the queues pass one more register, so that the capture register
  // at the pins has two loads only and stands beside the pins.
  assign queue_row_load = ro_valid_q && !ro_hot_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_row_valid_q <= 1'b0;
    end else begin
      queue_row_valid_q <= queue_row_load;
    end
  end

  ete_clock_gate u_queue_row_gate (
    .clk      (clk),
    .enable   (queue_row_load),
    .test_mode(test_mode),
    .gated_clk(queue_row_clk)
  );

  always_ff @(posedge queue_row_clk) begin
    queue_row_kind_q <= ro_kind_q;
    queue_row_meta_q <= ro_meta_q;
    queue_row_data_q <= ro_data_q;
  end

  assign staged_push = queue_row_valid_q && queue_row_kind_q == RO_RESPONSE && queue_row_meta_q[13:12] == RSP_STAGED;
  assign writeback_push = queue_row_valid_q && (queue_row_kind_q == RO_WRITE || queue_row_kind_q == RO_ACCUMULATE);
  assign writeback_push_opcode = (queue_row_kind_q == RO_WRITE) ? FAB_WRITE : FAB_ACCUMULATE;

  // FETCH REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid_q <= 1'b0;
    end else begin
      rq_valid_q <= rq_valid;
    end
  end

  ete_clock_gate u_rq_gate (
    .clk      (clk),
    .enable   (rq_valid),
    .test_mode(test_mode),
    .gated_clk(rq_clk)
  );

  always_ff @(posedge rq_clk) begin
    rq_id_q <= rq_id;
    rq_ctx_q <= rq_ctx;
  end

  // QUEUES
  ete_row_queue #(
    .WIDTH(12 + 512),
    .DEPTH(CREDITS),
    .SELECT_COPIES(4)
  ) u_staged (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (staged_push),
    .write    (staged_push),
    .push_data({queue_row_meta_q[11:0], queue_row_data_q}),
    .pop      (staged_grant_q),
    .head_enable(staged_grant_copy_q),
    .head     ({staged_tag, staged_data}),
    .count    (staged_count)
  );

  ete_row_queue #(
    .WIDTH(2 + 48 + 512),
    .DEPTH(CREDITS),
    .SELECT_COPIES(WRITEBACK_COPIES)
  ) u_writeback (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (writeback_push),
    .write    (writeback_push),
    .push_data({writeback_push_opcode, queue_row_meta_q, queue_row_data_q}),
    .pop      (writeback_pop),
    .head_enable(writeback_granted_copy_q),
    .head     ({writeback_opcode, writeback_id, writeback_data}),
    .count    (writeback_count)
  );

  ete_row_queue #(
    .WIDTH(16 + 48),
    .DEPTH(CREDITS)
  ) u_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (rq_valid_q),
    .write    (rq_valid_q),
    .push_data({rq_ctx_q, rq_id_q}),
    .pop      (request_pop),
    .head_enable(request_granted_q),
    .head     ({request_context, request_id}),
    .count    (request_count)
  );

  // PUSH NOTICES
  // The merge and the fetch count each queue from these pulses and grant
  // from their own counts, so no arbitration waits on a wire from this port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_pushed_q <= 1'b0;
      writeback_pushed_q <= 1'b0;
      request_pushed_q <= 1'b0;
    end else begin
      staged_pushed_q <= staged_push;
      writeback_pushed_q <= writeback_push;
      request_pushed_q <= rq_valid_q;
    end
  end

  assign staged_pushed = staged_pushed_q;
  assign writeback_pushed = writeback_pushed_q;
  assign request_pushed = request_pushed_q;

  // GRANTS
  // The queue heads are read through copies of the staged and write-back
  // grants, each of which enables one share of the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_grant_q <= 1'b0;
      staged_grant_copy_q <= '0;
      writeback_granted_q <= 1'b0;
      writeback_granted_copy_q <= '0;
      request_granted_q <= 1'b0;
    end else begin
      staged_grant_q <= staged_grant;
      staged_grant_copy_q <= {STAGED_COPIES{staged_grant}};
      if (fetch_grant_load) begin
        writeback_granted_q <= fetch_grant_valid && fetch_grant_target == {1'b1, 2'(SLICE)};
        writeback_granted_copy_q <= {WRITEBACK_COPIES{fetch_grant_valid && fetch_grant_target == {1'b1, 2'(SLICE)}}};
        request_granted_q <= fetch_grant_valid && fetch_grant_target == {1'b0, 2'(SLICE)};
      end
    end
  end

  assign writeback_pop = writeback_granted_q && fetch_take;
  assign request_pop = request_granted_q && fetch_take;

  // RESPONSE BUS
  // A hot or configuration response owns its slot, and a staged response
  // is granted only a slot without a dispatch, so the two never meet. The
  // queue heads read as zero unless granted.
  assign response_valid = ro_hot_q[0] || staged_grant_q;
  assign response_kind = (ro_hot_q[0] ? ro_meta_q[13:12] : 2'd0) | (staged_grant_q ? RSP_STAGED : 2'd0);
  assign response_tag = (ro_hot_q[0] ? ro_meta_q[11:0] : 12'd0) | staged_tag;

  for (genvar copy = 0; copy < HOT_COPIES; copy++) begin : g_hot_share
    localparam int SHARE = 512 / HOT_COPIES;

    assign response_data[copy * SHARE +: SHARE] = (ro_hot_q[copy] ? ro_data_q[copy * SHARE +: SHARE] : '0)
                                                  | staged_data[copy * SHARE +: SHARE];
  end

  assign response_out_valid = response_in_valid || response_valid;
  assign response_out_kind = response_in_kind | response_kind;
  assign response_out_tag = response_in_tag | response_tag;
  assign response_out_data = response_in_data | response_data;

  // BUS REGISTERS
  // A granted queue head leaves the queue into a bus register at the take,
  // and the register drives the bus until the next take. It reloads only
  // when it changes, and at every edge of the reset, which it leaves at
  // zero because the grants are cleared at the first edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_bus_valid_q <= 1'b0;
      request_bus_valid_q <= 1'b0;
    end else if (fetch_take) begin
      writeback_bus_valid_q <= writeback_granted_q;
      request_bus_valid_q <= request_granted_q;
    end
  end

  assign writeback_bus_load = !rst_n || (fetch_take && (writeback_granted_q || writeback_bus_valid_q));
  assign request_bus_load = !rst_n || (fetch_take && (request_granted_q || request_bus_valid_q));

  ete_clock_gate u_writeback_bus_gate (
    .clk      (clk),
    .enable   (writeback_bus_load),
    .test_mode(test_mode),
    .gated_clk(writeback_bus_clk)
  );

  always_ff @(posedge writeback_bus_clk) begin
    writeback_bus_opcode_q <= writeback_opcode;
    writeback_bus_id_q <= writeback_id;
    writeback_bus_data_q <= writeback_data;
  end

  ete_clock_gate u_request_bus_gate (
    .clk      (clk),
    .enable   (request_bus_load),
    .test_mode(test_mode),
    .gated_clk(request_bus_clk)
  );

  always_ff @(posedge request_bus_clk) begin
    request_bus_id_q <= request_id;
    request_bus_context_q <= request_context;
  end

  // WRITE-BACK AND REQUEST BUSES
  assign writeback_out_opcode = writeback_in_opcode | writeback_bus_opcode_q;
  assign writeback_out_id = writeback_in_id | writeback_bus_id_q;
  assign writeback_out_data = writeback_in_data | writeback_bus_data_q;
  assign request_out_id = request_in_id | request_bus_id_q;
  assign request_out_context = request_in_context | request_bus_context_q;

  // CREDITS TO THE SLICE
  // Each counter starts at the full grant and sends one pulse per cycle.
  // The first pulses wait eight cycles after reset, so that the slice,
  // whose reset passes its own registers, is already counting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  assign settled = settle == 3'd7;

  // The fetch's notices run along the strip, so they are registered here
  // before they reach the counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_popped_q <= 1'b0;
      writeback_placed_q <= 1'b0;
    end else begin
      request_popped_q <= request_pop;
      writeback_placed_q <= writeback_placed;
    end
  end

  assign credit_event[0] = staged_grant_q;
  assign credit_event[1] = writeback_placed_q;
  assign credit_event[2] = request_popped_q;

  // The events come from the far end of the strip, so they only select
  // between two counts formed ahead of them.
  always_comb begin
    for (int kind = 0; kind < 3; kind++) begin
      owed_kept[kind] = owed[kind] - 3'(settled && owed[kind] != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 3; kind++) begin
      if (!rst_n) begin
        owed[kind] <= 3'(CREDITS);
        credit_pulse[kind] <= 1'b0;
      end else begin
        owed[kind] <= credit_event[kind] ? owed_kept[kind] + 3'd1 : owed_kept[kind];
        credit_pulse[kind] <= settled && owed[kind] != '0;
      end
    end
  end

  assign ro_rsp_credit = credit_pulse[0];
  assign ro_wb_credit = credit_pulse[1];
  assign rq_credit = credit_pulse[2];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_fill && load_delta));
      assert (!(ro_valid_q && ro_kind_q == RO_RESPONSE && ro_meta_q[13:12] == RSP_COLD));
      assert (!(ro_hot_q[0] && staged_grant_q));
      assert (ro_hot_q == {HOT_COPIES{ro_valid_q && ro_kind_q == RO_RESPONSE && ro_meta_q[13:12] != RSP_STAGED}});
      assert (staged_grant_copy_q == {STAGED_COPIES{staged_grant_q}});
      assert (writeback_granted_copy_q == {WRITEBACK_COPIES{writeback_granted_q}});
      assert (!staged_grant_q || staged_count != '0);
      assert (!writeback_granted_q || writeback_count != '0);
      assert (!request_granted_q || request_count != '0);
      assert (!(writeback_granted_q && request_granted_q));
      assert (!(writeback_bus_valid_q && request_bus_valid_q));
      assert (writeback_bus_valid_q || {writeback_bus_opcode_q, writeback_bus_id_q, writeback_bus_data_q} == '0);
      assert (request_bus_valid_q || {request_bus_id_q, request_bus_context_q} == '0);
    end
  end

endmodule
