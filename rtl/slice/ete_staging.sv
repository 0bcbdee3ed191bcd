// Staging buffer of the tracker: eight rows, each behind its own clock gate.
module ete_staging
  import ete_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // FILL WRITE
  input  logic         fill_valid,
  input  logic [2:0]   fill_entry,
  input  logic [511:0] fill_data,

  // LANE WRITE
  input  logic         lane_valid,
  input  logic [2:0]   lane_entry,
  input  logic [511:0] lane_data,

  // LANE READ
  input  logic [2:0]   read_entry,
  output logic [511:0] read_data,

  // OUTPUT READ
  input  logic [2:0]   out_entry,
  output logic [511:0] out_data
);

  logic [511:0] rows [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         fill_here;
    logic         lane_here;
    logic         gated_clk;
    logic [511:0] row;

    assign fill_here = fill_valid && fill_entry == 3'(entry);
    assign lane_here = lane_valid && lane_entry == 3'(entry);

    ete_clock_gate u_gate (
      .clk      (clk),
      .enable   (fill_here | lane_here),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= fill_here ? fill_data : lane_data;
    end

    assign rows[entry] = row;
  end

  // A fill only reaches an entry that waits for it, which the lanes never write
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_valid && lane_valid && fill_entry == lane_entry));
    end
  end

  assign read_data = rows[read_entry];
  assign out_data = rows[out_entry];

endmodule
