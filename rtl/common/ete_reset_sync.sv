// Reset synchronizer: asserts at once, releases on the third edge of its clock.
module ete_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [2:0] stages;

  // Asynchronous assertion is the point of this block, so these three flops
  // keep their reset pin and stay out of the scan chains.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  // Scan shift must not be disturbed by reset
  assign sync_rst_n = stages[2] | test_mode;

endmodule
