// Output row register: hot and packet responses first, then staged responses and writes by their credits.
module ete_rowout
  import ete_pkg::*;
  import ete_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // HOT AND PACKET RESPONSES, NO CREDIT
  input  logic         hot_valid,
  input  logic         hot_packet,
  input  logic [11:0]  hot_tag,
  input  logic [511:0] hot_data,
  input  logic [31:0]  packet_data,

  // STAGED RESPONSES
  input  logic         staged_request,
  input  logic [11:0]  staged_tag,
  output logic         staged_take,

  // WRITES AND ACCUMULATES
  input  logic         write_request,
  input  logic         write_accumulate,
  input  logic [47:0]  write_id,
  output logic         write_take,
  output logic         write_placed,        // the oldest write sent has entered the fabric stream

  // ROW SOURCES OTHER THAN THE HOT STORE
  input  logic [511:0] staging_data,
  input  logic [511:0] delta_data,

  // CREDITS, FROM THE INPUT REGISTERS
  input  logic         rsp_credit,
  input  logic         wb_credit,

  // PORT
  output logic         ro_valid,
  output logic [1:0]   ro_kind,
  output logic [63:0]  ro_meta,
  output logic [511:0] ro_data
);

  logic [2:0] rsp_credits;
  logic [2:0] wb_credits;
  logic [2:0] wb_granted;                   // first pulses are the grant after reset, later ones placements

  assign staged_take = !hot_valid && staged_request && rsp_credits != '0;
  assign write_take = !hot_valid && !staged_take && write_request && wb_credits != '0;
  assign write_placed = wb_credit && wb_granted == 3'(TOP_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credits <= '0;
      wb_credits <= '0;
      wb_granted <= '0;
    end else begin
      rsp_credits <= rsp_credits + 3'(rsp_credit) - 3'(staged_take);
      wb_credits <= wb_credits + 3'(wb_credit) - 3'(write_take);
      if (wb_credit && wb_granted != 3'(TOP_CREDITS)) begin
        wb_granted <= wb_granted + 3'd1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_kind <= RO_RESPONSE;
    end else begin
      ro_valid <= hot_valid | staged_take | write_take;
      if (hot_valid || staged_take) begin
        ro_kind <= RO_RESPONSE;
      end else if (write_take) begin
        ro_kind <= write_accumulate ? RO_ACCUMULATE : RO_WRITE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hot_valid) begin
      ro_meta <= {50'd0, hot_packet ? RSP_CFG : RSP_HOT, hot_tag};
      ro_data <= hot_packet ? {480'd0, packet_data} : hot_data;
    end else if (staged_take) begin
      ro_meta <= {50'd0, RSP_STAGED, staged_tag};
      ro_data <= staging_data;
    end else if (write_take) begin
      ro_meta <= {16'd0, write_id};
      ro_data <= write_accumulate ? delta_data : staging_data;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rsp_credit && rsp_credits == 3'(TOP_CREDITS)));
      assert (!(wb_credit && wb_credits == 3'(TOP_CREDITS)));
    end
  end

endmodule
