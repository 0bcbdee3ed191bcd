// First-in first-out queue of flop rows, each row behind its own clock gate.
module ete_row_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        rows [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ROWS
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clk;

    ete_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_pointer == POINTER_BITS'(row)),
      .test_mode(test_mode),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      rows[row] <= push_data;
    end
  end

  // Depths that are no power of two leave pointer values without a row
  always_comb begin
    head = rows[0];
    for (int row = 1; row < DEPTH; row++) begin
      if (read_pointer == POINTER_BITS'(row)) begin
        head = rows[row];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || pop || count != COUNT_BITS'(DEPTH));
      assert (!pop || count != '0);
    end
  end

endmodule
