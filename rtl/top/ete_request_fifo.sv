// Flop FIFO that carries fabric requests from the core clock to the fabric clock.
module ete_request_fifo #(
  parameter int WIDTH = 58,
  parameter int ADDRESS_BITS = 4
) (
  // CORE SIDE
  input  logic                  clk,
  input  logic                  core_crossing_rst_n,
  input  logic                  test_mode,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic [ADDRESS_BITS:0] core_count,

  // FABRIC SIDE
  input  logic                  fclk,
  input  logic                  fabric_crossing_rst_n,
  input  logic                  pop,             // the head register is taken at this edge
  output logic [WIDTH-1:0]      head,
  output logic                  fabric_nonempty  // the head register holds an entry
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [WIDTH-1:0]        entries [DEPTH];
  logic                    entry_waiting;
  logic                    head_load;
  logic                    head_clk;
  logic                    head_valid_q;
  logic [WIDTH-1:0]        head_q;

  // POINTERS
  ete_crossing_pointers #(
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_pointers (
    .write_clk    (clk),
    .write_rst_n  (core_crossing_rst_n),
    .push         (push),
    .write_address(write_address),
    .write_count  (core_count),
    .read_clk     (fclk),
    .read_rst_n   (fabric_crossing_rst_n),
    .pop          (head_load),
    .read_address (read_address),
    .read_nonempty(entry_waiting)
  );

  // ENTRIES
  // Written on clk and read on fclk once the synchronized write pointer
  // covers them, so they hold still while the fabric side reads them.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    ete_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_address == ADDRESS_BITS'(entry)),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entries[entry] = entry_q;
  end

  // HEAD REGISTER
  // The entry is read into a register on fclk before any decision uses it,
  // so the only path from the clk entries is the read mux into this
  // register.
  assign head_load = entry_waiting && (!head_valid_q || pop);

  always_ff @(posedge fclk) begin
    if (!fabric_crossing_rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_load || (head_valid_q && !pop);
    end
  end

  ete_clock_gate u_head_gate (
    .clk      (fclk),
    .enable   (head_load),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= entries[read_address];
  end

  assign head = head_q;
  assign fabric_nonempty = head_valid_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (core_crossing_rst_n) begin
      assert (!push || core_count != (ADDRESS_BITS + 1)'(DEPTH));
    end
  end

  always_ff @(posedge fclk) begin
    if (fabric_crossing_rst_n) begin
      assert (!pop || head_valid_q);
    end
  end

endmodule
