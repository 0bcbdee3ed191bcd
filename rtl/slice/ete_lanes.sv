// Accumulate lanes: add a delta row into a hot or staged row in 32/LANES beats, and copy rows for the tracker.
module ete_lanes
  import ete_slice_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // ISSUE
  input  logic                    issue_valid,
  input  logic                    issue_copy,
  input  logic [1:0]              issue_source,
  input  logic                    issue_dest_hot,
  input  logic [8:0]              issue_location,      // hot-store bank and row
  input  logic [2:0]              issue_entry,         // staging entry
  input  logic                    issue_delta_valid,   // the next delta op waits with its delta
  input  logic [511:0]            issue_delta,

  // OPERAND READS, THE CYCLE AFTER THE ISSUE
  input  logic [511:0]            hot_read_data,
  output logic [2:0]              staging_read_entry,
  input  logic [511:0]            staging_read_data,

  // WRITES
  output logic                    hot_write_valid,
  output logic [8:0]              hot_write_location,
  output logic                    hot_write_copy,
  output logic [2:0]              hot_write_entry,
  output logic                    staging_write_valid,
  output logic [2:0]              staging_write_entry,
  output logic                    staging_write_copy,
  output logic [511:0]            write_data,

  // HAZARD CHECK OF THE NEXT DELTA OP
  input  logic                    check_hot,
  input  logic [8:0]              check_location,
  input  logic [2:0]              check_entry,
  output logic                    check_blocked,
  output logic                    check_forward,
  input  logic                    retry_valid,
  input  logic [8:0]              retry_location,
  input  logic                    retry_copy,
  output logic                    ready_read,
  output logic                    previous_hot_dest,   // an op with a hot destination issued last cycle
  output logic                    previous_bank,
  output logic                    idle,
  output logic                    writes_pending,      // a delta op has issued and its write has not landed
  output logic [ENTRIES-1:0]      staging_busy
);

  localparam int BEATS = 32 / LANES;
  localparam int FLIGHT = 6 + BEATS;
  localparam int BEAT_BITS = 2;                  // up to four beats at 8 lanes

  // OPS IN FLIGHT, ONE STAGE PER CYCLE FROM ISSUE TO WRITE
  logic       flight_valid [FLIGHT];
  logic       flight_hot [FLIGHT];
  logic [8:0] flight_location [FLIGHT];
  logic [2:0] flight_entry [FLIGHT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < FLIGHT; stage++) begin
        flight_valid[stage] <= 1'b0;
      end
    end else begin
      flight_valid[0] <= issue_valid & ~issue_copy;
      for (int stage = 1; stage < FLIGHT; stage++) begin
        flight_valid[stage] <= flight_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_hot[0] <= issue_dest_hot;
    flight_location[0] <= issue_location;
    flight_entry[0] <= issue_entry;
    for (int stage = 1; stage < FLIGHT; stage++) begin
      flight_hot[stage] <= flight_hot[stage-1];
      flight_location[stage] <= flight_location[stage-1];
      flight_entry[stage] <= flight_entry[stage-1];
    end
  end

  // LAST LANE OP, FOR FORWARDING
  logic       last_valid;
  logic       last_hot;
  logic [8:0] last_location;
  logic [2:0] last_entry;
  logic [2:0] since_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      since_issue <= 3'd7;
    end else if (issue_valid) begin
      last_valid <= ~issue_copy;
      since_issue <= 3'd1;
    end else if (since_issue != 3'd7) begin
      since_issue <= since_issue + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      last_hot <= issue_dest_hot;
      last_location <= issue_location;
      last_entry <= issue_entry;
    end
  end

  // READ STAGE
  logic       read_valid;
  logic       read_copy;
  logic [1:0] read_source;
  logic       read_hot;
  logic [8:0] read_location;
  logic [2:0] read_entry;
  logic       check_bypass;                // the checked op would take the adder outputs
  logic       read_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  // A forwarded op is always the checked op of its issue cycle, so the check
  // also tells whether it takes the adder outputs or the result row.
  always_ff @(posedge clk) begin
    read_bypass <= check_bypass;
    read_copy <= issue_copy;
    read_source <= issue_source;
    read_hot <= issue_dest_hot;
    read_location <= issue_location;
    read_entry <= issue_entry;
  end

  assign staging_read_entry = read_entry;

  logic [511:0] read_data;

  assign read_data = read_source == SOURCE_STAGING ? staging_read_data : hot_read_data;

  // OPERANDS
  logic [511:0] delta;
  logic [511:0] row;
  logic [511:0] result;

  // The delta moves with its op through the read stage, because the next op
  // may issue while the last beat of this one is still in the adders. It is
  // taken whenever an op waits, which spares the issue decision its fan-out.
  logic [511:0] read_delta;

  always_ff @(posedge clk) begin
    if (issue_delta_valid) begin
      read_delta <= issue_delta;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !read_copy) begin
      delta <= read_delta;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !read_copy && read_source != SOURCE_FORWARD) begin
      row <= read_data;
    end
  end

  // BEATS
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat;
  logic [LANES-1:0]     beat_forward;          // one copy per lane, for its fan-out
  logic [LANES-1:0]     beat_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat <= '0;
      beat_forward <= '0;
      beat_bypass <= '0;
    end else if (read_valid && !read_copy) begin
      beat_valid <= 1'b1;
      beat <= '0;
      beat_forward <= {LANES{read_source == SOURCE_FORWARD && !read_bypass}};
      beat_bypass <= {LANES{read_source == SOURCE_FORWARD && read_bypass}};
    end else if (beat_valid && beat == BEAT_BITS'(BEATS - 1)) begin
      beat_valid <= 1'b0;
    end else if (beat_valid) begin
      beat <= beat + 1'b1;
    end
  end

  // One copy of the beat for each lane, for its fan-out
  logic [BEAT_BITS-1:0] lane_beat [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_valid && !read_copy) begin
        lane_beat[lane] <= '0;
      end else if (beat_valid && lane_beat[lane] != BEAT_BITS'(BEATS - 1)) begin
        lane_beat[lane] <= lane_beat[lane] + 1'b1;
      end
    end
  end

  // ADDERS
  logic [15:0] sums [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] operand_row;
    logic [15:0] operand_delta;
    int          element;

    assign element = int'(lane_beat[lane]) * LANES + lane;
    assign operand_row = beat_bypass[lane]  ? sums[lane]
                       : beat_forward[lane] ? result[element*16 +: 16]
                                            : row[element*16 +: 16];
    assign operand_delta = delta[element*16 +: 16];

    ete_bf16_add u_add (
      .clk       (clk),
      .operand_a (operand_row),
      .operand_b (operand_delta),
      .sum       (sums[lane])
    );
  end

  // RESULT ROW
  logic                 land_valid [4];
  logic [BEAT_BITS-1:0] land_beat [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        land_valid[stage] <= 1'b0;
      end
    end else begin
      land_valid[0] <= beat_valid;
      for (int stage = 1; stage < 4; stage++) begin
        land_valid[stage] <= land_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    land_beat[0] <= beat;
    for (int stage = 1; stage < 4; stage++) begin
      land_beat[stage] <= land_beat[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_copy) begin
      result <= read_data;
    end else if (land_valid[3]) begin
      // Each element is written on a compare of the beat, so every select has a constant
      // base. A variable-base write comes out of Yosys as a select with a negative base,
      // which is read as a zero base by Verilator.
      for (int element = 0; element < 32; element++) begin
        if (land_beat[3] == BEAT_BITS'(element / LANES)) begin
          result[element*16 +: 16] <= sums[element % LANES];
        end
      end
    end
  end

  // COPY WRITE STAGE
  logic       copy_valid;
  logic       copy_hot;
  logic [8:0] copy_location;
  logic [2:0] copy_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= read_valid & read_copy;
    end
  end

  always_ff @(posedge clk) begin
    copy_hot <= read_hot;
    copy_location <= read_location;
    copy_entry <= read_entry;
  end

  // WRITES
  logic write_lane;

  assign write_lane = flight_valid[FLIGHT-1];
  assign hot_write_valid = (write_lane & flight_hot[FLIGHT-1]) | (copy_valid & copy_hot);
  assign hot_write_location = copy_valid ? copy_location : flight_location[FLIGHT-1];
  assign hot_write_copy = copy_valid;
  assign hot_write_entry = copy_valid ? copy_entry : flight_entry[FLIGHT-1];
  assign staging_write_valid = (write_lane & ~flight_hot[FLIGHT-1]) | (copy_valid & ~copy_hot);
  assign staging_write_entry = copy_valid ? copy_entry : flight_entry[FLIGHT-1];
  assign staging_write_copy = copy_valid;
  assign write_data = result;

  // HAZARDS
  // Stage s holds the op issued s + 1 cycles ago. The checked op takes its row
  // from the adder outputs when the youngest op on that row is 4 cycles old, and
  // from the result row when it is older and no later op is 5 or more cycles old.
  logic [FLIGHT-1:0] flight_match;
  logic              result_match;           // the youngest op issued 5 or more cycles ago has the row
  logic              last_match;

  always_comb begin
    for (int stage = 0; stage < FLIGHT; stage++) begin
      flight_match[stage] = flight_valid[stage] && flight_hot[stage] == check_hot
                            && (check_hot ? flight_location[stage] == check_location
                                          : flight_entry[stage] == check_entry);
    end
    result_match = 1'b0;
    for (int stage = FLIGHT - 1; stage >= 4; stage--) begin
      if (flight_valid[stage]) begin
        result_match = flight_match[stage];
      end
    end
  end

  // The last op also forwards after its write has landed, until a copy
  // overwrites the result row.
  assign last_match = last_valid && last_hot == check_hot
                      && (check_hot ? last_location == check_location : last_entry == check_entry);

  assign check_bypass = flight_match[3] && flight_match[2:0] == '0;
  assign check_forward = check_bypass
                         || (flight_match[3:0] == '0 && (result_match || (last_match && since_issue >= 3'd5)));
  assign check_blocked = flight_match != '0 || (check_hot && retry_valid && retry_location == check_location);

  logic copy_busy;

  assign copy_busy = (read_valid & read_copy) | copy_valid;
  assign ready_read = since_issue >= 3'(BEATS) && !copy_busy;
  assign previous_hot_dest = flight_valid[0] & flight_hot[0];
  assign previous_bank = flight_location[0][8];

  always_comb begin
    writes_pending = retry_valid && !retry_copy;
    for (int stage = 0; stage < FLIGHT; stage++) begin
      if (flight_valid[stage]) begin
        writes_pending = 1'b1;
      end
    end
  end

  assign idle = !copy_busy && !retry_valid && !writes_pending;

  always_comb begin
    staging_busy = '0;
    for (int stage = 0; stage < FLIGHT; stage++) begin
      if (flight_valid[stage] && !flight_hot[stage]) begin
        staging_busy[flight_entry[stage]] = 1'b1;
      end
    end
    if (read_valid && read_copy && !read_hot) begin
      staging_busy[read_entry] = 1'b1;
    end
    if (copy_valid && !copy_hot) begin
      staging_busy[copy_entry] = 1'b1;
    end
  end

endmodule
