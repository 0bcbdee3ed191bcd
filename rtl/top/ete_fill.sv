// Fill path: fill credits and the fill FIFO on fclk, in-order delivery onto the fill bus on clk.
module ete_fill
  import ete_pkg::*;
(
  // FABRIC SIDE
  input  logic         fclk,
  input  logic         fabric_rst_n,
  input  logic         fabric_crossing_rst_n,
  input  logic         fabric_port_rst_n,       // copy of the fabric reset for the credit output
  input  logic         fab_fill_valid,
  input  logic [511:0] fab_fill_data,
  output logic         fab_fill_credit,
  input  logic         read_sent,               // a read leaves toward fab_req

  // CORE SIDE
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         core_crossing_rst_n,
  input  logic         test_mode,

  // FETCH CONTEXT
  input  logic [8:0]   allocate_pointer,
  output logic [8:0]   deliver_pointer,
  input  logic         context_busy,            // the fetch writes the context at this edge
  output logic         context_read,
  output logic [7:0]   context_read_address,
  input  logic [63:0]  context_read_data,
  output logic         context_wanted,

  // FILL BUS
  output logic         fill_valid,
  output logic [1:0]   fill_slice,
  output logic [15:0]  fill_context,            // bit 15 marks a promotion fill
  output logic [511:0] fill_data,
  output logic         announce_valid,
  output logic [1:0]   announce_slice,

  // COLD RESPONSE SLOT
  output logic         cold_arrived,
  input  logic         cold_grant
);

  localparam int ROWS = 64;

  logic               input_clk;
  logic               input_valid_q;
  logic [511:0]       input_data_q;
  logic [9:0]         reads_owed;
  logic [9:0]         reads_owed_next;
  logic [9:0]         reads_to_drop;
  logic [6:0]         credits_out;
  logic [7:0]         credits_free;
  logic               credit_grant;
  logic               credit_q;
  logic               drop;
  logic               push;
  logic [5:0]         write_address;
  logic [6:0]         write_count;
  logic               pop;
  logic [5:0]         read_address;
  logic               read_nonempty;
  logic [511:0]       read_data;
  logic [1:0]         context_count;
  logic               prefetch_q;
  logic [8:0]         prefetch_pointer;
  logic               prefetch_exists;
  logic [1:0]         insert_position;
  logic [1:0]         head_slice [3];
  logic [15:0]        head_context [3];
  logic [1:0]         incoming_slice;
  logic [15:0]        incoming_context;
  logic               pop_q;
  logic               pop_promotion_q;
  logic [1:0]         pop_slice_q;
  logic [15:0]        pop_context_q;
  logic               bus_free;
  logic               bus_clk;
  logic               fill_valid_q;
  logic [1:0]         fill_slice_q;
  logic [15:0]        fill_context_q;
  logic               announce_valid_q;
  logic [1:0]         announce_slice_q;
  logic               wanted_q;
  logic               fill_leaves;
  logic               cold_grant_q;
  logic               cold_arrived_q;

  // FABRIC SIDE: INPUT REGISTER
  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= fab_fill_valid;
    end
  end

  ete_clock_gate u_input_gate (
    .clk      (fclk),
    .enable   (fab_fill_valid),
    .test_mode(test_mode),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= fab_fill_data;
  end

  // FABRIC SIDE: OWED READS
  // Fills of reads sent before a core reset are counted off and dropped.
  // These counters see only the fabric reset, so they outlive a core reset.
  assign reads_owed_next = reads_owed + 10'(read_sent) - 10'(input_valid_q);
  assign drop = !fabric_crossing_rst_n || reads_to_drop != '0;
  assign push = input_valid_q && !drop;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      reads_owed <= '0;
      reads_to_drop <= '0;
    end else begin
      reads_owed <= reads_owed_next;
      if (!fabric_crossing_rst_n) begin
        reads_to_drop <= reads_owed_next;
      end else if (input_valid_q && reads_to_drop != '0) begin
        reads_to_drop <= reads_to_drop - 10'd1;
      end
    end
  end

  // FABRIC SIDE: FILL CREDITS
  // A credit is free when no granted fill, stored row or row in the input
  // register holds it. Rows cleared or dropped free theirs at once.
  assign credits_free = 8'(ROWS) - 8'(credits_out) - 8'(write_count) - 8'(input_valid_q);
  assign credit_grant = credits_free != '0 && !credits_free[7];

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      credits_out <= '0;
      credit_q <= 1'b0;
    end else begin
      credits_out <= credits_out + 7'(credit_grant) - 7'(fab_fill_valid);
      credit_q <= credit_grant;
    end
  end

  assign fab_fill_credit = credit_q && fabric_port_rst_n;

  // FIFO
  ete_crossing_pointers #(
    .ADDRESS_BITS(6)
  ) u_pointers (
    .write_clk    (fclk),
    .write_rst_n  (fabric_crossing_rst_n),
    .push         (push),
    .write_address(write_address),
    .write_count  (write_count),
    .read_clk     (clk),
    .read_rst_n   (core_crossing_rst_n),
    .pop          (pop),
    .read_address (read_address),
    .read_nonempty(read_nonempty)
  );

  for (genvar part = 0; part < 8; part++) begin : g_macro
    ete_sram_fifo u_row (
      .write_clk    (fclk),
      .write_en     (push),
      .write_address(write_address),
      .write_data   (input_data_q[64*part +: 64]),
      .read_clk     (clk),
      .read_en      (pop),
      .read_address (read_address),
      .read_data    (read_data[64*part +: 64])
    );
  end

  // CORE SIDE: CONTEXT PREFETCH
  // Contexts are read ahead of the rows into a head of three, so a row can
  // leave every cycle and the decision to read waits on no pop.
  assign prefetch_exists = prefetch_pointer != allocate_pointer;
  assign context_read = !context_busy && prefetch_exists && (3'(context_count) + 3'(prefetch_q)) < 3'd3;
  assign context_read_address = prefetch_pointer[7:0];
  assign incoming_slice = context_read_data[17:16];
  assign incoming_context = context_read_data[15:0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      context_count <= '0;
      prefetch_q <= 1'b0;
      prefetch_pointer <= '0;
      wanted_q <= 1'b0;
    end else begin
      prefetch_q <= context_read;
      prefetch_pointer <= prefetch_pointer + 9'(context_read);
      context_count <= context_count + 2'(prefetch_q) - 2'(pop);
      wanted_q <= context_busy && prefetch_exists && context_count == '0 && !prefetch_q;
    end
  end

  assign insert_position = context_count - 2'(pop);

  always_ff @(posedge clk) begin
    if (pop) begin
      head_slice[0] <= head_slice[1];
      head_context[0] <= head_context[1];
      head_slice[1] <= head_slice[2];
      head_context[1] <= head_context[2];
    end
    if (prefetch_q) begin
      head_slice[insert_position] <= incoming_slice;
      head_context[insert_position] <= incoming_context;
    end
  end

  assign context_wanted = wanted_q;

  // CORE SIDE: DELIVERY
  // A row leaves only when the fill bus register is free at the next edge.
  // A promotion fill stays one cycle, and a cold row stays until the cycle
  // of its response slot, which the merge grants into a register here.
  assign fill_leaves = fill_valid_q && (fill_context_q[15] || cold_grant_q);
  assign bus_free = pop_q ? pop_promotion_q : (!fill_valid_q || fill_leaves);
  assign pop = core_crossing_rst_n && read_nonempty && context_count != '0 && bus_free;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      deliver_pointer <= '0;
      pop_q <= 1'b0;
      announce_valid_q <= 1'b0;
      announce_slice_q <= '0;
      fill_valid_q <= 1'b0;
      cold_grant_q <= 1'b0;
      cold_arrived_q <= 1'b0;
    end else begin
      deliver_pointer <= deliver_pointer + 9'(pop);
      pop_q <= pop;
      announce_valid_q <= pop && head_context[0][15];
      announce_slice_q <= head_slice[0];
      if (pop_q) begin
        fill_valid_q <= 1'b1;
      end else if (fill_leaves) begin
        fill_valid_q <= 1'b0;
      end
      cold_grant_q <= cold_grant;
      cold_arrived_q <= pop_q && !pop_promotion_q;
    end
  end

  always_ff @(posedge clk) begin
    pop_promotion_q <= head_context[0][15];
    pop_slice_q <= head_slice[0];
    pop_context_q <= head_context[0];
    if (pop_q) begin
      fill_slice_q <= pop_slice_q;
      fill_context_q <= pop_context_q;
    end
  end

  // Row data is taken straight from the macros' output at the edge after the read
  ete_clock_gate u_bus_gate (
    .clk      (clk),
    .enable   (pop_q),
    .test_mode(test_mode),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    fill_data <= read_data;
  end

  assign fill_valid = fill_valid_q;
  assign fill_slice = fill_slice_q;
  assign fill_context = fill_context_q;
  assign announce_valid = announce_valid_q;
  assign announce_slice = announce_slice_q;
  assign cold_arrived = cold_arrived_q;

  // CHECKS
  always_ff @(posedge fclk) begin
    if (fabric_rst_n) begin
      assert (!fab_fill_valid || credits_out != '0);
      assert (!push || write_count != 7'(ROWS));
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(cold_grant_q && (!fill_valid_q || fill_context_q[15])));
      assert (allocate_pointer - deliver_pointer <= 9'd256);
    end
  end

endmodule
