// The embedding tiering engine: four slices, the request router, response merge and fabric crossings.
module ete_engine
  import ete_pkg::*;
(
  // LOOKUP
  input  logic                          pu_lk_valid,
  input  logic                          pu_lk_cfg,
  input  logic [47:0]                   pu_lk_id,
  input  logic [11:0]                   pu_lk_tag,
  output logic                          pu_lk_ready,

  // GRADIENT
  input  logic                          pu_gd_valid,
  input  logic [47:0]                   pu_gd_id,
  input  logic [511:0]                  pu_gd_data,
  output logic                          pu_gd_ready,

  // RESPONSE
  output logic                          pu_rsp_valid,
  output logic [1:0]                    pu_rsp_kind,
  output logic [11:0]                   pu_rsp_tag,
  output logic [511:0]                  pu_rsp_data,
  input  logic                          pu_rsp_ready,

  // FILL
  input  logic                          fab_fill_valid,
  input  logic [511:0]                  fab_fill_data,
  output logic                          fab_fill_credit,

  // WRITE-BACK
  output logic                          fab_wb_valid,
  output logic [511:0]                  fab_wb_data,
  input  logic                          fab_wb_credit,

  // REQUEST
  output logic                          fab_req_valid,
  output logic [63:0]                   fab_req_data,
  input  logic                          fab_req_credit,

  // CLOCKS, RESETS AND TEST
  input  logic                          clk,
  input  logic                          fclk,
  input  logic                          rst_n,
  input  logic                          frst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

  localparam int WINDOW = 2;
  localparam int REQUEST_ADDRESS_BITS = 4;

  // RESETS
  logic                          core_rst_n;
  logic                          fabric_rst_n;
  logic [3:0]                    core_crossing_rst_n;     // fetch, request FIFO, write-back, fill
  logic [2:0]                    fabric_crossing_rst_n;   // request FIFO, write-back, fill
  logic                          core_port_rst_n;
  logic                          fabric_port_rst_n;

  // LOOKUP WINDOW
  logic [WINDOW-1:0]             entry_valid;
  logic [WINDOW-1:0][WINDOW-1:0] entry_older;
  logic [WINDOW-1:0]             entry_cfg;
  logic [WINDOW-1:0][47:0]       entry_id;
  logic [WINDOW-1:0][11:0]       entry_tag;
  logic [WINDOW-1:0][1:0]        entry_slice;
  logic [WINDOW-1:0]             entry_to_top;
  logic [WINDOW-1:0]             remove;
  logic [SLICES-1:0]             slice_spent;
  logic                          lookup_accept_enable;

  // LOOKUP BUS AND DISPATCH
  logic                          bus_valid;
  logic [1:0]                    bus_slice;
  logic                          bus_cfg;
  logic [47:0]                   bus_id;
  logic [11:0]                   bus_tag;
  logic [SLICES-1:0]             dispatched;
  logic                          top_valid;
  logic [47:0]                   top_body;
  logic [11:0]                   top_tag;
  logic                          dispatch_now;
  logic                          place_available;
  logic                          skip_armed;

  // DELTA BUS
  logic                          delta_valid;
  logic [1:0]                    delta_slice;
  logic [47:0]                   delta_id;
  logic [511:0]                  delta_data;

  // FILL BUS
  logic                          fill_valid;
  logic [1:0]                    fill_slice;
  logic [15:0]                   fill_context;
  logic [511:0]                  fill_data;
  logic                          announce_valid;
  logic [1:0]                    announce_slice;
  logic                          cold_arrived;
  logic                          cold_grant;

  // SLICE PINS
  logic [SLICES-1:0]             slice_rst_n;
  logic [SLICES-1:0]             slice_lk_valid;
  logic [SLICES-1:0]             slice_lk_cfg;
  logic [SLICES-1:0][47:0]       slice_lk_id;
  logic [SLICES-1:0][11:0]       slice_lk_tag;
  logic [SLICES-1:0]             slice_lk_credit;
  logic [SLICES-1:0]             slice_ri_valid;
  logic [SLICES-1:0][1:0]        slice_ri_kind;
  logic [SLICES-1:0][47:0]       slice_ri_meta;
  logic [SLICES-1:0][511:0]      slice_ri_data;
  logic [SLICES-1:0]             slice_ri_credit;
  logic [SLICES-1:0]             slice_ro_valid;
  logic [SLICES-1:0][1:0]        slice_ro_kind;
  logic [SLICES-1:0][63:0]       slice_ro_meta;
  logic [SLICES-1:0][511:0]      slice_ro_data;
  logic [SLICES-1:0]             slice_ro_rsp_credit;
  logic [SLICES-1:0]             slice_ro_wb_credit;
  logic [SLICES-1:0]             slice_rq_valid;
  logic [SLICES-1:0][47:0]       slice_rq_id;
  logic [SLICES-1:0][15:0]       slice_rq_ctx;
  logic [SLICES-1:0]             slice_rq_credit;

  // SLICE PORT NOTICES AND GRANTS
  logic [SLICES-1:0]             lookup_credit_return;
  logic [SLICES-1:0]             delta_credit_return;
  logic [SLICES-1:0]             staged_pushed;
  logic [SLICES-1:0]             staged_grant;
  logic [SLICES-1:0]             writeback_pushed;
  logic [SLICES-1:0]             request_pushed;
  logic [SLICES-1:0]             writeback_placed;
  logic                          fetch_grant_load;
  logic                          fetch_grant_valid;
  logic [2:0]                    fetch_grant_target;
  logic                          fetch_take;

  // SHARED OUTPUT BUSES
  // Each port ORs its row into the bus as the bus passes it. The response
  // bus runs from both ends of the row of ports toward the merge: the west
  // half of the ports passes it east and the east half west, and the merge
  // takes the OR of the two ends. The write-back and request buses run east
  // to the fetch. Index 0 is the west end. Every port's bus output is kept
  // as a net of its own, so that synthesis builds each OR in its port and
  // one bus runs between neighbouring ports; without it the ORs of the four
  // ports were merged into one gate per bit beside the merge, and four
  // copies of every bus ran along the strip (run record "Top global
  // routing").
  (* keep *) logic [SLICES-1:0]          response_valid;
  (* keep *) logic [SLICES-1:0][1:0]     response_kind;
  (* keep *) logic [SLICES-1:0][11:0]    response_tag;
  (* keep *) logic [SLICES-1:0][511:0]   response_data;
  logic [SLICES-1:0]             response_in_valid;
  logic [SLICES-1:0][1:0]        response_in_kind;
  logic [SLICES-1:0][11:0]       response_in_tag;
  logic [SLICES-1:0][511:0]      response_in_data;
  logic                          merge_bus_valid;
  logic [1:0]                    merge_bus_kind;
  logic [11:0]                   merge_bus_tag;
  logic [511:0]                  merge_bus_data;
  (* keep *) logic [SLICES:0][1:0]       writeback_opcode;
  (* keep *) logic [SLICES:0][47:0]      writeback_id;
  (* keep *) logic [SLICES:0][511:0]     writeback_data;
  (* keep *) logic [SLICES:0][47:0]      request_id;
  (* keep *) logic [SLICES:0][15:0]      request_context;

  // ENGINE REGISTERS
  logic                          engine_due;
  logic [11:0]                   engine_tag;
  logic [31:0]                   engine_value;
  logic                          lost_valid;
  logic [7:0]                    lost_writes;
  logic                          resent_read;

  // FABRIC STREAM
  logic                          request_push;
  logic [57:0]                   request_push_data;
  logic [REQUEST_ADDRESS_BITS:0] request_core_count;
  logic                          request_pop_fabric;
  logic [57:0]                   request_head;
  logic                          request_fabric_nonempty;
  logic                          writeback_push;
  logic [511:0]                  writeback_push_data;
  logic [6:0]                    writeback_core_count;
  logic                          read_sent;

  // FETCH CONTEXT
  logic [8:0]                    allocate_pointer;
  logic [8:0]                    deliver_pointer;
  logic                          context_busy;
  logic                          context_read;
  logic [7:0]                    context_read_address;
  logic [63:0]                   context_read_data;
  logic                          context_wanted;

  // RESETS
  ete_resets u_resets (
    .clk                  (clk),
    .fclk                 (fclk),
    .rst_n                (rst_n),
    .frst_n               (frst_n),
    .test_mode            (test_mode),
    .core_rst_n           (core_rst_n),
    .fabric_rst_n         (fabric_rst_n),
    .core_crossing_rst_n  (core_crossing_rst_n),
    .fabric_crossing_rst_n(fabric_crossing_rst_n),
    .core_port_rst_n      (core_port_rst_n),
    .fabric_port_rst_n    (fabric_port_rst_n)
  );

  // LOOKUP INPUT AND DECODE
  ete_lookup_in #(
    .WINDOW(WINDOW)
  ) u_lookup_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .test_mode    (test_mode),
    .pu_lk_valid  (pu_lk_valid),
    .pu_lk_cfg    (pu_lk_cfg),
    .pu_lk_id     (pu_lk_id),
    .pu_lk_tag    (pu_lk_tag),
    .pu_lk_ready  (pu_lk_ready),
    .accept_enable(lookup_accept_enable),
    .entry_valid  (entry_valid),
    .entry_older  (entry_older),
    .entry_cfg    (entry_cfg),
    .entry_id     (entry_id),
    .entry_tag    (entry_tag),
    .entry_slice  (entry_slice),
    .entry_to_top (entry_to_top),
    .remove       (remove),
    .slice_spent  (slice_spent)
  );

  // ROUTER
  ete_router #(
    .WINDOW(WINDOW)
  ) u_router (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (core_port_rst_n),
    .test_mode           (test_mode),
    .entry_valid         (entry_valid),
    .entry_older         (entry_older),
    .entry_cfg           (entry_cfg),
    .entry_id            (entry_id),
    .entry_tag           (entry_tag),
    .entry_slice         (entry_slice),
    .entry_to_top        (entry_to_top),
    .remove              (remove),
    .lookup_accept_enable(lookup_accept_enable),
    .slice_spent         (slice_spent),
    .lookup_credit_return(lookup_credit_return),
    .delta_credit_return (delta_credit_return),
    .place_available     (place_available),
    .skip_armed          (skip_armed),
    .dispatch_now        (dispatch_now),
    .bus_valid           (bus_valid),
    .bus_slice           (bus_slice),
    .bus_cfg             (bus_cfg),
    .bus_id              (bus_id),
    .bus_tag             (bus_tag),
    .dispatched          (dispatched),
    .top_valid           (top_valid),
    .top_body            (top_body),
    .top_tag             (top_tag),
    .pu_gd_valid         (pu_gd_valid),
    .pu_gd_id            (pu_gd_id),
    .pu_gd_data          (pu_gd_data),
    .pu_gd_ready         (pu_gd_ready),
    .fill_announce_valid (announce_valid),
    .fill_announce_slice (announce_slice),
    .delta_valid         (delta_valid),
    .delta_slice         (delta_slice),
    .delta_id            (delta_id),
    .delta_data          (delta_data)
  );

  // ENGINE REGISTERS
  ete_engine_registers u_engine_registers (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .packet_valid  (top_valid),
    .packet_body   (top_body),
    .packet_tag    (top_tag),
    .lost_valid    (lost_valid),
    .lost_writes   (lost_writes),
    .resent_read   (resent_read),
    .response_due  (engine_due),
    .response_tag  (engine_tag),
    .response_value(engine_value)
  );

  // SLICE PORTS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_port
    ete_slice_port #(
      .SLICE(slice)
    ) u_port (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .test_mode           (test_mode),
      .slice_rst_n         (slice_rst_n[slice]),
      .lk_valid            (slice_lk_valid[slice]),
      .lk_cfg              (slice_lk_cfg[slice]),
      .lk_id               (slice_lk_id[slice]),
      .lk_tag              (slice_lk_tag[slice]),
      .ri_valid            (slice_ri_valid[slice]),
      .ri_kind             (slice_ri_kind[slice]),
      .ri_meta             (slice_ri_meta[slice]),
      .ri_data             (slice_ri_data[slice]),
      .ri_credit           (slice_ri_credit[slice]),
      .lk_credit           (slice_lk_credit[slice]),
      .ro_valid            (slice_ro_valid[slice]),
      .ro_kind             (slice_ro_kind[slice]),
      .ro_meta             (slice_ro_meta[slice]),
      .ro_data             (slice_ro_data[slice]),
      .ro_rsp_credit       (slice_ro_rsp_credit[slice]),
      .ro_wb_credit        (slice_ro_wb_credit[slice]),
      .rq_valid            (slice_rq_valid[slice]),
      .rq_id               (slice_rq_id[slice]),
      .rq_ctx              (slice_rq_ctx[slice]),
      .rq_credit           (slice_rq_credit[slice]),
      .bus_valid           (bus_valid),
      .bus_slice           (bus_slice),
      .bus_cfg             (bus_cfg),
      .bus_id              (bus_id),
      .bus_tag             (bus_tag),
      .delta_valid         (delta_valid),
      .delta_slice         (delta_slice),
      .delta_id            (delta_id),
      .delta_data          (delta_data),
      .fill_valid          (fill_valid),
      .fill_slice          (fill_slice),
      .fill_context        (fill_context),
      .fill_data           (fill_data),
      .lookup_credit_return(lookup_credit_return[slice]),
      .delta_credit_return (delta_credit_return[slice]),
      .response_in_valid   (response_in_valid[slice]),
      .response_in_kind    (response_in_kind[slice]),
      .response_in_tag     (response_in_tag[slice]),
      .response_in_data    (response_in_data[slice]),
      .response_out_valid  (response_valid[slice]),
      .response_out_kind   (response_kind[slice]),
      .response_out_tag    (response_tag[slice]),
      .response_out_data   (response_data[slice]),
      .staged_pushed       (staged_pushed[slice]),
      .staged_grant        (staged_grant[slice]),
      .writeback_in_opcode (writeback_opcode[slice]),
      .writeback_in_id     (writeback_id[slice]),
      .writeback_in_data   (writeback_data[slice]),
      .writeback_out_opcode(writeback_opcode[slice+1]),
      .writeback_out_id    (writeback_id[slice+1]),
      .writeback_out_data  (writeback_data[slice+1]),
      .request_in_id       (request_id[slice]),
      .request_in_context  (request_context[slice]),
      .request_out_id      (request_id[slice+1]),
      .request_out_context (request_context[slice+1]),
      .writeback_pushed    (writeback_pushed[slice]),
      .request_pushed      (request_pushed[slice]),
      .fetch_grant_load    (fetch_grant_load),
      .fetch_grant_valid   (fetch_grant_valid),
      .fetch_grant_target  (fetch_grant_target),
      .fetch_take          (fetch_take),
      .writeback_placed    (writeback_placed[slice])
    );
  end

  // Response bus: open ends at the two outer ports, and the two halves
  // meet at the merge.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_response_in
    if (slice == 0 || slice == SLICES - 1) begin : g_end
      assign response_in_valid[slice] = 1'b0;
      assign response_in_kind[slice] = '0;
      assign response_in_tag[slice] = '0;
      assign response_in_data[slice] = '0;
    end else if (slice < SLICES / 2) begin : g_west
      assign response_in_valid[slice] = response_valid[slice-1];
      assign response_in_kind[slice] = response_kind[slice-1];
      assign response_in_tag[slice] = response_tag[slice-1];
      assign response_in_data[slice] = response_data[slice-1];
    end else begin : g_east
      assign response_in_valid[slice] = response_valid[slice+1];
      assign response_in_kind[slice] = response_kind[slice+1];
      assign response_in_tag[slice] = response_tag[slice+1];
      assign response_in_data[slice] = response_data[slice+1];
    end
  end

  assign merge_bus_valid = response_valid[SLICES/2-1] | response_valid[SLICES/2];
  assign merge_bus_kind = response_kind[SLICES/2-1] | response_kind[SLICES/2];
  assign merge_bus_tag = response_tag[SLICES/2-1] | response_tag[SLICES/2];
  assign merge_bus_data = response_data[SLICES/2-1] | response_data[SLICES/2];

  // Open ends of the write-back and request buses
  assign writeback_opcode[0] = '0;
  assign writeback_id[0] = '0;
  assign writeback_data[0] = '0;
  assign request_id[0] = '0;
  assign request_context[0] = '0;

  // SLICES
  ete_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .lk_valid     (slice_lk_valid[0]),
    .lk_cfg       (slice_lk_cfg[0]),
    .lk_id        (slice_lk_id[0]),
    .lk_tag       (slice_lk_tag[0]),
    .lk_credit    (slice_lk_credit[0]),
    .ri_valid     (slice_ri_valid[0]),
    .ri_kind      (slice_ri_kind[0]),
    .ri_meta      (slice_ri_meta[0]),
    .ri_data      (slice_ri_data[0]),
    .ri_credit    (slice_ri_credit[0]),
    .ro_valid     (slice_ro_valid[0]),
    .ro_kind      (slice_ro_kind[0]),
    .ro_meta      (slice_ro_meta[0]),
    .ro_data      (slice_ro_data[0]),
    .ro_rsp_credit(slice_ro_rsp_credit[0]),
    .ro_wb_credit (slice_ro_wb_credit[0]),
    .rq_valid     (slice_rq_valid[0]),
    .rq_id        (slice_rq_id[0]),
    .rq_ctx       (slice_rq_ctx[0]),
    .rq_credit    (slice_rq_credit[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ete_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .lk_valid     (slice_lk_valid[1]),
    .lk_cfg       (slice_lk_cfg[1]),
    .lk_id        (slice_lk_id[1]),
    .lk_tag       (slice_lk_tag[1]),
    .lk_credit    (slice_lk_credit[1]),
    .ri_valid     (slice_ri_valid[1]),
    .ri_kind      (slice_ri_kind[1]),
    .ri_meta      (slice_ri_meta[1]),
    .ri_data      (slice_ri_data[1]),
    .ri_credit    (slice_ri_credit[1]),
    .ro_valid     (slice_ro_valid[1]),
    .ro_kind      (slice_ro_kind[1]),
    .ro_meta      (slice_ro_meta[1]),
    .ro_data      (slice_ro_data[1]),
    .ro_rsp_credit(slice_ro_rsp_credit[1]),
    .ro_wb_credit (slice_ro_wb_credit[1]),
    .rq_valid     (slice_rq_valid[1]),
    .rq_id        (slice_rq_id[1]),
    .rq_ctx       (slice_rq_ctx[1]),
    .rq_credit    (slice_rq_credit[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ete_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .lk_valid     (slice_lk_valid[2]),
    .lk_cfg       (slice_lk_cfg[2]),
    .lk_id        (slice_lk_id[2]),
    .lk_tag       (slice_lk_tag[2]),
    .lk_credit    (slice_lk_credit[2]),
    .ri_valid     (slice_ri_valid[2]),
    .ri_kind      (slice_ri_kind[2]),
    .ri_meta      (slice_ri_meta[2]),
    .ri_data      (slice_ri_data[2]),
    .ri_credit    (slice_ri_credit[2]),
    .ro_valid     (slice_ro_valid[2]),
    .ro_kind      (slice_ro_kind[2]),
    .ro_meta      (slice_ro_meta[2]),
    .ro_data      (slice_ro_data[2]),
    .ro_rsp_credit(slice_ro_rsp_credit[2]),
    .ro_wb_credit (slice_ro_wb_credit[2]),
    .rq_valid     (slice_rq_valid[2]),
    .rq_id        (slice_rq_id[2]),
    .rq_ctx       (slice_rq_ctx[2]),
    .rq_credit    (slice_rq_credit[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ete_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .lk_valid     (slice_lk_valid[3]),
    .lk_cfg       (slice_lk_cfg[3]),
    .lk_id        (slice_lk_id[3]),
    .lk_tag       (slice_lk_tag[3]),
    .lk_credit    (slice_lk_credit[3]),
    .ri_valid     (slice_ri_valid[3]),
    .ri_kind      (slice_ri_kind[3]),
    .ri_meta      (slice_ri_meta[3]),
    .ri_data      (slice_ri_data[3]),
    .ri_credit    (slice_ri_credit[3]),
    .ro_valid     (slice_ro_valid[3]),
    .ro_kind      (slice_ro_kind[3]),
    .ro_meta      (slice_ro_meta[3]),
    .ro_data      (slice_ro_data[3]),
    .ro_rsp_credit(slice_ro_rsp_credit[3]),
    .ro_wb_credit (slice_ro_wb_credit[3]),
    .rq_valid     (slice_rq_valid[3]),
    .rq_id        (slice_rq_id[3]),
    .rq_ctx       (slice_rq_ctx[3]),
    .rq_credit    (slice_rq_credit[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // RESPONSE MERGE
  ete_response_merge u_response_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_rst_n),
    .test_mode      (test_mode),
    .dispatched     (dispatched),
    .top_valid      (top_valid),
    .dispatch_now   (dispatch_now),
    .place_available(place_available),
    .skip_armed     (skip_armed),
    .bus_valid      (merge_bus_valid),
    .bus_kind       (merge_bus_kind),
    .bus_tag        (merge_bus_tag),
    .bus_data       (merge_bus_data),
    .engine_due     (engine_due),
    .engine_tag     (engine_tag),
    .engine_value   (engine_value),
    .staged_pushed  (staged_pushed),
    .staged_grant   (staged_grant),
    .cold_arrived   (cold_arrived),
    .cold_grant     (cold_grant),
    .cold_tag       (fill_context[11:0]),
    .cold_data      (fill_data),
    .pu_rsp_valid   (pu_rsp_valid),
    .pu_rsp_kind    (pu_rsp_kind),
    .pu_rsp_tag     (pu_rsp_tag),
    .pu_rsp_data    (pu_rsp_data),
    .pu_rsp_ready   (pu_rsp_ready)
  );

  // FETCH
  ete_fetch #(
    .REQUEST_DEPTH(1 << REQUEST_ADDRESS_BITS)
  ) u_fetch (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .core_crossing_rst_n (core_crossing_rst_n[0]),
    .test_mode           (test_mode),
    .request_pushed      (request_pushed),
    .writeback_pushed    (writeback_pushed),
    .grant_load          (fetch_grant_load),
    .grant_valid         (fetch_grant_valid),
    .grant_target        (fetch_grant_target),
    .take                (fetch_take),
    .writeback_placed    (writeback_placed),
    .request_id          (request_id[SLICES]),
    .request_context     (request_context[SLICES]),
    .writeback_opcode    (writeback_opcode[SLICES]),
    .writeback_id        (writeback_id[SLICES]),
    .writeback_data      (writeback_data[SLICES]),
    .request_push        (request_push),
    .request_push_data   (request_push_data),
    .request_fifo_count  (request_core_count),
    .writeback_push      (writeback_push),
    .writeback_push_data (writeback_push_data),
    .writeback_fifo_count(writeback_core_count),
    .deliver_pointer     (deliver_pointer),
    .allocate_pointer    (allocate_pointer),
    .context_busy        (context_busy),
    .context_read        (context_read),
    .context_read_address(context_read_address),
    .context_read_data   (context_read_data),
    .context_wanted      (context_wanted),
    .resent_read         (resent_read)
  );

  // REQUEST FIFO
  ete_request_fifo #(
    .WIDTH       (58),
    .ADDRESS_BITS(REQUEST_ADDRESS_BITS)
  ) u_request_fifo (
    .clk                  (clk),
    .core_crossing_rst_n  (core_crossing_rst_n[1]),
    .test_mode            (test_mode),
    .push                 (request_push),
    .push_data            (request_push_data),
    .core_count           (request_core_count),
    .fclk                 (fclk),
    .fabric_crossing_rst_n(fabric_crossing_rst_n[0]),
    .pop                  (request_pop_fabric),
    .head                 (request_head),
    .fabric_nonempty      (request_fabric_nonempty)
  );

  // WRITE-BACK FIFO AND FABRIC SEND
  ete_writeback u_writeback (
    .clk                  (clk),
    .core_crossing_rst_n  (core_crossing_rst_n[2]),
    .test_mode            (test_mode),
    .push                 (writeback_push),
    .push_data            (writeback_push_data),
    .core_count           (writeback_core_count),
    .lost_valid           (lost_valid),
    .lost_writes          (lost_writes),
    .request_head         (request_head),
    .request_nonempty     (request_fabric_nonempty),
    .request_pop          (request_pop_fabric),
    .fclk                 (fclk),
    .fabric_rst_n         (fabric_rst_n),
    .fabric_crossing_rst_n(fabric_crossing_rst_n[1]),
    .fabric_port_rst_n    (fabric_port_rst_n),
    .fab_req_valid        (fab_req_valid),
    .fab_req_data         (fab_req_data),
    .fab_req_credit       (fab_req_credit),
    .fab_wb_valid         (fab_wb_valid),
    .fab_wb_data          (fab_wb_data),
    .fab_wb_credit        (fab_wb_credit),
    .read_sent            (read_sent)
  );

  // FILL
  ete_fill u_fill (
    .fclk                 (fclk),
    .fabric_rst_n         (fabric_rst_n),
    .fabric_crossing_rst_n(fabric_crossing_rst_n[2]),
    .fabric_port_rst_n    (fabric_port_rst_n),
    .fab_fill_valid       (fab_fill_valid),
    .fab_fill_data        (fab_fill_data),
    .fab_fill_credit      (fab_fill_credit),
    .read_sent            (read_sent),
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .core_crossing_rst_n  (core_crossing_rst_n[3]),
    .test_mode            (test_mode),
    .allocate_pointer     (allocate_pointer),
    .deliver_pointer      (deliver_pointer),
    .context_busy         (context_busy),
    .context_read         (context_read),
    .context_read_address (context_read_address),
    .context_read_data    (context_read_data),
    .context_wanted       (context_wanted),
    .fill_valid           (fill_valid),
    .fill_slice           (fill_slice),
    .fill_context         (fill_context),
    .fill_data            (fill_data),
    .announce_valid       (announce_valid),
    .announce_slice       (announce_slice),
    .cold_arrived         (cold_arrived),
    .cold_grant           (cold_grant)
  );

endmodule
