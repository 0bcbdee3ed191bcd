// Write-back FIFO and the fabric side of the request stream: fab_req and fab_wb with their credits.
module ete_writeback
  import ete_pkg::*;
(
  // CORE SIDE
  input  logic         clk,
  input  logic         core_crossing_rst_n,
  input  logic         test_mode,
  input  logic         push,                    // a write enters the stream at this edge
  input  logic [511:0] push_data,
  output logic [6:0]   core_count,
  output logic         lost_valid,
  output logic [7:0]   lost_writes,

  // REQUEST FIFO, FABRIC SIDE
  input  logic [57:0]  request_head,            // opcode, context number, row ID
  input  logic         request_nonempty,
  output logic         request_pop,

  // FABRIC SIDE
  input  logic         fclk,
  input  logic         fabric_rst_n,
  input  logic         fabric_crossing_rst_n,
  input  logic         fabric_port_rst_n,       // copy of the fabric reset for the valid outputs
  output logic         fab_req_valid,
  output logic [63:0]  fab_req_data,
  input  logic         fab_req_credit,
  output logic         fab_wb_valid,
  output logic [511:0] fab_wb_data,
  input  logic         fab_wb_credit,
  output logic         read_sent
);

  logic [5:0]         write_address;
  logic               pop;
  logic [5:0]         read_address;
  logic               row_nonempty;
  logic [511:0]       read_data;
  logic               crossing_prev;
  logic [6:0]         snapshot;
  logic [1:0]         head_opcode;
  logic               head_is_write;
  logic               send;
  logic [7:0]         request_credits;
  logic [7:0]         writeback_credits;
  logic               request_credit_q;
  logic               writeback_credit_q;
  logic               send_valid_q;
  logic               send_write_q;
  logic [63:0]        send_data_q;
  logic               request_valid_q;
  logic [63:0]        request_data_q;
  logic               writeback_valid_q;
  logic               writeback_clk;
  logic [511:0]       writeback_data_q;

  // CORE SIDE
  // Writes lost to a fabric reset are the rows that the core side still
  // counts when the reset reaches it. A row leaves that count only after
  // its command has left on fab_req and the pointer has passed the
  // synchronizer, so a write sent in the last few cycles before the reset
  // is counted too. The count of a core reset alone is discarded with the
  // engine registers.
  always_ff @(posedge clk) begin
    crossing_prev <= core_crossing_rst_n;
    if (core_crossing_rst_n) begin
      snapshot <= core_count + 7'(push);
    end
  end

  assign lost_writes = (crossing_prev && !core_crossing_rst_n) ? {1'b0, snapshot} : 8'd0;
  assign lost_valid = lost_writes != '0;

  // FIFO
  // A row is released to the core side only at the edge at which its
  // command leaves on fab_req, two cycles after the pop. A fabric reset
  // before then drops the command, and the core side still counts it.
  ete_crossing_pointers #(
    .ADDRESS_BITS (6),
    .RELEASE_DELAY(2)
  ) u_pointers (
    .write_clk    (clk),
    .write_rst_n  (core_crossing_rst_n),
    .push         (push),
    .write_address(write_address),
    .write_count  (core_count),
    .read_clk     (fclk),
    .read_rst_n   (fabric_crossing_rst_n),
    .pop          (pop),
    .read_address (read_address),
    .read_nonempty(row_nonempty)
  );

  for (genvar part = 0; part < 8; part++) begin : g_macro
    ete_sram_fifo u_row (
      .write_clk    (clk),
      .write_en     (push),
      .write_address(write_address),
      .write_data   (push_data[64*part +: 64]),
      .read_clk     (fclk),
      .read_en      (pop),
      .read_address (read_address),
      .read_data    (read_data[64*part +: 64])
    );
  end

  // FABRIC SIDE: CREDITS
  // The adapter grants its first credits at the fourth fclk edge after
  // frst_n rises, the first edge at which these registers count.
  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      request_credit_q <= 1'b0;
      writeback_credit_q <= 1'b0;
      request_credits <= '0;
      writeback_credits <= '0;
    end else begin
      request_credit_q <= fab_req_credit;
      writeback_credit_q <= fab_wb_credit;
      request_credits <= request_credits + 8'(request_credit_q) - 8'(send);
      writeback_credits <= writeback_credits + 8'(writeback_credit_q) - 8'(send && head_is_write);
    end
  end

  // FABRIC SIDE: SEND
  // A write leaves with its row in the same cycle, so it waits for both
  // credits and for the row to show in the write-back FIFO.
  assign head_opcode = request_head[57:56];
  assign head_is_write = head_opcode != FAB_READ;
  assign send = fabric_crossing_rst_n && request_nonempty && request_credits != '0
                && (!head_is_write || (writeback_credits != '0 && row_nonempty));
  assign request_pop = send;
  assign pop = send && head_is_write;
  assign read_sent = send && !head_is_write;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      send_valid_q <= 1'b0;
      send_write_q <= 1'b0;
      request_valid_q <= 1'b0;
      writeback_valid_q <= 1'b0;
    end else begin
      send_valid_q <= send;
      send_write_q <= send && head_is_write;
      request_valid_q <= send_valid_q;
      writeback_valid_q <= send_write_q;
    end
  end

  always_ff @(posedge fclk) begin
    if (send) begin
      send_data_q <= {head_opcode, request_head[55:48], 6'd0, request_head[47:0]};
    end
    if (send_valid_q) begin
      request_data_q <= send_data_q;
    end
  end

  ete_clock_gate u_writeback_gate (
    .clk      (fclk),
    .enable   (send_write_q),
    .test_mode(test_mode),
    .gated_clk(writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_data_q <= read_data;
  end

  assign fab_req_valid = request_valid_q && fabric_port_rst_n;
  assign fab_req_data = request_data_q;
  assign fab_wb_valid = writeback_valid_q && fabric_port_rst_n;
  assign fab_wb_data = writeback_data_q;

  // CHECKS
  always_ff @(posedge fclk) begin
    if (fabric_rst_n) begin
      assert (!(request_credit_q && request_credits == 8'hff));
      assert (!(writeback_credit_q && writeback_credits == 8'hff));
    end
  end

  always_ff @(posedge clk) begin
    if (core_crossing_rst_n) begin
      assert (!push || core_count != 7'd64);
    end
    // The fetch holds its writes while the crossing is in reset
    if (!core_crossing_rst_n) begin
      assert (!push);
    end
  end

endmodule
