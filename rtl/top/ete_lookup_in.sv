// Lookup input window and configuration decode: the pu_lk input registers.
module ete_lookup_in
  import ete_pkg::*;
#(
  parameter int WINDOW = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,       // copy of the core reset for the ready output
  input  logic                         test_mode,

  // LOOKUP PORT
  input  logic                         pu_lk_valid,
  input  logic                         pu_lk_cfg,
  input  logic [47:0]                  pu_lk_id,
  input  logic [11:0]                  pu_lk_tag,
  output logic                         pu_lk_ready,
  input  logic                         accept_enable,    // every slice has granted lookup credits

  // WINDOW
  output logic [WINDOW-1:0]            entry_valid,
  output logic [WINDOW-1:0][WINDOW-1:0] entry_older,     // [i][j]: entry i was accepted before entry j
  output logic [WINDOW-1:0]            entry_cfg,
  output logic [WINDOW-1:0][47:0]      entry_id,
  output logic [WINDOW-1:0][11:0]      entry_tag,
  output logic [WINDOW-1:0][1:0]       entry_slice,      // hashed slice, or the packet's target slice
  output logic [WINDOW-1:0]            entry_to_top,     // packet for the engine registers or no target
  input  logic [WINDOW-1:0]            remove,           // the entry is dispatched at this edge
  input  logic [SLICES-1:0]            slice_spent       // the slice takes the lookup dispatched at this edge
);

  logic [WINDOW-1:0]                   remain;
  logic                                remain_cfg;
  logic                                remain_waits;
  logic                                accept;
  logic                                ready_q;
  logic [WINDOW-1:0]                   valid_q;
  logic [WINDOW-1:0][WINDOW-1:0]       older_q;
  logic [WINDOW-1:0]                   free_slot;
  logic [WINDOW-1:0]                   append;
  logic [WINDOW-1:0]                   cfg_q;
  logic [WINDOW-1:0][47:0]             id_q;
  logic [WINDOW-1:0][11:0]             tag_q;
  logic [WINDOW-1:0][1:0]              slice_q;
  logic [WINDOW-1:0]                   to_top_q;
  logic [1:0]                          incoming_low;
  logic [1:0]                          incoming_high;
  logic                                incoming_to_top;

  // DECODE
  // The slice hash is taken on the way in as two parts, over the low 32
  // and the high 16 ID bits, and the dispatch cycle joins them with one
  // XOR. The whole hash does not fit behind the input delay. The high part
  // has at most 8 terms, so it has room for the packet select below.
  localparam logic [47:0] LOW_PART = 48'h0000_ffff_ffff;

  assign incoming_to_top = pu_lk_cfg && pu_lk_id[CFG_TARGET_LSB+2];
  assign incoming_low = hash_slice(pu_lk_id & LOW_PART);
  assign incoming_high = hash_slice(pu_lk_id & ~LOW_PART);

  // SLOTS
  // Entries stay in their slots, and an age matrix keeps their order, so a
  // dispatch clears one valid bit and moves no entry. A beat goes into the
  // lowest slot that is free at the start of the cycle.
  assign accept = pu_lk_valid && pu_lk_ready;

  always_comb begin
    free_slot = '0;
    for (int slot = WINDOW - 1; slot >= 0; slot--) begin
      if (!valid_q[slot]) begin
        free_slot = '0;
        free_slot[slot] = 1'b1;
      end
    end
  end

  assign append = accept ? free_slot : '0;

  // READY
  // A beat is taken only while the window holds at most one beat after the
  // edge, no packet, and no older beat whose slice took the dispatch at the
  // edge, so a lookup waits at most two cycles for a slice with credits.
  // The beat accepted at the edge is left out, because its slice hash
  // settles too late on the input path.
  assign remain = valid_q & ~remove;
  assign remain_cfg = |(remain & cfg_q) || (accept && pu_lk_cfg);

  always_comb begin
    remain_waits = 1'b0;
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (remain[slot] && slice_spent[slice_q[slot]]) begin
        remain_waits = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~remove) | append;
    end
  end

  // Ready is cleared by the port's own synchronizer of rst_n, which reaches
  // this register without passing the core reset's fan-out tree. It asserts
  // with the core reset, but two synchronizers of one asynchronous input can
  // release a cycle apart. Ready also waits for every slice's first lookup
  // credit after the core reset, so either order of release is safe.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable && !remain_cfg && !remain_waits && $countones(remain | append) <= 1;
    end
  end

  // The newest entry is younger than every other
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (append[slot]) begin
        for (int other = 0; other < WINDOW; other++) begin
          older_q[slot][other] <= 1'b0;
          older_q[other][slot] <= other != slot;
        end
      end
    end
  end

  // ENTRIES
  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_entry
    logic        entry_clk;
    logic        high_clk;
    logic        entry_cfg_q;
    logic [47:0] entry_id_q;
    logic [11:0] entry_tag_q;
    logic [1:0]  entry_low_q;
    logic [1:0]  entry_high_q;
    logic        entry_to_top_q;

    ete_clock_gate u_gate (
      .clk      (clk),
      .enable   (append[slot]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_cfg_q <= pu_lk_cfg;
      entry_id_q <= pu_lk_id;
      entry_tag_q <= pu_lk_tag;
      entry_low_q <= incoming_low;
      entry_to_top_q <= incoming_to_top;
    end

    // A packet turns its slice into its target at the edges after it
    // arrives, by a high part that cancels the low one. It is never
    // eligible before the first of them, so its slice is not read earlier.
    ete_clock_gate u_high_gate (
      .clk      (clk),
      .enable   (append[slot] || entry_cfg_q),
      .test_mode(test_mode),
      .gated_clk(high_clk)
    );

    always_ff @(posedge high_clk) begin
      entry_high_q <= append[slot] ? incoming_high : entry_id_q[CFG_TARGET_LSB +: 2] ^ entry_low_q;
    end

    assign cfg_q[slot] = entry_cfg_q;
    assign id_q[slot] = entry_id_q;
    assign tag_q[slot] = entry_tag_q;
    assign slice_q[slot] = entry_low_q ^ entry_high_q;
    assign to_top_q[slot] = entry_to_top_q;
  end

  // The synchronized reset asserts between edges, so it also masks the
  // registered ready to refuse a beat at the first edge of a reset.
  assign pu_lk_ready = ready_q && port_rst_n;

  assign entry_valid = valid_q;
  assign entry_older = older_q;
  assign entry_cfg = cfg_q;
  assign entry_id = id_q;
  assign entry_tag = tag_q;
  assign entry_slice = slice_q;
  assign entry_to_top = to_top_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!accept || free_slot != '0);
      assert ((remove & ~valid_q) == '0);
      assert ($onehot0(remove));
    end
  end

endmodule
