// First-in first-out queue of flop rows, each row behind its own clock gate.
module ete_row_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  parameter int SELECT_COPIES = 1,   // copies of the read pointer, each selecting its own share of the bits
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int SHARE = (WIDTH + SELECT_COPIES - 1) / SELECT_COPIES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  push,
  input  logic                  write,        // push, or a write of the free row at the write pointer
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  input  logic [SELECT_COPIES-1:0] head_enable, // per share, the head reads as zero while low
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [SELECT_COPIES-1:0][DEPTH-1:0] read_select_copy;
  logic [WIDTH-1:0] rows [DEPTH];

  // POINTERS
  // One-hot pointers, so the head is read through an AND-OR with no decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // A wide head is read through several equal copies of the read pointer,
  // so no pointer bit drives more than one share of the row.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      if (!rst_n) begin
        read_select_copy[copy] <= DEPTH'(1);
      end else if (pop) begin
        read_select_copy[copy] <= {read_select_copy[copy][DEPTH-2:0], read_select_copy[copy][DEPTH-1]};
      end
    end
  end

  // ROWS
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] row_q;

    ete_clock_gate u_gate (
      .clk      (clk),
      .enable   (write && write_select[row]),
      .test_mode(test_mode),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= push_data;
    end

    assign rows[row] = row_q;
  end

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_share
    localparam int LOW = copy * SHARE;
    localparam int BITS = LOW + SHARE > WIDTH ? WIDTH - LOW : SHARE;

    if (BITS > 0) begin : g_bits
      logic [BITS-1:0] share_head;

      always_comb begin
        share_head = '0;
        for (int row = 0; row < DEPTH; row++) begin
          share_head = share_head | ({BITS{head_enable[copy] && read_select_copy[copy][row]}} & rows[row][LOW +: BITS]);
        end
      end

      assign head[LOW +: BITS] = share_head;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || pop || count != COUNT_BITS'(DEPTH));
      assert (!push || write);
      assert (!write || push || count != COUNT_BITS'(DEPTH));
      assert (!pop || count != '0);
      assert ($onehot(read_select) && $onehot(write_select));
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        assert (read_select_copy[copy] == read_select);
      end
    end
  end

endmodule
