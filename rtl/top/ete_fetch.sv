// Fetch: one fabric request stream from the request and write-back buses, the fetch context and the resend after a fabric reset.
module ete_fetch
  import ete_pkg::*;
#(
  parameter int REQUEST_DEPTH = 16
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      core_crossing_rst_n,
  input  logic                      test_mode,

  // QUEUES IN THE SLICE PORTS
  input  logic [SLICES-1:0]         request_pushed,
  input  logic [SLICES-1:0]         writeback_pushed,
  output logic                      grant_load,
  output logic                      grant_valid,
  output logic [2:0]                grant_target,  // write-back queue flag, then port
  output logic                      take,          // the granted entry moves into its port's bus register
  output logic [SLICES-1:0]         writeback_placed,

  // REQUEST AND WRITE-BACK BUSES
  input  logic [47:0]               request_id,
  input  logic [15:0]               request_context,
  input  logic [1:0]                writeback_opcode,
  input  logic [47:0]               writeback_id,
  input  logic [511:0]              writeback_data,

  // REQUEST FIFO
  output logic                      request_push,
  output logic [57:0]               request_push_data,
  input  logic [4:0]                request_fifo_count,

  // WRITE-BACK FIFO
  output logic                      writeback_push,
  output logic [511:0]              writeback_push_data,
  input  logic [6:0]                writeback_fifo_count,

  // FETCH CONTEXT
  input  logic [8:0]                deliver_pointer,
  output logic [8:0]                allocate_pointer,
  output logic                      context_busy,
  input  logic                      context_read,
  input  logic [7:0]                context_read_address,
  output logic [63:0]               context_read_data,
  input  logic                      context_wanted,

  // STATUS
  output logic                      resent_read
);

  localparam int REQUESTERS = 2 * SLICES;   // request queues, then write-back queues
  localparam int CONTEXTS = 256;
  localparam int WRITEBACK_ROWS = 64;

  logic [REQUESTERS-1:0]  eligible;
  logic [2:0]             round_robin;
  logic                   grant_next_valid;
  logic [2:0]             grant_next;
  logic                   choice_valid_q;
  logic [2:0]             choice_q;
  logic                   choice_load;
  logic                   grant_valid_q;
  logic [2:0]             grant_q;
  logic                   head_load;
  logic                   bus_valid_q;
  logic [2:0]             bus_q;
  logic                   bus_is_writeback;
  logic                   stream_take;
  logic [2:0]             pending [REQUESTERS];
  logic [5:0]             requests_ahead;
  logic [7:0]             rows_ahead;
  logic [8:0]             contexts_allocated;
  logic [9:0]             contexts_ahead;
  logic                   request_space;
  logic                   row_space;
  logic                   context_space;
  logic                   stream_valid_q;
  logic                   stream_writeback_q;
  logic [1:0]             stream_port_q;
  logic [1:0]             stream_opcode_q;
  logic [47:0]            stream_id_q;
  logic [15:0]            stream_context_q;
  logic                   stream_clk;
  logic [511:0]           stream_data_q;
  logic                   stream_read;
  logic                   stream_enter;
  logic                   stream_free;
  logic                   grant_take;
  logic                   resend_active;
  logic                   resend_active_next;
  logic                   grant_step;
  logic                   bus_valid_copy_q;
  logic                   grant_valid_copy_q;
  logic                   stream_valid_copy_q;
  logic                   resend_active_copy_q;
  logic [8:0]             resend_pointer;
  logic                   resend_issue;
  logic                   resend_valid_q;
  logic [7:0]             resend_context_q;
  logic [63:0]            location_read_data;
  logic                   placed_valid_q;
  logic [1:0]             placed_port_q;

  // SPACE
  // Grants and stream entries in flight count against every store they will fill.
  assign stream_read = stream_enter && !stream_writeback_q;
  assign requests_ahead = 6'(request_fifo_count) + 6'(choice_valid_q) + 6'(grant_valid_q) + 6'(bus_valid_q)
                          + 6'(stream_valid_q) + 6'(resend_valid_q);
  assign rows_ahead = 8'(writeback_fifo_count) + 8'(choice_valid_q && choice_q[2]) + 8'(grant_valid_q && grant_q[2])
                      + 8'(bus_valid_q && bus_is_writeback) + 8'(stream_valid_q && stream_writeback_q);

  // The pointer difference is taken at its own 9 bits, since the pointers
  // wrap at 512 and a wider difference would count a wrap as 512 more.
  assign contexts_allocated = allocate_pointer - deliver_pointer;
  assign contexts_ahead = 10'(contexts_allocated) + 10'(choice_valid_q && !choice_q[2])
                          + 10'(grant_valid_q && !grant_q[2]) + 10'(bus_valid_q && !bus_is_writeback)
                          + 10'(stream_valid_q && !stream_writeback_q);
  // The room is judged a cycle early, in registers, with one place kept
  // for the single entry that the cycle between can add.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_space <= 1'b0;
      row_space <= 1'b0;
      context_space <= 1'b0;
    end else begin
      request_space <= requests_ahead < 6'(REQUEST_DEPTH - 1);
      row_space <= rows_ahead < 8'(WRITEBACK_ROWS - 1);
      context_space <= contexts_ahead < 10'(CONTEXTS - 1);
    end
  end

  // ARBITER
  // A choice is registered here, then moves into the grant register, of
  // which the ports keep a copy, so the broadcast along the strip starts at
  // a register. At the next take the granted port moves its queue head into
  // a bus register of its own, and from there the entry enters the stream
  // register, so the run along the strip starts at a register too. Each
  // stage waits while the one after it is full. Counts come from push
  // notices, a cycle behind the queues, so a grant never finds its queue
  // empty.
  assign bus_is_writeback = bus_q[2];
  assign stream_take = bus_valid_q && stream_free;
  assign head_load = !bus_valid_q || stream_take;
  assign grant_take = grant_valid_q && head_load;
  assign grant_step = !grant_valid_q || grant_take;
  assign choice_load = !choice_valid_q || grant_step;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        pending[requester] <= '0;
      end
    end else begin
      for (int port = 0; port < SLICES; port++) begin
        pending[port] <= (grant_next_valid && grant_next == 3'(port))
                         ? pending[port] + 3'(request_pushed[port]) - 3'd1
                         : pending[port] + 3'(request_pushed[port]);
        pending[SLICES + port] <= (grant_next_valid && grant_next == 3'(SLICES + port))
                                  ? pending[SLICES + port] + 3'(writeback_pushed[port]) - 3'd1
                                  : pending[SLICES + port] + 3'(writeback_pushed[port]);
      end
    end
  end

  always_comb begin
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      eligible[requester] = pending[requester] != '0 && choice_load
                            && core_crossing_rst_n && !resend_active && request_space;
      if (requester < SLICES) begin
        eligible[requester] = eligible[requester] && context_space && !context_wanted;
      end else begin
        eligible[requester] = eligible[requester] && row_space;
      end
    end
  end

  always_comb begin
    grant_next_valid = 1'b0;
    grant_next = '0;
    for (int offset = REQUESTERS - 1; offset >= 0; offset--) begin
      if (eligible[3'(round_robin + 3'(offset))]) begin
        grant_next_valid = 1'b1;
        grant_next = round_robin + 3'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      choice_valid_q <= 1'b0;
      choice_q <= '0;
      grant_valid_q <= 1'b0;
      grant_q <= '0;
      bus_valid_q <= 1'b0;
      bus_q <= '0;
      round_robin <= '0;
    end else begin
      if (choice_load) begin
        choice_valid_q <= grant_next_valid;
        choice_q <= grant_next;
      end
      if (grant_step) begin
        grant_valid_q <= choice_valid_q;
        grant_q <= choice_q;
      end
      if (head_load) begin
        bus_valid_q <= grant_valid_q;
        bus_q <= grant_q;
      end
      if (grant_next_valid) begin
        round_robin <= grant_next + 3'd1;
      end
    end
  end

  assign grant_valid = choice_valid_q;
  assign grant_target = choice_q;

  // BROADCAST TO THE PORTS
  // The take and the grant load run along the strip to all four ports, so
  // they are formed again, in two gates, from copies of the registers that
  // decide them, which nothing else loads.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bus_valid_copy_q <= 1'b0;
      grant_valid_copy_q <= 1'b0;
      stream_valid_copy_q <= 1'b0;
    end else begin
      if (head_load) begin
        bus_valid_copy_q <= grant_valid_q;
      end
      if (grant_step) begin
        grant_valid_copy_q <= choice_valid_q;
      end
      if (stream_free) begin
        stream_valid_copy_q <= bus_valid_q;
      end
    end
  end

  assign take = !bus_valid_copy_q || !stream_valid_copy_q || (core_crossing_rst_n && !resend_active_copy_q);
  assign grant_load = !grant_valid_copy_q || take;

  // STREAM REGISTER
  // An entry waits here while a fabric reset clears the crossings and while
  // the reads before it are sent again, so no write or accumulate that has
  // not reached the write-back FIFO is lost to the fabric reset.
  assign stream_enter = stream_valid_q && core_crossing_rst_n && !resend_active;
  assign stream_free = !stream_valid_q || stream_enter;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stream_valid_q <= 1'b0;
    end else if (stream_free) begin
      stream_valid_q <= bus_valid_q;
    end
  end

  // Only the port that holds the entry drives a bus, and the other bus reads
  // zero, so the two are ORed without a select. A read's opcode is zero.
  always_ff @(posedge clk) begin
    if (stream_take) begin
      stream_writeback_q <= bus_is_writeback;
      stream_port_q <= bus_q[1:0];
      stream_opcode_q <= writeback_opcode | FAB_READ;
      stream_id_q <= writeback_id | request_id;
      stream_context_q <= request_context;
    end
  end

  ete_clock_gate u_stream_gate (
    .clk      (clk),
    .enable   (stream_take && bus_is_writeback),
    .test_mode(test_mode),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_data_q <= writeback_data;
  end

  // ENTRY INTO THE STREAM
  // A write enters the request FIFO and the write-back FIFO at the same edge,
  // and that edge returns the slice's write-back credit.
  assign request_push = stream_enter || (resend_valid_q && core_crossing_rst_n);
  assign request_push_data = stream_enter
                             ? {stream_opcode_q, stream_writeback_q ? 8'd0 : allocate_pointer[7:0], stream_id_q}
                             : {FAB_READ, resend_context_q, location_read_data[47:0]};
  assign writeback_push = stream_enter && stream_writeback_q;
  assign writeback_push_data = stream_data_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      placed_valid_q <= 1'b0;
      placed_port_q <= '0;
    end else begin
      placed_valid_q <= stream_enter && stream_writeback_q;
      placed_port_q <= stream_port_q;
    end
  end

  always_comb begin
    for (int port = 0; port < SLICES; port++) begin
      writeback_placed[port] = placed_valid_q && placed_port_q == 2'(port);
    end
  end

  // FETCH CONTEXT
  // Entry n holds the slice and request context in one macro and the row ID
  // in the other. Reads are allocated in order and fills return in order.
  assign context_busy = stream_read;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      allocate_pointer <= '0;
    end else if (stream_read) begin
      allocate_pointer <= allocate_pointer + 9'd1;
    end
  end

  ete_sram_context u_context_meta (
    .clk       (clk),
    .enable    (stream_read || context_read),
    .write_en  (stream_read),
    .address   (stream_read ? allocate_pointer[7:0] : context_read_address),
    .write_data({46'd0, stream_port_q, stream_context_q}),
    .read_data (context_read_data)
  );

  ete_sram_context u_context_location (
    .clk       (clk),
    .enable    (stream_read || resend_issue),
    .write_en  (stream_read),
    .address   (stream_read ? allocate_pointer[7:0] : resend_pointer[7:0]),
    .write_data({16'd0, stream_id_q}),
    .read_data (location_read_data)
  );

  // RESEND AFTER A FABRIC RESET
  // Every read not yet delivered is sent again, oldest first, before any new
  // request enters the stream. No read is allocated meanwhile, so the
  // location memory is free for these reads.
  assign resend_issue = resend_active && core_crossing_rst_n
                        && resend_pointer != allocate_pointer && request_space;

  always_comb begin
    if (!core_crossing_rst_n) begin
      resend_active_next = 1'b1;
    end else if (resend_active && resend_pointer == allocate_pointer && !resend_valid_q) begin
      resend_active_next = 1'b0;
    end else begin
      resend_active_next = resend_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      resend_active <= 1'b0;
      resend_active_copy_q <= 1'b0;
    end else begin
      resend_active <= resend_active_next;
      resend_active_copy_q <= resend_active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      resend_pointer <= '0;
      resend_valid_q <= 1'b0;
    end else if (!core_crossing_rst_n) begin
      resend_pointer <= deliver_pointer;
      resend_valid_q <= 1'b0;
    end else begin
      resend_valid_q <= resend_issue;
      if (resend_issue) begin
        resend_pointer <= resend_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resend_issue) begin
      resend_context_q <= resend_pointer[7:0];
    end
  end

  assign resent_read = resend_valid_q && core_crossing_rst_n;

  // CHECKS
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert ({bus_valid_copy_q, grant_valid_copy_q, stream_valid_copy_q, resend_active_copy_q}
              == {bus_valid_q, grant_valid_q, stream_valid_q, resend_active});
      assert (take == head_load && grant_load == grant_step);
      assert (!(stream_enter && resend_valid_q));
      assert (!(stream_read && resend_issue));
      assert (!(stream_read && context_read));
      assert (!(request_push && request_fifo_count == 5'(REQUEST_DEPTH)));
      assert (requests_ahead <= 6'(REQUEST_DEPTH));
      assert (rows_ahead <= 8'(WRITEBACK_ROWS));
      assert (contexts_ahead <= 10'(CONTEXTS));
      assert (!stream_take || (bus_is_writeback ? (request_id == '0 && request_context == '0)
                                                : (writeback_opcode == '0 && writeback_id == '0)));
    end
  end

endmodule
