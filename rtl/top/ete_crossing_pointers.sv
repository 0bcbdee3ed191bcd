// Gray-coded write and read pointers of a FIFO between two asynchronous clocks.
module ete_crossing_pointers #(
  parameter int ADDRESS_BITS = 6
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
  output logic [ADDRESS_BITS:0]   read_count     // entries as the reader sees them
);

  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_at_writer;
  logic [POINTER_BITS-1:0] write_gray_at_reader;
  logic [POINTER_BITS-1:0] read_binary_at_writer;
  logic [POINTER_BITS-1:0] write_binary_at_reader;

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
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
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

  // GRAY TO BINARY
  always_comb begin
    read_binary_at_writer[POINTER_BITS-1] = read_gray_at_writer[POINTER_BITS-1];
    write_binary_at_reader[POINTER_BITS-1] = write_gray_at_reader[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_binary_at_writer[bit_index] = read_binary_at_writer[bit_index+1] ^ read_gray_at_writer[bit_index];
      write_binary_at_reader[bit_index] = write_binary_at_reader[bit_index+1] ^ write_gray_at_reader[bit_index];
    end
  end

  // OUTPUTS
  assign write_address = write_binary[ADDRESS_BITS-1:0];
  assign read_address = read_binary[ADDRESS_BITS-1:0];
  assign write_count = write_binary - read_binary_at_writer;
  assign read_count = write_binary_at_reader - read_binary;

endmodule
