// Reset synchronizers of both clock domains and the reset registers built on them.
module ete_resets #(
  parameter int CORE_COPIES = 4,
  parameter int FABRIC_COPIES = 3
) (
  input  logic clk,
  input  logic fclk,
  input  logic rst_n,
  input  logic frst_n,
  input  logic test_mode,
  output logic core_rst_n,              // clk, asserted at once, released on a clk edge
  output logic fabric_rst_n,            // fclk, asserted at once, released on an fclk edge
  output logic [CORE_COPIES-1:0]   core_crossing_rst_n,     // clk, registers: either reset, one per unit with a core half
  output logic [FABRIC_COPIES-1:0] fabric_crossing_rst_n,   // fclk, registers: either reset, one per unit with a fabric half
  output logic core_port_rst_n,         // clk, own synchronizer of rst_n for the pu_ handshake outputs
  output logic fabric_port_rst_n        // fclk, own synchronizer of frst_n for the fab_ outputs
);

  logic fabric_reset_in_core_n;
  logic core_reset_in_fabric_n;
  logic [CORE_COPIES-1:0]   core_crossing_q;
  logic [FABRIC_COPIES-1:0] fabric_crossing_q;

  // SYNCHRONIZERS
  ete_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  ete_reset_sync u_fabric_reset_sync (
    .clk        (fclk),
    .async_rst_n(frst_n),
    .test_mode  (test_mode),
    .sync_rst_n (fabric_rst_n)
  );

  // Far-domain copies clear the other half of every crossing
  ete_reset_sync u_fabric_reset_in_core (
    .clk        (clk),
    .async_rst_n(frst_n),
    .test_mode  (test_mode),
    .sync_rst_n (fabric_reset_in_core_n)
  );

  ete_reset_sync u_core_reset_in_fabric (
    .clk        (fclk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_in_fabric_n)
  );

  // PORT MASKS
  // The handshake outputs drop at the assertion of their reset. Each domain
  // takes that from a synchronizer of its own, since the domain's reset net
  // reaches every register and is too slow for an output port.
  ete_reset_sync u_core_port_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_port_rst_n)
  );

  ete_reset_sync u_fabric_port_reset_sync (
    .clk        (fclk),
    .async_rst_n(frst_n),
    .test_mode  (test_mode),
    .sync_rst_n (fabric_port_rst_n)
  );

  // CROSSING RESET REGISTERS
  // The copies of one domain share their inputs, so every pointer and
  // counter of a crossing half sees the same edge. There is one copy per
  // unit to keep each copy's fan-out local.
  always_ff @(posedge clk) begin
    core_crossing_q <= {CORE_COPIES{core_rst_n & fabric_reset_in_core_n}};
  end

  always_ff @(posedge fclk) begin
    fabric_crossing_q <= {FABRIC_COPIES{fabric_rst_n & core_reset_in_fabric_n}};
  end

  assign core_crossing_rst_n = core_crossing_q;
  assign fabric_crossing_rst_n = fabric_crossing_q;

endmodule
