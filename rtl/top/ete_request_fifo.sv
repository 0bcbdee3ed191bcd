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
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [ADDRESS_BITS:0] fabric_count
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [WIDTH-1:0]        entries [DEPTH];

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
    .pop          (pop),
    .read_address (read_address),
    .read_count   (fabric_count)
  );

  // ENTRIES
  // Written on clk and read on fclk once the synchronized write pointer
  // covers them, so they hold still while the fabric side reads them.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    ete_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_address == ADDRESS_BITS'(entry)),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[entry] <= push_data;
    end
  end

  assign head = entries[read_address];

  // CHECKS
  always_ff @(posedge clk) begin
    if (core_crossing_rst_n) begin
      assert (!push || core_count != (ADDRESS_BITS + 1)'(DEPTH));
    end
  end

  always_ff @(posedge fclk) begin
    if (fabric_crossing_rst_n) begin
      assert (!pop || fabric_count != '0);
    end
  end

endmodule
