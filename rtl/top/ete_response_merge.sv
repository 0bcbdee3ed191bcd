// Response merge: dispatch slots, response places, the response buffer and the pu_rsp output register.
module ete_response_merge
  import ete_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,        // copy of the core reset for the valid output
  input  logic                        test_mode,

  // DISPATCHES
  input  logic [SLICES-1:0]           dispatched,        // router register
  input  logic                        top_valid,         // router register
  input  logic                        dispatch_now,      // the router reserves a place at this edge
  output logic                        place_available,   // register
  output logic                        skip_armed,        // register: the router skips if its dispatch record is set

  // RESPONSE BUS FROM THE SLICE PORTS
  input  logic                        bus_valid,
  input  logic [1:0]                  bus_kind,
  input  logic [11:0]                 bus_tag,
  input  logic [511:0]                bus_data,

  // PACKET RESPONSES OF THE TOP
  input  logic                        engine_due,        // the engine response meets its slot at the next edge
  input  logic [11:0]                 engine_tag,
  input  logic [31:0]                 engine_value,

  // STAGED RESPONSE SLOTS
  input  logic [SLICES-1:0]           staged_pushed,
  output logic [SLICES-1:0]           staged_grant,      // register, taken into the port's own grant register

  // COLD RESPONSES ON THE FILL BUS
  input  logic                        cold_arrived,
  output logic                        cold_grant,        // register, taken into the fill unit's grant register
  input  logic [11:0]                 cold_tag,
  input  logic [511:0]                cold_data,

  // RESPONSE PORT
  output logic                        pu_rsp_valid,
  output logic [1:0]                  pu_rsp_kind,
  output logic [11:0]                 pu_rsp_tag,
  output logic [511:0]                pu_rsp_data,
  input  logic                        pu_rsp_ready
);

  // Places: the output register and the buffer. At full rate with ready
  // high, nine earlier dispatches hold places when the next one takes its
  // own, and one more place lets a staged or cold response be granted in
  // the same cycle.
  localparam int PLACES = 11;
  localparam int SLOT_STAGE = 7;         // a dispatch's response is on the bus 7 edges after the router register
  localparam int SOURCES = SLICES + 1;   // staged queues, then the cold response
  localparam int ROW_WIDTH = 2 + 12 + 512;
  localparam int COPIES = 8;             // copies of the row selects, each for one share of the row
  localparam int SHARE = (ROW_WIDTH + COPIES - 1) / COPIES;

  logic [SLOT_STAGE:0]        mark_any;
  logic [SLOT_STAGE:0]        mark_slice;
  logic [2:0]                 pending [SLICES];
  logic                       cold_pending;
  logic [SOURCES-1:0]         source_eligible;
  logic                       waiting;
  logic [2:0]                 round_robin;
  logic                       grant_next_valid;
  logic [2:0]                 grant_next;
  logic                       grant_valid_q;
  logic [2:0]                 grant_q;
  logic                       slot_valid_q;
  logic [2:0]                 slot_source_q;
  logic                       cold_in;
  logic [COPIES-1:0]          cold_copy_q;
  logic [ROW_WIDTH-1:0]       bus_row;
  logic [ROW_WIDTH-1:0]       engine_row;
  logic [ROW_WIDTH-1:0]       cold_row;
  logic                       slot_free_next;
  logic [3:0]                 committed;
  logic [3:0]                 committed_step [5];
  logic [3:0]                 committed_granted [4];
  logic [3:0]                 committed_dispatched [3];
  (* keep *) logic [3:0]      committed_missed [2];
  logic [4:0]                 available_step;
  logic [3:0]                 available_granted;
  logic [2:0]                 available_dispatched;
  (* keep *) logic [1:0]      available_missed;
  logic                       place_available_q;
  logic [2:0]                 pending_next [SLICES];
  logic                       cold_pending_next;
  logic                       waiting_next;
  logic [2:0]                 held [SLICES];
  logic                       held_any;
  logic                       held_two;
  logic                       skip_armed_q;
  logic                       engine_valid;
  logic [11:0]                engine_tag_q;
  logic [31:0]                engine_value_q;
  logic                       miss_release;
  logic                       in_valid;
  logic [ROW_WIDTH-1:0]       in_row;
  logic                       out_valid_q;
  logic [ROW_WIDTH-1:0]       out_row_q;
  logic                       out_fire;
  logic                       out_free;
  logic                       queue_push;
  logic                       queue_pop;
  logic                       bypass;
  logic [ROW_WIDTH-1:0]       queue_head;
  logic [3:0]                 queue_count;
  logic [3:0]                 queue_count_next;
  logic [COPIES-1:0]          buffered_copy_q;
  logic [ROW_WIDTH-1:0]       out_row_next;
  logic                       buffered_next;
  (* keep *) logic            buffered_when_ready;
  (* keep *) logic            buffered_when_stalled;
  logic                       out_load;
  logic                       out_clk;

  // DISPATCH MARKS
  // Stage k holds the dispatch whose response reaches the merge k edges
  // after the router register took it.
  assign mark_any[0] = (|dispatched) || top_valid;
  assign mark_slice[0] = |dispatched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_any[SLOT_STAGE:1] <= '0;
      mark_slice[SLOT_STAGE:1] <= '0;
    end else begin
      mark_any[SLOT_STAGE:1] <= mark_any[SLOT_STAGE-1:0];
      mark_slice[SLOT_STAGE:1] <= mark_slice[SLOT_STAGE-1:0];
    end
  end

  // WAITING RESPONSES
  // Counts come from push notices, a cycle behind the queues, so a grant
  // never finds its queue empty.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      pending_next[slice] = (grant_next_valid && grant_next == 3'(slice)) ? pending[slice] + 3'(staged_pushed[slice]) - 3'd1
                                                                          : pending[slice] + 3'(staged_pushed[slice]);
    end
    cold_pending_next = (cold_pending || cold_arrived) && !(grant_next_valid && grant_next == 3'(SLICES));
  end

  // A response still waits after the edge when a source holds two, or two
  // sources hold one, or one source holds one and no grant is made, since a
  // grant takes one from a source that holds one. So the grant, which
  // settles late, meets only the last gate.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      held[slice] = pending[slice] + 3'(staged_pushed[slice]);
    end
    held_any = cold_pending || cold_arrived;
    held_two = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (held[slice] > 3'd1 || (held[slice] != '0 && held_any)) begin
        held_two = 1'b1;
      end
      if (held[slice] != '0) begin
        held_any = 1'b1;
      end
    end
    waiting_next = held_two || (held_any && !grant_next_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        pending[slice] <= '0;
      end
      cold_pending <= 1'b0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        pending[slice] <= pending_next[slice];
      end
      cold_pending <= cold_pending_next;
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      source_eligible[slice] = pending[slice] != '0;
    end
    source_eligible[SLICES] = cold_pending;
  end

  assign waiting = |source_eligible;

  // FREE SLOTS FOR STAGED AND COLD RESPONSES
  // Only slots without a dispatch are granted, two edges ahead. The grant
  // goes into a register here and then into one beside the source, which
  // drives its row to the merge in the slot, so no wire along the strip
  // carries arbitration logic.
  assign slot_free_next = !mark_any[SLOT_STAGE-2] && committed <= 4'(PLACES - 1);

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
      slot_valid_q <= 1'b0;
      slot_source_q <= '0;
      cold_copy_q <= '0;
      round_robin <= '0;
    end else begin
      grant_valid_q <= grant_next_valid;
      grant_q <= grant_next;
      slot_valid_q <= grant_valid_q;
      slot_source_q <= grant_q;
      cold_copy_q <= {COPIES{grant_valid_q && grant_q == 3'(SLICES)}};
      if (grant_next_valid) begin
        round_robin <= (grant_next == 3'(SOURCES - 1)) ? 3'd0 : grant_next + 3'd1;
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      staged_grant[slice] = grant_valid_q && grant_q == 3'(slice);
    end
  end

  assign cold_grant = grant_valid_q && grant_q == 3'(SLICES);
  assign cold_in = slot_valid_q && slot_source_q == 3'(SLICES);

  // The router leaves one dispatch slot free while a response waits and no
  // free slot is already on its way. All of that but the youngest mark is
  // settled here a cycle ahead, and the router adds the youngest mark from
  // its own dispatch record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_armed_q <= 1'b0;
    end else begin
      skip_armed_q <= waiting_next && (&mark_any[SLOT_STAGE-3:0]);
    end
  end

  assign skip_armed = skip_armed_q;

  // ENGINE RESPONSE
  // The engine registers stand away from the merge, so their response is
  // taken into registers here at the edge before its slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
    end else begin
      engine_valid <= engine_due;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_due) begin
      engine_tag_q <= engine_tag;
      engine_value_q <= engine_value;
    end
  end

  // MERGE
  // The three sources use disjoint slots, and the response bus is zero
  // outside its slots, so the row is an OR. The engine response gates only
  // its 46 bits, and the cold row is gated share by share by copies of its
  // slot flag.
  assign bus_row = {bus_kind, bus_tag, bus_data};
  assign engine_row = engine_valid ? {RSP_CFG, engine_tag_q, 480'd0, engine_value_q} : '0;
  assign cold_row = {RSP_COLD, cold_tag, cold_data};

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_in_share
    localparam int LOW = copy * SHARE;
    localparam int BITS = LOW + SHARE > ROW_WIDTH ? ROW_WIDTH - LOW : SHARE;

    assign in_row[LOW +: BITS] = bus_row[LOW +: BITS] | engine_row[LOW +: BITS]
                                 | (cold_copy_q[copy] ? cold_row[LOW +: BITS] : '0);
  end

  assign in_valid = bus_valid || engine_valid || cold_in;

  // PLACES
  assign miss_release = mark_slice[SLOT_STAGE] && !bus_valid;

  // The grant, the dispatch, the response bus and pu_rsp_ready arrive late,
  // in that order, so the counts that they can lead to are formed first
  // from the register, and each of the four only selects among them. The
  // flag for the router is formed the same way, so that it leaves a
  // register. The last pair is kept apart, so that synthesis leaves
  // pu_rsp_ready at the end of the path.
  always_comb begin
    for (int step = 0; step < 5; step++) begin
      committed_step[step] = committed + 4'(step) - 4'd2;
      available_step[step] = 5'(committed) + 5'(step) <= 5'(PLACES);
    end
    for (int step = 0; step < 4; step++) begin
      committed_granted[step] = grant_next_valid ? committed_step[step + 1] : committed_step[step];
      available_granted[step] = grant_next_valid ? available_step[step + 1] : available_step[step];
    end
    for (int step = 0; step < 3; step++) begin
      committed_dispatched[step] = dispatch_now ? committed_granted[step + 1] : committed_granted[step];
      available_dispatched[step] = dispatch_now ? available_granted[step + 1] : available_granted[step];
    end
    for (int step = 0; step < 2; step++) begin
      committed_missed[step] = miss_release ? committed_dispatched[step] : committed_dispatched[step + 1];
      available_missed[step] = miss_release ? available_dispatched[step] : available_dispatched[step + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
      place_available_q <= 1'b1;
    end else begin
      committed <= out_fire ? committed_missed[0] : committed_missed[1];
      place_available_q <= out_fire ? available_missed[0] : available_missed[1];
    end
  end

  assign place_available = place_available_q;

  // RESPONSE BUFFER
  assign out_fire = out_valid_q && pu_rsp_ready;
  assign out_free = !out_valid_q || out_fire;
  assign queue_pop = out_free && queue_count != '0;
  assign bypass = out_free && queue_count == '0 && in_valid;
  assign queue_push = in_valid && !bypass;
  assign out_load = queue_pop || bypass;
  assign queue_count_next = queue_count + 4'(queue_push) - 4'(queue_pop);

  // The buffer holds a row after the edge when it holds two, or one that
  // stays, or when a row enters it. Both outcomes are formed without
  // pu_rsp_ready and kept apart, so that ready, which arrives late at a pin
  // far from most copies, only selects between them.
  assign buffered_when_ready = queue_count > 4'd1 || (queue_count != '0 && in_valid);
  assign buffered_when_stalled = queue_count > 4'd1 || (queue_count != '0 && (in_valid || out_valid_q))
                                 || (in_valid && out_valid_q);
  assign buffered_next = pu_rsp_ready ? buffered_when_ready : buffered_when_stalled;

  // Every row that arrives is written into the free row at the write
  // pointer, also when it passes straight to the output register, so that
  // pu_rsp_ready stays out of the rows' clock-gate enables.
  ete_row_queue #(
    .WIDTH(ROW_WIDTH),
    .DEPTH(PLACES - 1),
    .SELECT_COPIES(8)
  ) u_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (queue_push),
    .write    (in_valid),
    .push_data(in_row),
    .pop      (queue_pop),
    .head_enable('1),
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

  // The row select reads whether the buffer holds a row, and nothing else,
  // so pu_rsp_ready reaches only the clock-gate enable and the control
  // registers. That flag is kept in copies, one per share of the row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered_copy_q <= '0;
    end else begin
      buffered_copy_q <= {COPIES{buffered_next}};
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_out_share
    localparam int LOW = copy * SHARE;
    localparam int BITS = LOW + SHARE > ROW_WIDTH ? ROW_WIDTH - LOW : SHARE;

    assign out_row_next[LOW +: BITS] = buffered_copy_q[copy] ? queue_head[LOW +: BITS] : in_row[LOW +: BITS];
  end

  always_ff @(posedge out_clk) begin
    out_row_q <= out_row_next;
  end

  assign pu_rsp_valid = out_valid_q && port_rst_n;
  assign pu_rsp_kind = out_row_q[ROW_WIDTH-1 -: 2];
  assign pu_rsp_tag = out_row_q[511 + 12 -: 12];
  assign pu_rsp_data = out_row_q[511:0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (3'(bus_valid) + 3'(engine_valid) + 3'(cold_in) <= 3'd1);
      assert (!bus_valid || bus_kind == RSP_STAGED || mark_slice[SLOT_STAGE]);
      assert (!bus_valid || bus_kind != RSP_STAGED || (slot_valid_q && slot_source_q < 3'(SLICES)));
      assert (!(slot_valid_q && slot_source_q < 3'(SLICES)) || (bus_valid && bus_kind == RSP_STAGED));
      assert (!engine_valid || (mark_any[SLOT_STAGE] && !mark_slice[SLOT_STAGE]));
      assert (!slot_valid_q || !mark_any[SLOT_STAGE]);
      assert (committed <= 4'(PLACES));
      assert (place_available_q == (committed <= 4'(PLACES - 2)));
      assert (skip_armed_q == (waiting && (&mark_any[SLOT_STAGE-2:1])));
      assert (waiting_next == (cold_pending_next || pending_next[0] != '0 || pending_next[1] != '0
                               || pending_next[2] != '0 || pending_next[3] != '0));
      assert (bus_valid || bus_row == '0);
      assert (cold_copy_q == {COPIES{cold_in}});
      assert (buffered_copy_q == {COPIES{queue_count != '0}});
      assert (buffered_next == (queue_count_next != '0));
    end
  end

endmodule
