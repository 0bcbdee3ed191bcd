// One slice of the engine: a quarter of the hashed row space, hardened and placed four times.
module ete_slice
  import ete_pkg::*;
  import ete_slice_pkg::*;
#(
  parameter int LANES = ete_pkg::DEFAULT_LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // LOOKUP
  input  logic                         lk_valid,
  input  logic                         lk_cfg,
  input  logic [47:0]                  lk_id,
  input  logic [11:0]                  lk_tag,
  output logic                         lk_credit,

  // INPUT ROW
  input  logic                         ri_valid,
  input  logic [1:0]                   ri_kind,
  input  logic [47:0]                  ri_meta,
  input  logic [511:0]                 ri_data,
  output logic                         ri_credit,

  // OUTPUT ROW
  output logic                         ro_valid,
  output logic [1:0]                   ro_kind,
  output logic [63:0]                  ro_meta,
  output logic [511:0]                 ro_data,
  input  logic                         ro_rsp_credit,
  input  logic                         ro_wb_credit,

  // FETCH REQUEST
  output logic                         rq_valid,
  output logic [47:0]                  rq_id,
  output logic [15:0]                  rq_ctx,
  input  logic                         rq_credit,

  // TEST
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // RESET
  // The reset is registered at the pin and once more for its fan-out.
  logic reset_pin;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
    reset_n <= reset_pin;
  end

  // INPUT REGISTERS
  logic         lk_valid_q;
  logic         lk_cfg_q;
  logic [47:0]  lk_id_q;
  logic [47:0]  lk_set_id_q;
  logic [47:0]  lk_sketch_id_q;
  logic [11:0]  lk_tag_q;
  logic         ri_valid_q;
  logic [1:0]   ri_kind_q;
  logic [47:0]  ri_meta_q;
  logic [511:0] ri_data_q;
  logic         rsp_credit_q;
  logic         wb_credit_q;
  logic         rq_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk_valid_q <= 1'b0;
      ri_valid_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      wb_credit_q <= 1'b0;
      rq_credit_q <= 1'b0;
    end else begin
      lk_valid_q <= lk_valid;
      ri_valid_q <= ri_valid;
      rsp_credit_q <= ro_rsp_credit;
      wb_credit_q <= ro_wb_credit;
      rq_credit_q <= rq_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      lk_cfg_q <= lk_cfg;
      lk_id_q <= lk_id;
      lk_set_id_q <= lk_id;
      lk_sketch_id_q <= lk_id;
      lk_tag_q <= lk_tag;
    end
  end

  logic ri_clk;

  ete_clock_gate u_ri_gate (
    .clk      (clk),
    .enable   (ri_valid),
    .test_mode(test_mode),
    .gated_clk(ri_clk)
  );

  always_ff @(posedge ri_clk) begin
    ri_kind_q <= ri_kind;
    ri_meta_q <= ri_meta;
    ri_data_q <= ri_data;
  end

  // LOOKUP PIPELINE
  // Stage n registers load n edges after the input register.
  logic        lookup_read;
  logic [6:0]  lookup_set;
  logic [9:0]  lookup_index [4];

  assign lookup_read = lk_valid_q && !lk_cfg_q;

  // The ID is registered three times: for the set hash into the slot-map
  // address, for the sketch hash, and for everything else.
  ete_hash u_hash (
    .set_id   (lk_set_id_q),
    .sketch_id(lk_sketch_id_q),
    .set      (lookup_set),
    .index    (lookup_index)
  );

  logic        s1_valid;
  logic        s1_cfg;
  logic [47:0] s1_id;
  logic [11:0] s1_tag;
  logic [6:0]  s1_set;
  logic        s2_valid;
  logic        s2_cfg;
  logic [47:0] s2_id;
  logic [11:0] s2_tag;
  logic [6:0]  s2_set;
  logic        s3_valid;
  logic        s3_cfg;
  logic        s3_hit;
  logic        s3_override;
  logic [1:0]  s3_way;
  logic [47:0] s3_id;
  logic [11:0] s3_tag;
  logic [6:0]  s3_set;
  logic        s4_valid;
  logic        s4_cfg;
  logic        s4_hit;
  logic [11:0] s4_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= lk_valid_q;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Hit decision, cycle of the hot-store address
  logic [3:0]  slot_hit;
  logic [3:0]  hot_reserved;
  logic        hot_override;
  logic [1:0]  hot_override_way;
  logic [3:0]  usable_hit;
  logic        hit;
  logic [1:0]  hit_way;

  assign usable_hit = slot_hit & ~hot_reserved;
  assign hit = !s2_cfg && (hot_override || usable_hit != '0);

  always_comb begin
    hit_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (usable_hit[way]) begin
        hit_way = 2'(way);
      end
    end
    if (hot_override) begin
      hit_way = hot_override_way;
    end
  end

  always_ff @(posedge clk) begin
    s1_cfg <= lk_cfg_q;
    s1_id <= lk_id_q;
    s1_tag <= lk_tag_q;
    s1_set <= lookup_set;
    s2_cfg <= s1_cfg;
    s2_id <= s1_id;
    s2_tag <= s1_tag;
    s2_set <= s1_set;
    s3_cfg <= s2_cfg;
    s3_hit <= hit;
    s3_override <= hot_override;
    s3_way <= hit_way;
    s3_id <= s2_id;
    s3_tag <= s2_tag;
    s3_set <= s2_set;
    s4_cfg <= s3_cfg;
    s4_hit <= s3_hit;
    s4_tag <= s3_tag;
  end

  logic        hot_read_valid;
  logic [8:0]  hot_read_location;

  assign hot_read_valid = s2_valid && hit;
  assign hot_read_location = {s2_set[0], s2_set[6:1], hit_way};

  // Queue stage: count update of a hit, or the miss into the tracker
  logic [15:0] estimate;
  logic        count_push;
  logic [63:0] count_data;
  logic        miss_valid;
  logic [2:0]  coming_valid;
  logic [6:0]  coming_set [3];

  assign count_push = s3_valid && !s3_cfg && s3_hit && !s3_override;
  assign count_data = {1'b1, 6'd0, s3_id[47:7], estimate};
  assign miss_valid = s3_valid && !s3_cfg && !s3_hit;
  assign coming_valid[0] = s2_valid && !s2_cfg && !hit;
  assign coming_valid[1] = miss_valid;
  assign coming_set[0] = s2_set;
  assign coming_set[1] = s3_set;
  assign coming_valid[2] = s1_valid && !s1_cfg;
  assign coming_set[2] = s1_set;

  // CONFIGURATION
  logic        promote_enable;
  logic        age_enable;
  logic [4:0]  age_shift;
  logic [31:0] packet_value;
  logic        installed;
  logic        abandoned;

  ete_config u_config (
    .clk           (clk),
    .rst_n         (reset_n),
    .packet_valid  (s3_valid && s3_cfg),
    .packet_body   (s3_id),
    .response_value(packet_value),
    .installed     (installed),
    .abandoned     (abandoned),
    .promote_enable(promote_enable),
    .age_enable    (age_enable),
    .age_shift     (age_shift)
  );

  // SKETCH
  logic sketch_sweep_start;
  logic sketch_sweep_mode;
  logic sketch_busy;

  ete_sketch u_sketch (
    .clk         (clk),
    .rst_n       (reset_n),
    .lookup_valid(lookup_read),
    .index       (lookup_index),
    .estimate    (estimate),
    .sweep_start (sketch_sweep_start),
    .sweep_mode  (sketch_sweep_mode),
    .sweep_busy  (sketch_busy)
  );

  // SLOT MAP
  logic        resolve_request;
  logic [6:0]  resolve_set;
  logic [40:0] resolve_stored;
  logic        resolve_grant;
  logic        resolve_data_valid;
  logic [3:0]  resolve_hit;
  logic [3:0]  way_valid;
  logic [15:0] way_count [4];
  logic [40:0] way_id [4];
  logic        queue_push;
  logic [6:0]  queue_set;
  logic [1:0]  queue_way;
  logic [63:0] queue_data;
  logic [2:0]  queue_index;
  logic        push_blocked;
  logic        head_entry_valid;
  logic [6:0]  head_entry_set;
  logic [2:0]  head_entry_index;
  logic        head_hold;
  logic        entry_written;
  logic [2:0]  entry_written_index;
  logic        reserve_entry;
  logic [3:0]  queue_space;
  logic        lookup_credit_send;
  logic        clear_start;
  logic        age_start;
  logic        slotmap_busy;

  ete_slotmap u_slotmap (
    .clk                (clk),
    .rst_n              (reset_n),
    .lookup_read        (lookup_read),
    .lookup_set         (lookup_set),
    .lookup_stored      (lk_id_q[47:7]),
    .lookup_hit         (slot_hit),
    .resolve_request    (resolve_request),
    .resolve_set        (resolve_set),
    .resolve_stored     (resolve_stored),
    .resolve_grant      (resolve_grant),
    .resolve_data_valid (resolve_data_valid),
    .resolve_hit        (resolve_hit),
    .way_valid          (way_valid),
    .way_count          (way_count),
    .way_id             (way_id),
    .count_push         (count_push),
    .count_set          (s3_set),
    .count_way          (s3_way),
    .count_data         (count_data),
    .entry_push         (queue_push),
    .entry_set          (queue_set),
    .entry_way          (queue_way),
    .entry_data         (queue_data),
    .entry_index        (queue_index),
    .push_blocked       (push_blocked),
    .head_entry_valid   (head_entry_valid),
    .head_entry_set     (head_entry_set),
    .head_entry_index   (head_entry_index),
    .head_hold          (head_hold),
    .entry_written      (entry_written),
    .entry_written_index(entry_written_index),
    .reserve_lookup     (lookup_credit_send),
    .reserve_entry      (reserve_entry),
    .release_lookup     (s3_valid),
    .queue_space        (queue_space),
    .clear_start        (clear_start),
    .age_start          (age_start),
    .sweep_busy         (slotmap_busy)
  );

  // LANES, HOT STORE AND STAGING
  logic         lane_issue_valid;
  logic         lane_issue_copy;
  logic [1:0]   lane_issue_source;
  logic         lane_issue_dest_hot;
  logic [8:0]   lane_issue_location;
  logic [2:0]   lane_issue_entry;
  logic         lane_issue_delta_valid;
  logic [511:0] lane_issue_delta;
  logic         lane_check_hot;
  logic [8:0]   lane_check_location;
  logic [2:0]   lane_check_entry;
  logic         check_blocked;
  logic         check_forward;
  logic         lane_ready_read;
  logic         lane_previous_hot_dest;
  logic         lane_previous_bank;
  logic         lane_idle;
  logic         lane_writes_pending;
  logic [ENTRIES-1:0] lane_staging_busy;
  logic [511:0] hot_operand;
  logic [2:0]   staging_read_entry;
  logic [511:0] staging_read_data;
  logic         hot_write_valid;
  logic [8:0]   hot_write_location;
  logic         hot_write_copy;
  logic [2:0]   hot_write_entry;
  logic         staging_write_valid;
  logic [2:0]   staging_write_entry;
  logic         staging_write_copy;
  logic [511:0] lane_write_data;
  logic         retry_valid;
  logic [8:0]   retry_location;
  logic         retry_copy;

  ete_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk                (clk),
    .rst_n              (reset_n),
    .issue_valid        (lane_issue_valid),
    .issue_copy         (lane_issue_copy),
    .issue_source       (lane_issue_source),
    .issue_dest_hot     (lane_issue_dest_hot),
    .issue_location     (lane_issue_location),
    .issue_entry        (lane_issue_entry),
    .issue_delta_valid  (lane_issue_delta_valid),
    .issue_delta        (lane_issue_delta),
    .hot_read_data      (hot_operand),
    .staging_read_entry (staging_read_entry),
    .staging_read_data  (staging_read_data),
    .hot_write_valid    (hot_write_valid),
    .hot_write_location (hot_write_location),
    .hot_write_copy     (hot_write_copy),
    .hot_write_entry    (hot_write_entry),
    .staging_write_valid(staging_write_valid),
    .staging_write_entry(staging_write_entry),
    .staging_write_copy (staging_write_copy),
    .write_data         (lane_write_data),
    .check_hot          (lane_check_hot),
    .check_location     (lane_check_location),
    .check_entry        (lane_check_entry),
    .check_blocked      (check_blocked),
    .check_forward      (check_forward),
    .retry_valid        (retry_valid),
    .retry_location     (retry_location),
    .retry_copy         (retry_copy),
    .ready_read         (lane_ready_read),
    .previous_hot_dest  (lane_previous_hot_dest),
    .previous_bank      (lane_previous_bank),
    .idle               (lane_idle),
    .writes_pending     (lane_writes_pending),
    .staging_busy       (lane_staging_busy)
  );

  logic         op_read_valid;
  logic [8:0]   op_read_location;
  logic [511:0] hot_data;
  logic         copy_done;
  logic [2:0]   copy_done_entry;
  logic [1:0]   bank_read_free;

  ete_hotstore u_hotstore (
    .clk              (clk),
    .rst_n            (reset_n),
    .hot_read_valid   (hot_read_valid),
    .hot_read_location(hot_read_location),
    .hot_data         (hot_data),
    .op_read_valid    (op_read_valid),
    .op_read_location (op_read_location),
    .op_read_data     (hot_operand),
    .write_valid      (hot_write_valid),
    .write_location   (hot_write_location),
    .write_copy       (hot_write_copy),
    .write_entry      (hot_write_entry),
    .write_data       (lane_write_data),
    .copy_done        (copy_done),
    .copy_done_entry  (copy_done_entry),
    .bank_read_free   (bank_read_free),
    .retry_valid      (retry_valid),
    .retry_location   (retry_location),
    .retry_copy       (retry_copy)
  );

  logic         fill_valid;
  logic [2:0]   fill_entry;
  logic [2:0]   out_entry;
  logic [511:0] staging_out_data;

  ete_staging u_staging (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_data (ri_data_q),
    .lane_valid(staging_write_valid),
    .lane_entry(staging_write_entry),
    .lane_data (lane_write_data),
    .read_entry(staging_read_entry),
    .read_data (staging_read_data),
    .out_entry (out_entry),
    .out_data  (staging_out_data)
  );

  // TRACKER
  logic         staged_request;
  logic [11:0]  staged_tag;
  logic         staged_take;
  logic         write_request;
  logic         write_accumulate;
  logic [47:0]  write_id;
  logic         write_take;
  logic         write_placed;
  logic [511:0] delta_data;
  logic [1:0]   lookups_done;
  logic [1:0]   deltas_done;
  logic         deltas_held;
  logic         lookups_undecided;

  ete_tracker u_tracker (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .promote_enable          (promote_enable),
    .check_id                (lk_id_q),
    .check_set               (lookup_set),
    .hot_reserved            (hot_reserved),
    .hot_override            (hot_override),
    .hot_override_way        (hot_override_way),
    .miss_valid              (miss_valid),
    .miss_id                 (s3_id),
    .miss_tag                (s3_tag),
    .miss_set                (s3_set),
    .miss_estimate           (estimate),
    .coming_valid            (coming_valid),
    .coming_set              (coming_set),
    .resolve_request         (resolve_request),
    .resolve_set             (resolve_set),
    .resolve_stored          (resolve_stored),
    .resolve_grant           (resolve_grant),
    .resolve_data_valid      (resolve_data_valid),
    .resolve_hit             (resolve_hit),
    .way_valid               (way_valid),
    .way_count               (way_count),
    .way_id                  (way_id),
    .queue_push              (queue_push),
    .queue_set               (queue_set),
    .queue_way               (queue_way),
    .queue_data              (queue_data),
    .queue_index             (queue_index),
    .push_blocked            (push_blocked),
    .count_push_now          (count_push),
    .head_entry_valid        (head_entry_valid),
    .head_entry_set          (head_entry_set),
    .head_entry_index        (head_entry_index),
    .head_hold               (head_hold),
    .entry_written           (entry_written),
    .entry_written_index     (entry_written_index),
    .reserve_entry           (reserve_entry),
    .queue_space             (queue_space),
    .ri_valid                (ri_valid_q),
    .ri_kind                 (ri_kind_q),
    .ri_meta                 (ri_meta_q),
    .ri_data                 (ri_data_q),
    .lane_issue_valid        (lane_issue_valid),
    .lane_issue_copy         (lane_issue_copy),
    .lane_issue_source       (lane_issue_source),
    .lane_issue_dest_hot     (lane_issue_dest_hot),
    .lane_issue_location     (lane_issue_location),
    .lane_issue_entry        (lane_issue_entry),
    .lane_issue_delta_valid  (lane_issue_delta_valid),
    .lane_issue_delta        (lane_issue_delta),
    .lane_check_hot          (lane_check_hot),
    .lane_check_location     (lane_check_location),
    .lane_check_entry        (lane_check_entry),
    .lane_check_blocked      (check_blocked),
    .lane_check_forward      (check_forward),
    .lane_ready_read         (lane_ready_read),
    .lane_previous_hot_dest  (lane_previous_hot_dest),
    .lane_previous_bank      (lane_previous_bank),
    .lane_idle               (lane_idle),
    .lane_staging_busy       (lane_staging_busy),
    .lane_staging_write_valid(staging_write_valid),
    .lane_staging_write_copy (staging_write_copy),
    .lane_staging_write_entry(staging_write_entry),
    .op_read_valid           (op_read_valid),
    .op_read_location        (op_read_location),
    .bank_read_free          (bank_read_free),
    .copy_done               (copy_done),
    .copy_done_entry         (copy_done_entry),
    .fill_valid              (fill_valid),
    .fill_entry              (fill_entry),
    .out_entry               (out_entry),
    .staged_request          (staged_request),
    .staged_tag              (staged_tag),
    .staged_take             (staged_take),
    .write_request           (write_request),
    .write_accumulate        (write_accumulate),
    .write_id                (write_id),
    .write_take              (write_take),
    .write_placed            (write_placed),
    .delta_data              (delta_data),
    .rq_credit               (rq_credit_q),
    .rq_valid                (rq_valid),
    .rq_id                   (rq_id),
    .rq_ctx                  (rq_ctx),
    .age_start               (age_start),
    .lookups_undecided       (lookups_undecided),
    .lookups_done            (lookups_done),
    .deltas_done             (deltas_done),
    .deltas_held             (deltas_held),
    .installed               (installed),
    .abandoned               (abandoned)
  );

  // OUTPUT ROW
  ete_rowout u_rowout (
    .clk             (clk),
    .rst_n           (reset_n),
    .hot_valid       (s4_valid && (s4_cfg || s4_hit)),
    .hot_packet      (s4_cfg),
    .hot_tag         (s4_tag),
    .hot_data        (hot_data),
    .packet_data     (packet_value),
    .staged_request  (staged_request),
    .staged_tag      (staged_tag),
    .staged_take     (staged_take),
    .write_request   (write_request),
    .write_accumulate(write_accumulate),
    .write_id        (write_id),
    .write_take      (write_take),
    .write_placed    (write_placed),
    .staging_data    (staging_out_data),
    .delta_data      (delta_data),
    .rsp_credit      (rsp_credit_q),
    .wb_credit       (wb_credit_q),
    .ro_valid        (ro_valid),
    .ro_kind         (ro_kind),
    .ro_meta         (ro_meta),
    .ro_data         (ro_data)
  );

  // CLEAR AFTER RESET
  logic clear_issued;
  logic cleared;
  logic sweeping;

  assign sweeping = sketch_busy || slotmap_busy;
  assign clear_start = !clear_issued;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_issued <= 1'b0;
      cleared <= 1'b0;
    end else begin
      clear_issued <= 1'b1;
      if (clear_issued && !sweeping) begin
        cleared <= 1'b1;
      end
    end
  end

  // AGEING
  // Credits stop once the credits out would carry the count past the ageing
  // point, so the last lookup before it finds the pipeline otherwise empty.
  // The ageing also waits until every miss in the wait table is decided, so
  // that each is decided on its estimate and the slot-map counts from before
  // the halving.
  logic [24:0] taken;
  logic [CREDIT_BITS-1:0] credits_out;
  logic [24:0] age_limit;
  logic        age_due;
  logic        age_withhold;
  logic        pipeline_empty;

  assign age_limit = 25'd1 << age_shift;
  assign age_due = age_enable && taken >= age_limit;
  assign age_withhold = age_enable && taken + 25'(credits_out) >= age_limit;
  assign pipeline_empty = !lk_valid_q && !s1_valid && !s2_valid && !s3_valid && !s4_valid;
  assign age_start = age_due && credits_out == '0 && pipeline_empty && !lookups_undecided && cleared && !sweeping;
  assign sketch_sweep_start = clear_start || age_start;
  assign sketch_sweep_mode = age_start ? SWEEP_AGE : SWEEP_CLEAR;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= '0;
      credits_out <= '0;
    end else begin
      if (age_start) begin
        taken <= '0;
      end else if (lookup_read && taken != '1) begin
        taken <= taken + 25'd1;
      end
      credits_out <= credits_out + CREDIT_BITS'(lookup_credit_send) - CREDIT_BITS'(lk_valid_q);
    end
  end

  // CREDITS
  // Every lookup credit holds a reserved place in the slot-map write queue.
  // A hit or packet gives its credit back in the cycle of the hit decision,
  // since it will never need a place in the wait table. A miss gives it back
  // when it leaves the wait table.
  logic [CREDIT_BITS-1:0] lookup_owed;
  logic [CREDIT_BITS-1:0] lookup_available;
  logic [CREDIT_BITS-1:0] delta_owed;
  logic       delta_credit_send;

  assign lookup_available = lookup_owed + CREDIT_BITS'(s2_valid && (s2_cfg || hit));
  assign lookup_credit_send = cleared && !sweeping && !age_withhold && lookup_available != '0 && queue_space != '0;
  // A delta credit is owed from the issue of its lane op, but the last one
  // that the slice holds waits until every lane write has landed. With all
  // credits at the router, every delta is then applied or placed, which is
  // what the router's fence counts on.
  assign delta_credit_send = cleared && delta_owed != '0
                             && (delta_owed != CREDIT_BITS'(1) || deltas_held || !lane_writes_pending);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_owed <= CREDIT_BITS'(LOOKUP_CREDITS);
      delta_owed <= CREDIT_BITS'(DELTA_CREDITS);
      lk_credit <= 1'b0;
      ri_credit <= 1'b0;
    end else begin
      lookup_owed <= lookup_available + CREDIT_BITS'(lookups_done) - CREDIT_BITS'(lookup_credit_send);
      delta_owed <= delta_owed + CREDIT_BITS'(deltas_done) - CREDIT_BITS'(delta_credit_send);
      lk_credit <= lookup_credit_send;
      ri_credit <= delta_credit_send;
    end
  end

  // CHECKS
  // Delta credits outside the slice, counted at its pins
  logic [CREDIT_BITS-1:0] delta_credits_out;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delta_credits_out <= '0;
    end else begin
      delta_credits_out <= delta_credits_out + CREDIT_BITS'(ri_credit) - CREDIT_BITS'(ri_valid_q && ri_kind_q == RI_DELTA);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(delta_credits_out == CREDIT_BITS'(DELTA_CREDITS) && lane_writes_pending));
      assert (!(lk_valid_q && s1_valid));
      assert (!(lk_valid_q && credits_out == '0));
      assert (!(lk_valid_q && !cleared));
      assert (!(ri_valid_q && ri_kind_q == RI_DELTA && !cleared));
    end
  end

endmodule
