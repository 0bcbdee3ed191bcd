// A quarter of one hot-store bank: 256 rows of 128 bits, single port.
module ete_sram_hotstore (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_en,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_en),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
