// Port registers under one slice between its pins and the shared buses of the strip.
module ete_slice_port
  import ete_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // SLICE INPUT ROW
  output logic         ri_valid,
  output logic [1:0]   ri_kind,
  output logic [47:0]  ri_meta,
  output logic [511:0] ri_data,
  input  logic         ri_credit,
  input  logic         lk_credit,

  // SLICE OUTPUT ROW
  input  logic         ro_valid,
  input  logic [1:0]   ro_kind,
  input  logic [63:0]  ro_meta,
  input  logic [511:0] ro_data,
  output logic         ro_rsp_credit,
  output logic         ro_wb_credit,

  // SLICE FETCH REQUEST
  input  logic         rq_valid,
  input  logic [47:0]  rq_id,
  input  logic [15:0]  rq_ctx,
  output logic         rq_credit,

  // DELTA BUS
  input  logic         delta_valid,
  input  logic [1:0]   delta_slice,
  input  logic [47:0]  delta_id,
  input  logic [511:0] delta_data,

  // FILL BUS
  input  logic         fill_valid,
  input  logic         fill_promotion,
  input  logic [1:0]   fill_slice,
  input  logic [15:0]  fill_context,
  input  logic [511:0] fill_data,

  // CREDIT RETURNS TO THE ROUTER
  output logic         lookup_credit_return,
  output logic         delta_credit_return,

  // HOT AND CONFIGURATION RESPONSES
  output logic         hot_valid,
  output logic [1:0]   hot_kind,
  output logic [11:0]  hot_tag,
  output logic [511:0] hot_data,

  // STAGED RESPONSES
  output logic [2:0]   staged_count,
  output logic [11:0]  staged_tag,
  output logic [511:0] staged_data,
  input  logic         staged_pop,

  // WRITE-BACKS
  output logic [2:0]   writeback_count,
  output logic [1:0]   writeback_opcode,
  output logic [47:0]  writeback_id,
  output logic [511:0] writeback_data,
  input  logic         writeback_pop,
  input  logic         writeback_placed,

  // FETCH REQUESTS
  output logic [2:0]   request_count,
  output logic [47:0]  request_id,
  output logic [15:0]  request_context,
  input  logic         request_pop
);

  localparam int CREDITS = 4;            // staged, write-back and request slots granted to the slice

  logic         load_fill;
  logic         load_delta;
  logic         ri_load;
  logic         ri_clk;
  logic         ri_valid_q;
  logic [1:0]   ri_kind_q;
  logic [47:0]  ri_meta_q;
  logic [511:0] ri_data_q;
  logic         hot_capture;
  logic         hot_clk;
  logic         hot_valid_q;
  logic [1:0]   hot_kind_q;
  logic [11:0]  hot_tag_q;
  logic [511:0] hot_data_q;
  logic         staged_push;
  logic         writeback_push;
  logic [1:0]   writeback_push_opcode;
  logic [2:0]   owed [3];
  logic [2:0]   credit_event;
  logic [2:0]   credit_pulse;
  logic         lookup_credit_q;
  logic         delta_credit_q;
  logic [2:0]   settle;
  logic         settled;

  // INPUT ROW
  // The fill announcement keeps the router from sending a delta that would
  // meet a fill here, so the two loads never coincide.
  assign load_fill = fill_valid && fill_promotion && fill_slice == 2'(SLICE);
  assign load_delta = delta_valid && delta_slice == 2'(SLICE);
  assign ri_load = load_fill || load_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ri_valid_q <= 1'b0;
    end else begin
      ri_valid_q <= ri_load;
    end
  end

  ete_clock_gate u_ri_gate (
    .clk      (clk),
    .enable   (ri_load),
    .test_mode(test_mode),
    .gated_clk(ri_clk)
  );

  always_ff @(posedge ri_clk) begin
    ri_kind_q <= load_fill ? RI_FILL : RI_DELTA;
    ri_meta_q <= load_fill ? {32'd0, fill_context} : delta_id;
    ri_data_q <= load_fill ? fill_data : delta_data;
  end

  assign ri_valid = ri_valid_q;
  assign ri_kind = ri_kind_q;
  assign ri_meta = ri_meta_q;
  assign ri_data = ri_data_q;

  // CREDIT RETURNS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_credit_q <= 1'b0;
      delta_credit_q <= 1'b0;
    end else begin
      lookup_credit_q <= lk_credit;
      delta_credit_q <= ri_credit;
    end
  end

  assign lookup_credit_return = lookup_credit_q;
  assign delta_credit_return = delta_credit_q;

  // OUTPUT ROW DECODE
  assign hot_capture = ro_valid && ro_kind == RO_RESPONSE && ro_meta[13:12] != RSP_STAGED;
  assign staged_push = ro_valid && ro_kind == RO_RESPONSE && ro_meta[13:12] == RSP_STAGED;
  assign writeback_push = ro_valid && (ro_kind == RO_WRITE || ro_kind == RO_ACCUMULATE);
  assign writeback_push_opcode = (ro_kind == RO_WRITE) ? FAB_WRITE : FAB_ACCUMULATE;

  // HOT RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hot_valid_q <= 1'b0;
    end else begin
      hot_valid_q <= hot_capture;
    end
  end

  ete_clock_gate u_hot_gate (
    .clk      (clk),
    .enable   (hot_capture),
    .test_mode(test_mode),
    .gated_clk(hot_clk)
  );

  always_ff @(posedge hot_clk) begin
    hot_kind_q <= ro_meta[13:12];
    hot_tag_q <= ro_meta[11:0];
    hot_data_q <= ro_data;
  end

  assign hot_valid = hot_valid_q;
  assign hot_kind = hot_kind_q;
  assign hot_tag = hot_tag_q;
  assign hot_data = hot_data_q;

  // STAGED RESPONSE QUEUE
  ete_row_queue #(
    .WIDTH(12 + 512),
    .DEPTH(CREDITS)
  ) u_staged (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (staged_push),
    .push_data({ro_meta[11:0], ro_data}),
    .pop      (staged_pop),
    .head     ({staged_tag, staged_data}),
    .count    (staged_count)
  );

  // WRITE-BACK QUEUE
  ete_row_queue #(
    .WIDTH(2 + 48 + 512),
    .DEPTH(CREDITS)
  ) u_writeback (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (writeback_push),
    .push_data({writeback_push_opcode, ro_meta[47:0], ro_data}),
    .pop      (writeback_pop),
    .head     ({writeback_opcode, writeback_id, writeback_data}),
    .count    (writeback_count)
  );

  // FETCH REQUEST QUEUE
  ete_row_queue #(
    .WIDTH(16 + 48),
    .DEPTH(CREDITS)
  ) u_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (rq_valid),
    .push_data({rq_ctx, rq_id}),
    .pop      (request_pop),
    .head     ({request_context, request_id}),
    .count    (request_count)
  );

  // CREDITS TO THE SLICE
  // Each counter starts at the full grant and sends one pulse per cycle.
  // The first pulses wait eight cycles after reset, so that a slice that
  // registers its reset once more is already counting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  assign settled = settle == 3'd7;

  assign credit_event[0] = staged_pop;
  assign credit_event[1] = writeback_placed;
  assign credit_event[2] = request_pop;

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 3; kind++) begin
      if (!rst_n) begin
        owed[kind] <= 3'(CREDITS);
        credit_pulse[kind] <= 1'b0;
      end else begin
        owed[kind] <= owed[kind] - 3'(settled && owed[kind] != '0) + 3'(credit_event[kind]);
        credit_pulse[kind] <= settled && owed[kind] != '0;
      end
    end
  end

  assign ro_rsp_credit = credit_pulse[0];
  assign ro_wb_credit = credit_pulse[1];
  assign rq_credit = credit_pulse[2];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_fill && load_delta));
      assert (!(ro_valid && ro_kind == RO_RESPONSE && ro_meta[13:12] == RSP_COLD));
    end
  end

endmodule
