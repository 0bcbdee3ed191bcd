// Slice registers SLICE_CFG and SLICE_STATS, written and read by configuration packets.
module ete_config
  import ete_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PACKET, ONE EDGE BEFORE THE RESPONSE REGISTER STAGE
  input  logic        packet_valid,
  input  logic [47:0] packet_body,
  output logic [31:0] response_value,      // registered at the packet's edge

  // STATISTICS
  input  logic        installed,
  input  logic        abandoned,

  // FIELDS
  output logic        promote_enable,
  output logic        age_enable,
  output logic [4:0]  age_shift            // 4 to 24
);

  logic        write;
  logic [3:0]  address;
  logic [15:0] installs;
  logic [15:0] abandons;
  logic        stats_clear;
  logic [31:0] cfg_value;
  logic [31:0] cfg_next;

  // AGE_SHIFT is held within 4 to 24, so it reads back as it acts.
  logic [4:0]  shift_written;
  logic [4:0]  shift_held;

  assign write = packet_valid && packet_body[CFG_WRITE_BIT];
  assign address = packet_body[CFG_ADDRESS_LSB +: 4];
  assign shift_written = packet_body[SLICE_CFG_AGE_SHIFT_LSB +: 5];
  assign shift_held = shift_written < 5'd4 ? 5'd4 : (shift_written > 5'd24 ? 5'd24 : shift_written);
  assign stats_clear = write && address == 4'd1;

  // SLICE_CFG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promote_enable <= SLICE_CFG_RESET[SLICE_CFG_PROMOTE_EN];
      age_enable <= SLICE_CFG_RESET[SLICE_CFG_AGE_EN];
      age_shift <= SLICE_CFG_RESET[SLICE_CFG_AGE_SHIFT_LSB +: 5];
    end else if (write && address == 4'd0) begin
      promote_enable <= packet_body[SLICE_CFG_PROMOTE_EN];
      age_enable <= packet_body[SLICE_CFG_AGE_EN];
      age_shift <= shift_held;
    end
  end

  assign cfg_value = {11'd0, age_shift, 14'd0, age_enable, promote_enable};
  assign cfg_next = {11'd0, shift_held, 14'd0, packet_body[SLICE_CFG_AGE_EN], packet_body[SLICE_CFG_PROMOTE_EN]};

  // SLICE_STATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      installs <= '0;
      abandons <= '0;
    end else begin
      if (stats_clear) begin
        installs <= '0;
      end else if (installed && installs != 16'hffff) begin
        installs <= installs + 16'd1;
      end
      if (stats_clear) begin
        abandons <= '0;
      end else if (abandoned && abandons != 16'hffff) begin
        abandons <= abandons + 16'd1;
      end
    end
  end

  // READ
  // The value after the packet: a write returns what it leaves behind.
  always_ff @(posedge clk) begin
    if (packet_valid) begin
      case (address)
        4'd0: response_value <= write ? cfg_next : cfg_value;
        4'd1: response_value <= write ? 32'd0 : {abandons, installs};
        default: response_value <= '0;
      endcase
    end
  end

endmodule
