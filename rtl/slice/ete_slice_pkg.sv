// Sizes and encodings shared by the units of the slice.
package ete_slice_pkg;

  // SIZES
  localparam int WINDOW_SLOTS = 4;             // delta window, one slot per delta credit
  localparam int ENTRIES = 8;                  // staging entries and transit table
  localparam int WAIT_SLOTS = 4;               // lookups held by the tracker, one per lookup credit
  localparam int QUEUE_DEPTH = 12;             // slot-map write queue: 4 lookups and 8 arriving entries
  localparam int LOOKUP_CREDITS = 4;
  localparam int DELTA_CREDITS = 4;
  localparam int TOP_CREDITS = 4;              // staged-response, write-back and request credits the top grants
  localparam int SLOT_BITS = $clog2(WINDOW_SLOTS > WAIT_SLOTS ? WINDOW_SLOTS : WAIT_SLOTS);
  localparam int CREDIT_BITS = $clog2((LOOKUP_CREDITS > DELTA_CREDITS ? LOOKUP_CREDITS : DELTA_CREDITS) + 1);

  // SLOT-MAP ENTRY
  localparam int SLOT_VALID = 63;
  localparam int SLOT_ID_LSB = 16;             // ID[47:7] in [56:16]
  localparam int SLOT_ID_BITS = 41;

  // LANE OPERAND SOURCES
  localparam logic [1:0] SOURCE_HOT = 2'd0;
  localparam logic [1:0] SOURCE_STAGING = 2'd1;
  localparam logic [1:0] SOURCE_FORWARD = 2'd2;

  // TRANSIT ENTRY STATES
  // The arriving states are contiguous, from ENTRY_FILL to ENTRY_DROPPED.
  localparam logic [3:0] ENTRY_FREE = 4'd0;
  localparam logic [3:0] ENTRY_FILL = 4'd1;          // arriving, fetch sent
  localparam logic [3:0] ENTRY_REFETCH = 4'd2;       // arriving, stale fill dropped, fetch to send
  localparam logic [3:0] ENTRY_ARRIVED = 4'd3;       // arriving, clean row in staging
  localparam logic [3:0] ENTRY_INSTALLING = 4'd4;    // arriving, copy-in in the lanes
  localparam logic [3:0] ENTRY_INSTALLED = 4'd5;     // arriving, row in the hot store
  localparam logic [3:0] ENTRY_RETIRE = 4'd6;        // arriving, install queued for the slot map
  localparam logic [3:0] ENTRY_ABANDON = 4'd7;       // arriving, second stale fill, invalidation to queue
  localparam logic [3:0] ENTRY_DROPPED = 4'd8;       // arriving, invalidation queued
  localparam logic [3:0] ENTRY_COPY = 4'd9;          // leaving, copy-out wanted
  localparam logic [3:0] ENTRY_COPYING = 4'd10;      // leaving, copy-out in the lanes
  localparam logic [3:0] ENTRY_WRITE = 4'd11;        // leaving, row in staging, write to send
  localparam logic [3:0] ENTRY_SENT = 4'd12;         // leaving, write sent
  localparam logic [3:0] ENTRY_COLD = 4'd13;         // accumulates of a cold row not yet placed

  // WAIT SLOT STATES
  localparam logic [2:0] WAIT_FREE = 3'd0;
  localparam logic [2:0] WAIT_RESOLVE = 3'd1;        // slot-map read wanted
  localparam logic [2:0] WAIT_READING = 3'd2;        // in the resolve pipeline
  localparam logic [2:0] WAIT_PARKED = 3'd3;         // waits on a transit entry
  localparam logic [2:0] WAIT_RESPOND = 3'd4;        // staged response to send

  // DELTA SLOT STATES
  localparam logic [2:0] DELTA_FREE = 3'd0;
  localparam logic [2:0] DELTA_RESOLVE = 3'd1;
  localparam logic [2:0] DELTA_READING = 3'd2;
  localparam logic [2:0] DELTA_LANE = 3'd3;          // lane op to issue
  localparam logic [2:0] DELTA_ACCUMULATE = 3'd4;    // accumulate to send
  localparam logic [2:0] DELTA_BOTH = 3'd5;          // accumulate to send, then lane op into staging

  // SLOT-MAP AND SKETCH SWEEPS
  localparam logic SWEEP_CLEAR = 1'b0;
  localparam logic SWEEP_AGE = 1'b1;

  // FIXED SEVEN ID BITS FROM THE SET AND THE STORED BITS
  function automatic logic [47:0] full_id(input logic [6:0] set, input logic [40:0] stored);
    logic [47:0] id;
    id = {stored, 7'd0};
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      id[bit_index] = set[bit_index] ^ (^(stored & ete_pkg::HASH_SET[bit_index][47:7]));
    end
    return id;
  endfunction

endpackage
