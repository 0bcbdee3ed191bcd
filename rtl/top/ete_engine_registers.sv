// Engine registers, and the responses of packets for the top, placed in their dispatch slot.
module ete_engine_registers
  import ete_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  // PACKET FROM THE ROUTER REGISTER
  input  logic        packet_valid,
  input  logic [47:0] packet_body,
  input  logic [11:0] packet_tag,

  // FABRIC EVENTS
  input  logic        lost_valid,
  input  logic [7:0]  lost_writes,
  input  logic        resent_read,

  // RESPONSE IN THE SLOT OF THE DISPATCH
  output logic        response_due,       // the response meets its slot at the next edge
  output logic [11:0] response_tag,
  output logic [31:0] response_value
);

  // The packet leaves the router register at cycle 2 and its response
  // meets the merge with the slice port registers at cycle 9.
  localparam int SLOT_DELAY = 7;

  localparam logic [31:0] ENGINE_INFO = {16'h4554, 8'(SLICES), 8'(LANES)};

  logic [15:0]        lost_count;
  logic [15:0]        resent_count;
  logic [16:0]        lost_sum;
  logic [16:0]        resent_sum;
  logic [15:0]        lost_next;
  logic [15:0]        resent_next;
  logic               is_engine;
  logic               is_write;
  logic [3:0]         address;
  logic               clear_status;
  logic [31:0]        read_value;
  logic [2:0]         slot_wait;
  logic [11:0]        tag_q;
  logic [31:0]        value_q;
  logic [7:0]         lost_arrived_q;
  logic               resent_arrived_q;
  logic [7:0]         lost_writes_q;
  logic               resent_read_q;

  // DECODE
  assign is_engine = packet_body[CFG_TARGET_LSB +: 3] == CFG_TARGET_ENGINE;
  assign is_write = packet_body[CFG_WRITE_BIT];
  assign address = packet_body[CFG_ADDRESS_LSB +: 4];
  assign clear_status = packet_valid && is_engine && is_write && address == 4'd1;

  // FABRIC_STATUS
  // The events come from the fabric end of the strip, so they pass two
  // registers before the counters: one that takes the run along the strip
  // and one beside the adders. Events of the cycle of a clear are kept,
  // since they come after the packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_arrived_q <= '0;
      resent_arrived_q <= 1'b0;
      lost_writes_q <= '0;
      resent_read_q <= 1'b0;
    end else begin
      lost_arrived_q <= lost_valid ? lost_writes : 8'd0;
      resent_arrived_q <= resent_read;
      lost_writes_q <= lost_arrived_q;
      resent_read_q <= resent_arrived_q;
    end
  end

  assign lost_sum = {1'b0, clear_status ? 16'd0 : lost_count} + 17'(lost_writes_q);
  assign resent_sum = {1'b0, clear_status ? 16'd0 : resent_count} + 17'(resent_read_q);
  assign lost_next = lost_sum[16] ? 16'hffff : lost_sum[15:0];
  assign resent_next = resent_sum[16] ? 16'hffff : resent_sum[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= '0;
      resent_count <= '0;
    end else begin
      lost_count <= lost_next;
      resent_count <= resent_next;
    end
  end

  // READ VALUE
  always_comb begin
    read_value = '0;
    if (is_engine) begin
      case (address)
        4'd0: read_value = ENGINE_INFO;
        4'd1: read_value = is_write ? 32'd0 : {resent_count, lost_count};
        default: read_value = '0;
      endcase
    end
  end

  // SLOT DELAY
  // One response waits at a time, so the router holds the next packet for
  // the top until this one has met its slot. The router keeps its own count
  // of the same edges. The merge takes the response into registers of its
  // own one edge ahead of the slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= '0;
    end else if (packet_valid) begin
      slot_wait <= 3'(SLOT_DELAY);
    end else if (slot_wait != '0) begin
      slot_wait <= slot_wait - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      tag_q <= packet_tag;
      value_q <= read_value;
    end
  end

  assign response_due = slot_wait == 3'd2;
  assign response_tag = tag_q;
  assign response_value = value_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(packet_valid && slot_wait > 3'd1));
    end
  end

endmodule
