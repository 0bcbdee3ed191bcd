// H3 hash of a row ID into its slot-map set and its four sketch indices.
module ete_hash
  import ete_pkg::*;
(
  input  logic [47:0] set_id,              // one copy of the ID for each hash, for fan-out
  input  logic [47:0] sketch_id,
  output logic [6:0]  set,
  output logic [9:0]  index [4]
);

  assign set = hash_set(set_id);

  for (genvar row = 0; row < 4; row++) begin : g_row
    assign index[row] = hash_sketch(sketch_id, row);
  end

endmodule
