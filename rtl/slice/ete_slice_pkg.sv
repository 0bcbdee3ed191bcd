// Sizes and encodings shared by the units of the slice.
package ete_slice_pkg;

  // SIZES
  localparam int WINDOW_SLOTS = 4;             // delta window, one slot per delta credit
  localparam int ENTRIES = 8;                  // staging entries and transit table
  localparam int WAIT_SLOTS = 4;               // lookups waiting in the tracker, one per lookup credit
  localparam int QUEUE_DEPTH = 12;             // slot-map write queue: 4 lookups and 8 arriving entries
  localparam int LOOKUP_CREDITS = 4;
  localparam int DELTA_CREDITS = 4;
  localparam int TOP_CREDITS = 4;              // staged-response, write-back and request credits the top grants

  // SLOT-MAP ENTRY
  localparam int SLOT_VALID = 63;
  localparam int SLOT_BUSY = 62;
  localparam int SLOT_ID_LSB = 16;             // ID[47:7] in [56:16]
  localparam int SLOT_ID_BITS = 41;

  // DELTA TARGETS IN THE WINDOW
  localparam logic [1:0] TARGET_HOT = 2'd0;
  localparam logic [1:0] TARGET_STAGE = 2'd1;
  localparam logic [1:0] TARGET_COLD = 2'd2;

  // WHAT A TRANSIT ENTRY MAKES OF A DELTA
  localparam logic [1:0] CLASS_STAGE = 2'd0;   // add into the staging entry
  localparam logic [1:0] CLASS_COLD_REF = 2'd1; // accumulate, counted against the entry
  localparam logic [1:0] CLASS_HOT_REF = 2'd2;  // hot store, once the entry has installed
  localparam logic [1:0] CLASS_COLD = 2'd3;     // accumulate, entry not involved

  // LANE OPERAND SOURCES
  localparam logic [1:0] SOURCE_HOT = 2'd0;
  localparam logic [1:0] SOURCE_STAGING = 2'd1;
  localparam logic [1:0] SOURCE_FORWARD = 2'd2;

  // TRANSIT ENTRY STATES
  localparam logic [3:0] ENTRY_FREE = 4'd0;
  localparam logic [3:0] ENTRY_FETCH = 4'd1;         // arriving, fetch to send
  localparam logic [3:0] ENTRY_FILL = 4'd2;          // arriving, fetch sent
  localparam logic [3:0] ENTRY_ARRIVED = 4'd3;       // arriving, row in staging
  localparam logic [3:0] ENTRY_INSTALL_WAIT = 4'd4;  // arriving, copy-in wanted
  localparam logic [3:0] ENTRY_INSTALLING = 4'd5;    // arriving, copy-in in the lanes
  localparam logic [3:0] ENTRY_INSTALLED = 4'd6;     // arriving, row in the hot store
  localparam logic [3:0] ENTRY_ABANDON = 4'd7;       // arriving, given up after two stale fills
  localparam logic [3:0] ENTRY_RETIRE = 4'd8;        // arriving, slot-map write queued
  localparam logic [3:0] ENTRY_COPYING = 4'd9;       // leaving, copy-out wanted or in the lanes
  localparam logic [3:0] ENTRY_WB_WAIT = 4'd10;      // leaving, row in staging, write to send
  localparam logic [3:0] ENTRY_WB_SENT = 4'd11;      // leaving, write sent

  // WAIT TABLE STATES
  localparam logic [1:0] WAIT_FREE = 2'd0;
  localparam logic [1:0] WAIT_ENTRY = 2'd1;
  localparam logic [1:0] WAIT_READY = 2'd2;
  localparam logic [1:0] WAIT_COLD = 2'd3;

  // SLOT-MAP AND SKETCH SWEEPS
  localparam logic SWEEP_CLEAR = 1'b0;
  localparam logic SWEEP_AGE = 1'b1;

endpackage
