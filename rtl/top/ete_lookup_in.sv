// Lookup input window and configuration decode: the pu_lk input registers.
module ete_lookup_in
  import ete_pkg::*;
#(
  parameter int WINDOW = 4,
  localparam int INDEX_BITS = $clog2(WINDOW),
  localparam int COUNT_BITS = $clog2(WINDOW + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // LOOKUP PORT
  input  logic                         pu_lk_valid,
  input  logic                         pu_lk_cfg,
  input  logic [47:0]                  pu_lk_id,
  input  logic [11:0]                  pu_lk_tag,
  output logic                         pu_lk_ready,
  input  logic                         accept_enable,    // every slice has granted lookup credits

  // WINDOW, OLDEST FIRST
  output logic [WINDOW-1:0]            entry_valid,
  output logic [WINDOW-1:0]            entry_cfg,
  output logic [WINDOW-1:0][47:0]      entry_id,
  output logic [WINDOW-1:0][11:0]      entry_tag,
  output logic [WINDOW-1:0][1:0]       entry_slice,      // hashed slice, or the packet's target slice
  output logic [WINDOW-1:0]            entry_to_top,     // packet for the engine registers or no target
  input  logic                         remove,
  input  logic [INDEX_BITS-1:0]        remove_index
);

  logic [COUNT_BITS-1:0]    count;
  logic [COUNT_BITS-1:0]    count_after_remove;
  logic [COUNT_BITS-1:0]    count_next;
  logic                     accept;
  logic                     ready_q;
  logic [WINDOW-1:0]        cfg_q;
  logic [WINDOW-1:0][47:0]  id_q;
  logic [WINDOW-1:0][11:0]  tag_q;
  logic [WINDOW-1:0]        cfg_next;
  logic [WINDOW-1:0][47:0]  id_next;
  logic [WINDOW-1:0][11:0]  tag_next;

  assign accept = pu_lk_valid && pu_lk_ready;
  assign count_after_remove = count - COUNT_BITS'(remove);
  assign count_next = count_after_remove + COUNT_BITS'(accept);

  // COLLAPSE AND APPEND
  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      cfg_next[entry] = cfg_q[entry];
      id_next[entry] = id_q[entry];
      tag_next[entry] = tag_q[entry];
      if (remove && entry < WINDOW - 1 && INDEX_BITS'(entry) >= remove_index) begin
        cfg_next[entry] = cfg_q[entry+1];
        id_next[entry] = id_q[entry+1];
        tag_next[entry] = tag_q[entry+1];
      end
      if (accept && COUNT_BITS'(entry) == count_after_remove) begin
        cfg_next[entry] = pu_lk_cfg;
        id_next[entry] = pu_lk_id;
        tag_next[entry] = pu_lk_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= accept_enable && count_next < COUNT_BITS'(WINDOW);
    end
  end

  always_ff @(posedge clk) begin
    cfg_q <= cfg_next;
    id_q <= id_next;
    tag_q <= tag_next;
  end

  // The synchronized reset asserts between edges, so it also masks the
  // registered ready to refuse a beat at the first edge of a reset.
  assign pu_lk_ready = ready_q && rst_n;

  // DECODE
  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      entry_valid[entry] = COUNT_BITS'(entry) < count;
      entry_cfg[entry] = cfg_q[entry];
      entry_id[entry] = id_q[entry];
      entry_tag[entry] = tag_q[entry];
      entry_to_top[entry] = cfg_q[entry] && id_q[entry][CFG_TARGET_LSB+2];
      entry_slice[entry] = cfg_q[entry] ? id_q[entry][CFG_TARGET_LSB +: 2] : hash_slice(id_q[entry]);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!remove || COUNT_BITS'(remove_index) < count);
      assert (!accept || count_after_remove < COUNT_BITS'(WINDOW));
    end
  end

endmodule
