// Response merge: dispatch slots, response places, the response buffer and the pu_rsp output register.
module ete_response_merge
  import ete_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // DISPATCHES
  input  logic [SLICES-1:0]           lk_valid,          // router register
  input  logic                        top_valid,         // router register
  input  logic                        dispatch_now,      // the router reserves a place at this edge
  output logic                        place_available,
  output logic                        slot_skip,

  // HOT AND CONFIGURATION RESPONSES FROM THE SLICE PORTS
  input  logic [SLICES-1:0]           hot_valid,
  input  logic [SLICES-1:0][1:0]      hot_kind,
  input  logic [SLICES-1:0][11:0]     hot_tag,
  input  logic [SLICES-1:0][511:0]    hot_data,

  // PACKET RESPONSES OF THE TOP
  input  logic                        engine_valid,
  input  logic [11:0]                 engine_tag,
  input  logic [31:0]                 engine_value,

  // STAGED RESPONSES
  input  logic [SLICES-1:0][2:0]      staged_count,
  input  logic [SLICES-1:0][11:0]     staged_tag,
  input  logic [SLICES-1:0][511:0]    staged_data,
  output logic [SLICES-1:0]           staged_pop,

  // COLD RESPONSES ON THE FILL BUS
  input  logic                        cold_valid,
  input  logic [11:0]                 cold_tag,
  input  logic [511:0]                cold_data,
  output logic                        cold_taken,

  // RESPONSE PORT
  output logic                        pu_rsp_valid,
  output logic [1:0]                  pu_rsp_kind,
  output logic [11:0]                 pu_rsp_tag,
  output logic [511:0]                pu_rsp_data,
  input  logic                        pu_rsp_ready
);

  // Places: the output register and the buffer. Ten reservations span a
  // dispatch and the handshake of its response, and one more keeps a place
  // for a staged or cold response while lookups stream.
  localparam int PLACES = 11;
  localparam int SLOT_STAGE = 7;         // port registers hold the response of a dispatch 7 edges later
  localparam int SOURCES = SLICES + 1;   // staged queues, then the cold response
  localparam int ROW_WIDTH = 2 + 12 + 512;

  logic [SLOT_STAGE:0]        mark_any;
  logic [SLOT_STAGE:0]        mark_slice;
  logic [1:0]                 mark_slice_id [SLOT_STAGE+1];
  logic [1:0]                 dispatch_slice;
  logic                       hot_any;
  logic [1:0]                 hot_kind_selected;
  logic [11:0]                hot_tag_selected;
  logic [511:0]               hot_data_selected;
  logic [SOURCES-1:0]         source_waiting;
  logic [SOURCES-1:0]         source_eligible;
  logic                       waiting_q;
  logic [2:0]                 round_robin;
  logic                       grant_next_valid;
  logic [2:0]                 grant_next;
  logic                       grant_valid_q;
  logic [2:0]                 grant_q;
  logic                       slot_free_next;
  logic [3:0]                 committed;
  logic                       miss_release;
  logic                       in_valid;
  logic [ROW_WIDTH-1:0]       in_row;
  logic [ROW_WIDTH-1:0]       granted_row;
  logic                       out_valid_q;
  logic [ROW_WIDTH-1:0]       out_row_q;
  logic                       out_fire;
  logic                       out_free;
  logic                       queue_push;
  logic                       queue_pop;
  logic                       bypass;
  logic [ROW_WIDTH-1:0]       queue_head;
  logic [3:0]                 queue_count;
  logic                       out_load;
  logic                       out_clk;
  logic [2:0]                 in_sources;

  // DISPATCH MARKS
  always_comb begin
    dispatch_slice = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (lk_valid[slice]) begin
        dispatch_slice = 2'(slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_any[SLOT_STAGE:1] <= '0;
      mark_slice[SLOT_STAGE:1] <= '0;
    end else begin
      mark_any[SLOT_STAGE:1] <= mark_any[SLOT_STAGE-1:0];
      mark_slice[SLOT_STAGE:1] <= mark_slice[SLOT_STAGE-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= SLOT_STAGE; stage++) begin
      mark_slice_id[stage] <= mark_slice_id[stage-1];
    end
  end

  assign mark_any[0] = (|lk_valid) || top_valid;
  assign mark_slice[0] = |lk_valid;
  assign mark_slice_id[0] = dispatch_slice;

  // HOT SELECT
  always_comb begin
    hot_any = 1'b0;
    hot_kind_selected = '0;
    hot_tag_selected = '0;
    hot_data_selected = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (hot_valid[slice]) begin
        hot_any = 1'b1;
        hot_kind_selected = hot_kind_selected | hot_kind[slice];
        hot_tag_selected = hot_tag_selected | hot_tag[slice];
        hot_data_selected = hot_data_selected | hot_data[slice];
      end
    end
  end

  // FREE SLOTS FOR STAGED AND COLD RESPONSES
  // Only slots without a dispatch are granted, one edge ahead, so the grant
  // reaches the far slice port from a register.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      source_waiting[slice] = staged_count[slice] != '0;
      source_eligible[slice] = staged_count[slice] > ((grant_valid_q && grant_q == 3'(slice)) ? 3'd1 : 3'd0);
    end
    source_waiting[SLICES] = cold_valid;
    source_eligible[SLICES] = cold_valid && !(grant_valid_q && grant_q == 3'(SLICES));
  end

  assign slot_free_next = !mark_any[SLOT_STAGE-1] && committed <= 4'(PLACES - 1);

  always_comb begin
    grant_next_valid = 1'b0;
    grant_next = '0;
    for (int offset = SOURCES - 1; offset >= 0; offset--) begin
      if (source_eligible[(32'(round_robin) + offset) % SOURCES]) begin
        grant_next_valid = slot_free_next;
        grant_next = 3'((32'(round_robin) + offset) % SOURCES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_q <= '0;
      round_robin <= '0;
      waiting_q <= 1'b0;
    end else begin
      grant_valid_q <= grant_next_valid;
      grant_q <= grant_next;
      if (grant_next_valid) begin
        round_robin <= (grant_next == 3'(SOURCES - 1)) ? 3'd0 : grant_next + 3'd1;
      end
      waiting_q <= |source_waiting;
    end
  end

  // The router leaves one dispatch slot free while a response waits and no
  // free slot is already on its way.
  assign slot_skip = waiting_q && (&mark_any[SLOT_STAGE-2:0]);

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      staged_pop[slice] = grant_valid_q && grant_q == 3'(slice);
    end
  end

  assign cold_taken = grant_valid_q && grant_q == 3'(SLICES);

  // MERGE
  always_comb begin
    granted_row = {RSP_COLD, cold_tag, cold_data};
    for (int slice = 0; slice < SLICES; slice++) begin
      if (grant_q == 3'(slice)) begin
        granted_row = {RSP_STAGED, staged_tag[slice], staged_data[slice]};
      end
    end
  end

  always_comb begin
    if (hot_any) begin
      in_row = {hot_kind_selected, hot_tag_selected, hot_data_selected};
    end else if (engine_valid) begin
      in_row = {RSP_CFG, engine_tag, 480'd0, engine_value};
    end else begin
      in_row = granted_row;
    end
  end

  assign in_valid = hot_any || engine_valid || grant_valid_q;

  // PLACES
  assign miss_release = mark_slice[SLOT_STAGE] && !hot_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + 4'(dispatch_now) + 4'(grant_next_valid) - 4'(out_fire) - 4'(miss_release);
    end
  end

  assign place_available = committed <= 4'(PLACES - 2);

  // RESPONSE BUFFER
  assign out_fire = out_valid_q && pu_rsp_ready;
  assign out_free = !out_valid_q || out_fire;
  assign queue_pop = out_free && queue_count != '0;
  assign bypass = out_free && queue_count == '0 && in_valid;
  assign queue_push = in_valid && !bypass;
  assign out_load = queue_pop || bypass;

  ete_row_queue #(
    .WIDTH(ROW_WIDTH),
    .DEPTH(PLACES - 1)
  ) u_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (queue_push),
    .push_data(in_row),
    .pop      (queue_pop),
    .head     (queue_head),
    .count    (queue_count)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
    end else if (out_fire) begin
      out_valid_q <= 1'b0;
    end
  end

  ete_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_row_q <= queue_pop ? queue_head : in_row;
  end

  assign pu_rsp_valid = out_valid_q && rst_n;
  assign pu_rsp_kind = out_row_q[ROW_WIDTH-1 -: 2];
  assign pu_rsp_tag = out_row_q[511 + 12 -: 12];
  assign pu_rsp_data = out_row_q[511:0];

  // CHECKS
  assign in_sources = 3'(hot_any) + 3'(engine_valid) + 3'(grant_valid_q);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (in_sources <= 3'd1);
      assert (!hot_any || mark_slice[SLOT_STAGE]);
      assert (!engine_valid || (mark_any[SLOT_STAGE] && !mark_slice[SLOT_STAGE]));
      assert (!grant_valid_q || !mark_any[SLOT_STAGE]);
      assert (committed <= 4'(PLACES));
      for (int slice = 0; slice < SLICES; slice++) begin
        assert (!hot_valid[slice] || mark_slice_id[SLOT_STAGE] == 2'(slice));
      end
    end
  end

endmodule
