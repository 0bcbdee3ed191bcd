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
  output logic                        place_available,
  output logic                        slot_skip,

  // RESPONSE BUS FROM THE SLICE PORTS
  input  logic                        bus_valid,
  input  logic [1:0]                  bus_kind,
  input  logic [11:0]                 bus_tag,
  input  logic [511:0]                bus_data,

  // PACKET RESPONSES OF THE TOP
  input  logic                        engine_valid,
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
  logic                       slot_free_next;
  logic [3:0]                 committed;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        pending[slice] <= '0;
      end
      cold_pending <= 1'b0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        pending[slice] <= pending[slice] + 3'(staged_pushed[slice]) - 3'(grant_next_valid && grant_next == 3'(slice));
      end
      cold_pending <= (cold_pending || cold_arrived) && !(grant_next_valid && grant_next == 3'(SLICES));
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
      round_robin <= '0;
    end else begin
      grant_valid_q <= grant_next_valid;
      grant_q <= grant_next;
      slot_valid_q <= grant_valid_q;
      slot_source_q <= grant_q;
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
  // free slot is already on its way.
  assign slot_skip = waiting && (&mark_any[SLOT_STAGE-2:0]);

  // MERGE
  always_comb begin
    if (bus_valid) begin
      in_row = {bus_kind, bus_tag, bus_data};
    end else if (engine_valid) begin
      in_row = {RSP_CFG, engine_tag, 480'd0, engine_value};
    end else begin
      in_row = {RSP_COLD, cold_tag, cold_data};
    end
  end

  assign in_valid = bus_valid || engine_valid || cold_in;

  // PLACES
  assign miss_release = mark_slice[SLOT_STAGE] && !bus_valid;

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
    .DEPTH(PLACES - 1),
    .SELECT_COPIES(8)
  ) u_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (queue_push),
    .push_data(in_row),
    .pop      (queue_pop),
    .head_enable(1'b1),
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

  // The row select reads the buffer count alone, so pu_rsp_ready reaches
  // only the clock-gate enable and the control registers.
  always_ff @(posedge out_clk) begin
    out_row_q <= (queue_count != '0) ? queue_head : in_row;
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
    end
  end

endmodule
