`timescale 1ns/1ps
// SLICE_CFG fields that differ between revisions, as the directed run expects them.
package ete_revision_pkg;

  // MARGIN, SLICE_CFG[7:4]: revision A reads zero after reset and ignores
  // writes. Revision B resets it to 2 and takes every write.
  localparam logic [3:0] MARGIN_AFTER_RESET = 4'd0;
  localparam bit MARGIN_WRITABLE = 1'b0;

endpackage
