// One 64-bit slice of a crossing FIFO row store: 64 words, write and read on their own clocks.
module ete_sram_fifo (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wdata_in  (write_data),
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
