// Count-min sketch: four rows of 1,024 saturating counters, incremented by read-modify-write on every lookup.
module ete_sketch (
  input  logic        clk,
  input  logic        rst_n,

  // LOOKUP, INPUT REGISTER STAGE
  input  logic        lookup_valid,
  input  logic [9:0]  index [4],

  // ESTIMATE
  output logic [15:0] estimate,           // three edges after the input register

  // CLEAR AND AGEING
  input  logic        sweep_start,
  input  logic        sweep_mode,         // 0 clear, 1 halve
  output logic        sweep_busy
);

  import ete_slice_pkg::*;

  // MACRO PORTS
  logic        read_en [8];
  logic [6:0]  read_address [8];
  logic [63:0] read_data [8];
  logic        write_en [8];
  logic [6:0]  write_address [8];
  logic [63:0] write_mask [8];
  logic [63:0] write_data [8];

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    ete_sram_sketch u_sram (
      .clk          (clk),
      .read_en      (read_en[macro]),
      .read_address (read_address[macro]),
      .read_data    (read_data[macro]),
      .write_en     (write_en[macro]),
      .write_address(write_address[macro]),
      .write_mask   (write_mask[macro]),
      .write_data   (write_data[macro])
    );
  end

  // SWEEP
  logic       sweep_active;
  logic       sweep_halve;
  logic [6:0] sweep_word;
  logic       sweep_read;                  // halving: a word read last cycle is written now
  logic [6:0] sweep_read_word;
  logic       sweep_last;

  assign sweep_last = sweep_word == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_halve <= 1'b0;
      sweep_word <= 7'd0;
      sweep_read <= 1'b0;
    end else begin
      sweep_read <= sweep_active & sweep_halve;
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_halve <= sweep_mode == SWEEP_AGE;
        sweep_word <= 7'd0;
      end else if (sweep_active) begin
        sweep_word <= sweep_word + 7'd1;
        if (sweep_last) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_read_word <= sweep_word;
  end

  assign sweep_busy = sweep_active | sweep_read;

  // READ STAGE
  logic       stage1_valid;
  logic [9:0] stage1_index [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      stage1_index[row] <= index[row];
    end
  end

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      read_en[macro] = (sweep_active & sweep_halve) | (lookup_valid & (index[macro/2][9] == macro[0]));
      read_address[macro] = sweep_active ? sweep_word : index[macro/2][8:2];
    end
  end

  // WRITE STAGES
  // The write stage presents its values to the macros now; the older stage
  // wrote at the edge that the current read saw, which the macro does not
  // return, so both are forwarded.
  logic        write1_valid;
  logic [9:0]  write1_index [4];
  logic [15:0] write1_value [4];
  logic        write2_valid;
  logic [9:0]  write2_index [4];
  logic [15:0] write2_value [4];

  // INCREMENT
  logic [15:0] counter [4];
  logic [15:0] incremented [4];
  logic [15:0] write1_incremented [4];
  logic [15:0] write2_incremented [4];
  logic [15:0] updated [4];

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    return value == 16'hffff ? value : value + 16'd1;
  endfunction

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      counter[row] = read_data[2*row + int'(stage1_index[row][9])][16*stage1_index[row][1:0] +: 16];
      incremented[row] = saturating_increment(counter[row]);
      write1_incremented[row] = saturating_increment(write1_value[row]);
      write2_incremented[row] = saturating_increment(write2_value[row]);
      if (write1_valid && write1_index[row] == stage1_index[row]) begin
        updated[row] = write1_incremented[row];
      end else if (write2_valid && write2_index[row] == stage1_index[row]) begin
        updated[row] = write2_incremented[row];
      end else begin
        updated[row] = incremented[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write1_valid <= 1'b0;
      write2_valid <= 1'b0;
    end else begin
      write1_valid <= stage1_valid;
      write2_valid <= write1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      write1_index[row] <= stage1_index[row];
      write1_value[row] <= updated[row];
      write2_index[row] <= write1_index[row];
      write2_value[row] <= write1_value[row];
    end
  end

  // HALVED WORDS
  logic [63:0] halved [8];

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      for (int counter_index = 0; counter_index < 4; counter_index++) begin
        halved[macro][16*counter_index +: 16] = {1'b0, read_data[macro][16*counter_index+1 +: 15]};
      end
    end
  end

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      if (sweep_read) begin
        write_en[macro] = 1'b1;
        write_address[macro] = sweep_read_word;
        write_mask[macro] = '1;
        write_data[macro] = halved[macro];
      end else if (sweep_active && !sweep_halve) begin
        write_en[macro] = 1'b1;
        write_address[macro] = sweep_word;
        write_mask[macro] = '1;
        write_data[macro] = '0;
      end else begin
        write_en[macro] = write1_valid && write1_index[macro/2][9] == macro[0];
        write_address[macro] = write1_index[macro/2][8:2];
        write_mask[macro] = 64'hffff << (16 * write1_index[macro/2][1:0]);
        write_data[macro] = {4{write1_value[macro/2]}};
      end
    end
  end

  // ESTIMATE
  logic [15:0] lower01;
  logic [15:0] lower23;

  assign lower01 = write1_value[0] < write1_value[1] ? write1_value[0] : write1_value[1];
  assign lower23 = write1_value[2] < write1_value[3] ? write1_value[2] : write1_value[3];

  always_ff @(posedge clk) begin
    if (write1_valid) begin
      estimate <= lower01 < lower23 ? lower01 : lower23;
    end
  end

  // Lookups never meet a sweep: the slice drains before it ages
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sweep_busy && (lookup_valid || stage1_valid || write1_valid)));
    end
  end

endmodule
