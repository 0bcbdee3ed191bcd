// Gray-coded write and read pointers of a FIFO between two asynchronous clocks.
module ete_crossing_pointers #(
  parameter int ADDRESS_BITS = 6,
  parameter int RELEASE_DELAY = 0          // read-side cycles from a pop until the writer may see it
) (
  // WRITE SIDE
  input  logic                    write_clk,
  input  logic                    write_rst_n,
  input  logic                    push,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [ADDRESS_BITS:0]   write_count,   // entries as the writer sees them

  // READ SIDE
  input  logic                    read_clk,
  input  logic                    read_rst_n,
  input  logic                    pop,
  output logic [ADDRESS_BITS-1:0] read_address,
  output logic                    read_nonempty  // an entry is there as the reader sees it
);

  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_position_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_at_writer;
  logic [POINTER_BITS-1:0] write_gray_at_reader;
  logic [POINTER_BITS-1:0] read_binary_at_writer;
  logic [POINTER_BITS-1:0] read_binary_at_writer_q;

  // WRITE POINTER
  assign write_binary_next = write_binary + POINTER_BITS'(push);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // READ POINTER
  assign read_binary_next = read_binary + POINTER_BITS'(pop);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_position_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_position_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // RELEASED READ POINTER
  // The writer sees a pop only RELEASE_DELAY cycles after it.
  if (RELEASE_DELAY == 0) begin : g_release_now
    assign read_gray = read_position_gray;
  end else begin : g_release_later
    logic [RELEASE_DELAY-1:0] pops;
    logic [POINTER_BITS-1:0]  released_binary;
    logic [POINTER_BITS-1:0]  released_binary_next;
    logic [POINTER_BITS-1:0]  released_gray;

    assign released_binary_next = released_binary + POINTER_BITS'(pops[RELEASE_DELAY-1]);

    always_ff @(posedge read_clk) begin
      if (!read_rst_n) begin
        pops <= '0;
        released_binary <= '0;
        released_gray <= '0;
      end else begin
        pops <= RELEASE_DELAY'({pops, pop});
        released_binary <= released_binary_next;
        released_gray <= released_binary_next ^ (released_binary_next >> 1);
      end
    end

    assign read_gray = released_gray;
  end

  // SYNCHRONIZERS
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_sync
    ete_sync u_read_to_writer (
      .clk     (write_clk),
      .rst_n   (write_rst_n),
      .async_in(read_gray[bit_index]),
      .sync_out(read_gray_at_writer[bit_index])
    );

    ete_sync u_write_to_reader (
      .clk     (read_clk),
      .rst_n   (read_rst_n),
      .async_in(write_gray[bit_index]),
      .sync_out(write_gray_at_reader[bit_index])
    );
  end

  // WRITER'S VIEW
  // The read pointer is turned back to binary in a register of its own, so
  // the count costs one subtraction. The view is a cycle older, which only
  // makes the FIFO look fuller.
  always_comb begin
    read_binary_at_writer[POINTER_BITS-1] = read_gray_at_writer[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_binary_at_writer[bit_index] = read_binary_at_writer[bit_index+1] ^ read_gray_at_writer[bit_index];
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      read_binary_at_writer_q <= '0;
    end else begin
      read_binary_at_writer_q <= read_binary_at_writer;
    end
  end

  // OUTPUTS
  // The reader compares Gray codes, so it needs no conversion to see an entry.
  assign write_address = write_binary[ADDRESS_BITS-1:0];
  assign read_address = read_binary[ADDRESS_BITS-1:0];
  assign write_count = write_binary - read_binary_at_writer_q;
  assign read_nonempty = write_gray_at_reader != read_position_gray;

endmodule
