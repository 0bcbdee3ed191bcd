// Transaction-level reference model of the engine.
package ete_model_pkg;

  import ete_pkg::*;

  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [ID_BITS-1:0] id_t;

  localparam int SKETCH_ROWS = 4;
  localparam int SKETCH_COUNTERS = 1024;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam logic [15:0] BF16_QUIET_NAN = 16'h7fc0;

  // BF16 ADDITION

  function automatic logic [15:0] bf16_add(input logic [15:0] a, input logic [15:0] b);
    logic sign_a;
    logic sign_b;
    logic [7:0] exponent_a;
    logic [7:0] exponent_b;
    logic [6:0] mantissa_a;
    logic [6:0] mantissa_b;
    logic swap;
    logic sign_big;
    logic sign_small;
    int exponent_big;
    int shift;
    logic [63:0] larger;
    logic [63:0] smaller;
    logic [63:0] lost_mask;
    logic [63:0] sum;
    int leading;
    logic [8:0] significand;
    logic guard;
    logic sticky;
    int exponent_result;

    sign_a = a[15];
    sign_b = b[15];
    exponent_a = a[14:7];
    exponent_b = b[14:7];
    mantissa_a = a[6:0];
    mantissa_b = b[6:0];

    // NaN and infinity
    if ((exponent_a == 8'hff && mantissa_a != 0) || (exponent_b == 8'hff && mantissa_b != 0)) begin
      return BF16_QUIET_NAN;
    end
    if (exponent_a == 8'hff && exponent_b == 8'hff) begin
      return (sign_a == sign_b) ? a : BF16_QUIET_NAN;
    end
    if (exponent_a == 8'hff) begin
      return a;
    end
    if (exponent_b == 8'hff) begin
      return b;
    end

    // Zero and subnormal inputs count as zero of their sign
    if (exponent_a == 0 && exponent_b == 0) begin
      return (sign_a && sign_b) ? 16'h8000 : 16'h0000;
    end
    if (exponent_a == 0) begin
      return b;
    end
    if (exponent_b == 0) begin
      return a;
    end

    // Align on a 64-bit grid, significands at bits 47 to 40
    swap = {exponent_a, mantissa_a} < {exponent_b, mantissa_b};
    sign_big = swap ? sign_b : sign_a;
    sign_small = swap ? sign_a : sign_b;
    exponent_big = swap ? int'(exponent_b) : int'(exponent_a);
    shift = swap ? int'(exponent_b) - int'(exponent_a) : int'(exponent_a) - int'(exponent_b);
    larger = {16'd0, 1'b1, (swap ? mantissa_b : mantissa_a), 40'd0};
    smaller = {16'd0, 1'b1, (swap ? mantissa_a : mantissa_b), 40'd0};
    if (shift > 48) begin
      smaller = 64'd1;
    end else if (shift > 0) begin
      lost_mask = (64'd1 << shift) - 64'd1;
      smaller = (smaller >> shift) | {63'd0, |(smaller & lost_mask)};
    end

    if (sign_big == sign_small) begin
      sum = larger + smaller;
    end else begin
      sum = larger - smaller;
    end
    if (sum == 0) begin
      return 16'h0000;
    end

    // Round to nearest even on eight significant bits
    leading = 63;
    while (!sum[leading]) begin
      leading--;
    end
    significand = {1'b0, 8'(sum >> (leading - 7))};
    guard = sum[leading - 8];
    lost_mask = (64'd1 << (leading - 8)) - 64'd1;
    sticky = |(sum & lost_mask);
    if (guard && (sticky || significand[0])) begin
      significand = significand + 9'd1;
    end
    exponent_result = exponent_big + leading - 47;
    if (significand[8]) begin
      significand = significand >> 1;
      exponent_result++;
    end

    // Range of the rounded result
    if (exponent_result <= 0) begin
      return {sign_big, 15'd0};
    end
    if (exponent_result >= 255) begin
      return {sign_big, 8'hff, 7'd0};
    end
    return {sign_big, 8'(exponent_result), significand[6:0]};
  endfunction

  function automatic row_t row_add(input row_t row, input row_t delta);
    row_t result;
    for (int element = 0; element < ROW_ELEMENTS; element++) begin
      result[16*element +: 16] = bf16_add(row[16*element +: 16], delta[16*element +: 16]);
    end
    return result;
  endfunction

  // ROW CONTENTS

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value ^ (value >> 30);
    mixed = mixed * 64'hbf58_476d_1ce4_e5b9;
    mixed = mixed ^ (mixed >> 27);
    mixed = mixed * 64'h94d0_49bb_1331_11eb;
    return mixed ^ (mixed >> 31);
  endfunction

  // Fabric content of a row before any write: normal values from 2^-8 to 2^8
  function automatic row_t row_initial(input id_t id);
    row_t row;
    logic [63:0] bits;
    for (int element = 0; element < ROW_ELEMENTS; element++) begin
      bits = mix64({16'd0, id} ^ (64'h9e37_79b9_7f4a_7c15 * 64'(element + 1)));
      row[16*element +: 16] = {bits[0], 8'd119 + {4'd0, bits[4:1]}, bits[11:5]};
    end
    return row;
  endfunction

  // HASH

  function automatic int slice_of(input id_t id);
    return int'(hash_slice(id));
  endfunction

  function automatic int set_of(input id_t id);
    return int'(hash_set(id));
  endfunction

  // Row ID with a given slice and set, the other bits from a seed
  function automatic id_t make_id(input int slice, input int set, input logic [63:0] seed);
    id_t id;
    logic [63:0] bits;
    bits = seed;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bits = mix64(bits + 64'h632b_e59b_d9b4_e019);
      id = bits[47:0];
      id[6:0] = 7'd0;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        id[bit_index] = 1'(set >> bit_index) ^ (^(id & HASH_SET[bit_index]));
      end
      if (int'(hash_slice(id)) == slice && int'(hash_set(id)) == set) begin
        return id;
      end
    end
    return '0;
  endfunction

  // Row ID of a given slice and set whose four sketch indices are given, or
  // zero when none exists. The 49 conditions are linear in the 48 ID bits,
  // so Gaussian elimination over GF(2) finds the one solution.
  function automatic id_t solve_id(input int slice, input int set, input logic [9:0] index [4]);
    logic [47:0] masks [49];
    logic values [49];
    int count;
    int row_index;
    id_t id;
    count = 0;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      masks[count] = HASH_SLICE[bit_index];
      values[count] = 1'(slice >> bit_index);
      count++;
    end
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      masks[count] = HASH_SET[bit_index];
      values[count] = 1'(set >> bit_index);
      count++;
    end
    for (int sketch_row = 0; sketch_row < 4; sketch_row++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        masks[count] = HASH_SKETCH[sketch_row][bit_index];
        values[count] = index[sketch_row][bit_index];
        count++;
      end
    end

    // Reduced row echelon form, one pivot per ID bit
    row_index = 0;
    for (int column = 0; column < 48 && row_index < 49; column++) begin
      int pivot;
      pivot = -1;
      for (int candidate = row_index; candidate < 49; candidate++) begin
        if (pivot < 0 && masks[candidate][column]) begin
          pivot = candidate;
        end
      end
      if (pivot >= 0) begin
        logic [47:0] mask;
        logic value;
        mask = masks[pivot];
        value = values[pivot];
        masks[pivot] = masks[row_index];
        values[pivot] = values[row_index];
        masks[row_index] = mask;
        values[row_index] = value;
        for (int other = 0; other < 49; other++) begin
          if (other != row_index && masks[other][column]) begin
            masks[other] ^= mask;
            values[other] ^= value;
          end
        end
        row_index++;
      end
    end

    // Rows left without a pivot must read 0 = 0
    for (int other = row_index; other < 49; other++) begin
      if (masks[other] == '0 && values[other]) begin
        return '0;
      end
    end
    id = '0;
    for (int other = 0; other < row_index; other++) begin
      for (int column = 0; column < 48; column++) begin
        if (masks[other][column]) begin
          id[column] = values[other];
          break;
        end
      end
    end
    if (int'(hash_slice(id)) != slice || int'(hash_set(id)) != set) begin
      return '0;
    end
    for (int sketch_row = 0; sketch_row < 4; sketch_row++) begin
      if (hash_sketch(id, sketch_row) != index[sketch_row]) begin
        return '0;
      end
    end
    return id;
  endfunction

  // SKETCH
  // Counts every lookup a slice takes, ages by halving after every
  // 2^AGE_SHIFT lookups when AGE_EN is set.

  class ete_sketch_model;
    logic [15:0] counters [SLICES][SKETCH_ROWS][SKETCH_COUNTERS];
    int unsigned taken [SLICES];
    bit age_enable [SLICES];
    int age_shift [SLICES];
    int agings [SLICES];

    function new();
      for (int slice = 0; slice < SLICES; slice++) begin
        clear(slice);
      end
    endfunction

    function void clear(input int slice);
      for (int row = 0; row < SKETCH_ROWS; row++) begin
        for (int index = 0; index < SKETCH_COUNTERS; index++) begin
          counters[slice][row][index] = 16'd0;
        end
      end
      taken[slice] = 0;
      age_enable[slice] = SLICE_CFG_RESET[SLICE_CFG_AGE_EN];
      age_shift[slice] = int'(SLICE_CFG_RESET[SLICE_CFG_AGE_SHIFT_LSB +: 5]);
      agings[slice] = 0;
    endfunction

    function void configure(input int slice, input logic [31:0] value);
      age_enable[slice] = value[SLICE_CFG_AGE_EN];
      age_shift[slice] = int'(value[SLICE_CFG_AGE_SHIFT_LSB +: 5]);
    endfunction

    function logic [15:0] estimate(input id_t id);
      logic [15:0] minimum;
      int slice;
      slice = slice_of(id);
      minimum = 16'hffff;
      for (int row = 0; row < SKETCH_ROWS; row++) begin
        if (counters[slice][row][hash_sketch(id, row)] < minimum) begin
          minimum = counters[slice][row][hash_sketch(id, row)];
        end
      end
      return minimum;
    endfunction

    // One lookup: increment, saturating, and return the estimate it sees
    function logic [15:0] lookup(input id_t id, output bit aged);
      int slice;
      logic [15:0] result;
      slice = slice_of(id);
      for (int row = 0; row < SKETCH_ROWS; row++) begin
        if (counters[slice][row][hash_sketch(id, row)] != 16'hffff) begin
          counters[slice][row][hash_sketch(id, row)]++;
        end
      end
      result = estimate(id);
      taken[slice]++;
      aged = 1'b0;
      if (age_enable[slice] && taken[slice] >= (32'd1 << age_period_shift(slice))) begin
        age(slice);
        aged = 1'b1;
      end
      return result;
    endfunction

    function int age_period_shift(input int slice);
      if (age_shift[slice] < 4) begin
        return 4;
      end
      if (age_shift[slice] > 24) begin
        return 24;
      end
      return age_shift[slice];
    endfunction

    function void age(input int slice);
      for (int row = 0; row < SKETCH_ROWS; row++) begin
        for (int index = 0; index < SKETCH_COUNTERS; index++) begin
          counters[slice][row][index] = counters[slice][row][index] >> 1;
        end
      end
      taken[slice] = 0;
      agings[slice]++;
    endfunction
  endclass

  // SLOT MAP
  // Four ways per set. The victim is an invalid way if there is one, else
  // the valid way with the lowest count (the lowest way on a tie).

  class ete_slotmap_model;
    bit valid [SLICES][SETS][WAYS];
    id_t row [SLICES][SETS][WAYS];
    logic [15:0] count [SLICES][SETS][WAYS];

    function new();
      for (int slice = 0; slice < SLICES; slice++) begin
        clear(slice);
      end
    endfunction

    function void clear(input int slice);
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          valid[slice][set][way] = 1'b0;
          row[slice][set][way] = '0;
          count[slice][set][way] = 16'd0;
        end
      end
    endfunction

    function int find(input id_t id);
      int slice;
      int set;
      slice = slice_of(id);
      set = set_of(id);
      for (int way = 0; way < WAYS; way++) begin
        if (valid[slice][set][way] && row[slice][set][way] == id) begin
          return way;
        end
      end
      return -1;
    endfunction

    function int victim(input int slice, input int set);
      int chosen;
      for (int way = 0; way < WAYS; way++) begin
        if (!valid[slice][set][way]) begin
          return way;
        end
      end
      chosen = 0;
      for (int way = 1; way < WAYS; way++) begin
        if (count[slice][set][way] < count[slice][set][chosen]) begin
          chosen = way;
        end
      end
      return chosen;
    endfunction

    function logic [15:0] victim_count(input int slice, input int set);
      int way;
      way = victim(slice, set);
      return valid[slice][set][way] ? count[slice][set][way] : 16'd0;
    endfunction

    function void install(input id_t id, input int way, input logic [15:0] new_count);
      valid[slice_of(id)][set_of(id)][way] = 1'b1;
      row[slice_of(id)][set_of(id)][way] = id;
      count[slice_of(id)][set_of(id)][way] = new_count;
    endfunction

    function void remove(input id_t id);
      int way;
      way = find(id);
      if (way >= 0) begin
        valid[slice_of(id)][set_of(id)][way] = 1'b0;
      end
    endfunction

    function void update_count(input id_t id, input logic [15:0] new_count);
      int way;
      way = find(id);
      if (way >= 0) begin
        count[slice_of(id)][set_of(id)][way] = new_count;
      end
    endfunction

    function void age(input int slice);
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          count[slice][set][way] = count[slice][set][way] >> 1;
        end
      end
    endfunction
  endclass

  // ROW CONTENTS BY EPOCH
  // A core reset starts an epoch: a row's base is the fabric's copy when it
  // is first touched, and values[k] is the base after its first k deltas.

  class ete_row_model;
    row_t values [id_t][$];
    row_t deltas [id_t][$];
    longint order [id_t][$];
    int fabric_prefix [id_t];    // deltas held by the fabric's copy
    bit unknown [id_t];          // a fabric reset may have lost a write

    function void clear();
      values.delete();
      deltas.delete();
      order.delete();
      fabric_prefix.delete();
      unknown.delete();
    endfunction

    function bit touched(input id_t id);
      return values.exists(id);
    endfunction

    function void start(input id_t id, input row_t base);
      if (!values.exists(id)) begin
        values[id].push_back(base);
        deltas[id] = {};
        order[id] = {};
        fabric_prefix[id] = 0;
        unknown[id] = 1'b0;
      end
    endfunction

    function int count(input id_t id);
      return values.exists(id) ? deltas[id].size() : 0;
    endfunction

    function void add_delta(input id_t id, input row_t delta, input longint delta_order);
      row_t last;
      last = values[id][values[id].size() - 1];
      deltas[id].push_back(delta);
      order[id].push_back(delta_order);
      values[id].push_back(row_add(last, delta));
    endfunction

    // Deltas of the row accepted before the given global order number
    function int deltas_before(input id_t id, input longint delta_order);
      int number;
      if (!values.exists(id)) begin
        return 0;
      end
      number = order[id].size();
      while (number > 0 && order[id][number - 1] >= delta_order) begin
        number--;
      end
      return number;
    endfunction

    // Largest prefix in [lowest, highest] that gives the value, else -1
    function int match(input id_t id, input row_t value, input int lowest, input int highest);
      for (int prefix = highest; prefix >= lowest; prefix--) begin
        if (values[id][prefix] == value) begin
          return prefix;
        end
      end
      return -1;
    endfunction

    function row_t value(input id_t id, input int prefix);
      return values[id][prefix];
    endfunction

    function row_t delta(input id_t id, input int index);
      return deltas[id][index];
    endfunction
  endclass

endpackage
