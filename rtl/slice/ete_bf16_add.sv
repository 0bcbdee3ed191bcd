// BF16 adder of one lane, four register stages, the sum to be registered by the caller.
module ete_bf16_add (
  input  logic        clk,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic [15:0] sum
);

  // OPERAND REGISTER
  logic [15:0] input_a;
  logic [15:0] input_b;

  always_ff @(posedge clk) begin
    input_a <= operand_a;
    input_b <= operand_b;
  end

  // DECODE
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        nan_a;
  logic        nan_b;
  logic        infinite_a;
  logic        infinite_b;
  logic [14:0] magnitude_a;
  logic [14:0] magnitude_b;

  assign exponent_a = input_a[14:7];
  assign exponent_b = input_b[14:7];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign nan_a = exponent_a == 8'hff && input_a[6:0] != 7'd0;
  assign nan_b = exponent_b == 8'hff && input_b[6:0] != 7'd0;
  assign infinite_a = exponent_a == 8'hff && input_a[6:0] == 7'd0;
  assign infinite_b = exponent_b == 8'hff && input_b[6:0] == 7'd0;
  assign magnitude_a = zero_a ? 15'd0 : input_a[14:0];
  assign magnitude_b = zero_b ? 15'd0 : input_b[14:0];

  // ORDER BY MAGNITUDE
  // The compare and both exponent differences are registered, and the
  // operands are swapped in the next stage, so the compare drives one flop.
  logic       a_larger;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [3:0] shift_ab;
  logic [3:0] shift_ba;

  assign a_larger = magnitude_a >= magnitude_b;
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign shift_ab = difference_ab > 8'd11 ? 4'd11 : difference_ab[3:0];
  assign shift_ba = difference_ba > 8'd11 ? 4'd11 : difference_ba[3:0];

  // ORDER REGISTER
  logic       order_a_larger;
  logic [1:0] order_sign;                  // a, b
  logic [7:0] order_exponent [2];
  logic [7:0] order_significand [2];
  logic [3:0] order_shift [2];             // a larger, b larger
  logic       order_nan;
  logic       order_infinite;
  logic       order_infinite_sign;

  always_ff @(posedge clk) begin
    order_a_larger <= a_larger;
    order_sign <= {input_b[15], input_a[15]};
    order_exponent[0] <= exponent_a;
    order_exponent[1] <= exponent_b;
    order_significand[0] <= {!zero_a, zero_a ? 7'd0 : input_a[6:0]};
    order_significand[1] <= {!zero_b, zero_b ? 7'd0 : input_b[6:0]};
    order_shift[0] <= shift_ab;
    order_shift[1] <= shift_ba;
    order_nan <= nan_a | nan_b | (infinite_a & infinite_b & (input_a[15] != input_b[15]));
    order_infinite <= infinite_a | infinite_b;
    order_infinite_sign <= infinite_a ? input_a[15] : input_b[15];
  end

  // SWAP
  logic       larger;                       // index of the larger operand
  logic [7:0] significand_small;

  assign larger = !order_a_larger;
  assign significand_small = order_significand[~larger];

  // ALIGN WITH GUARD, ROUND AND STICKY
  logic [21:0] shifted;
  logic [10:0] aligned_small;

  assign shifted = {significand_small, 3'b000, 11'd0} >> order_shift[larger];
  assign aligned_small = {shifted[21:12], shifted[11] | (shifted[10:0] != 11'd0)};

  // STAGE 1 REGISTER
  logic        stage1_sign;
  logic        stage1_subtract;
  logic        stage1_both_negative;
  logic [7:0]  stage1_exponent;
  logic [7:0]  stage1_large;
  logic [10:0] stage1_small;
  logic        stage1_nan;
  logic        stage1_infinite;
  logic        stage1_infinite_sign;

  always_ff @(posedge clk) begin
    stage1_sign <= order_sign[larger];
    stage1_subtract <= order_sign[0] != order_sign[1];
    stage1_both_negative <= order_sign[0] & order_sign[1];
    stage1_exponent <= order_exponent[larger];
    stage1_large <= order_significand[larger];
    stage1_small <= aligned_small;
    stage1_nan <= order_nan;
    stage1_infinite <= order_infinite;
    stage1_infinite_sign <= order_infinite_sign;
  end

  // ADD
  logic [11:0] total;
  logic [3:0]  leading_zeros;

  assign total = stage1_subtract ? {1'b0, stage1_large, 3'b000} - {1'b0, stage1_small}
                                 : {1'b0, stage1_large, 3'b000} + {1'b0, stage1_small};

  always_comb begin
    leading_zeros = 4'd11;
    for (int position = 0; position <= 10; position++) begin
      if (total[position]) begin
        leading_zeros = 4'(10 - position);
      end
    end
  end

  // STAGE 2 REGISTER
  logic        stage2_sign;
  logic        stage2_both_negative;
  logic [7:0]  stage2_exponent;
  logic [11:0] stage2_total;
  logic [3:0]  stage2_leading_zeros;
  logic        stage2_nan;
  logic        stage2_infinite;
  logic        stage2_infinite_sign;

  always_ff @(posedge clk) begin
    stage2_sign <= stage1_sign;
    stage2_both_negative <= stage1_both_negative;
    stage2_exponent <= stage1_exponent;
    stage2_total <= total;
    stage2_leading_zeros <= leading_zeros;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite;
    stage2_infinite_sign <= stage1_infinite_sign;
  end

  // NORMALIZE
  logic [10:0] normalized;
  logic        round_up;
  logic [8:0]  rounded;
  logic        carry;
  logic [3:0]  normalize_shift;
  logic [9:0]  exponent_plain;              // exponent plus 16 before rounding, never negative
  logic        overflow;
  logic        underflow;
  logic [7:0]  exponent_unbiased;
  logic [15:0] result;

  assign normalized = stage2_total[11] ? {stage2_total[11:2], stage2_total[1] | stage2_total[0]}
                                       : stage2_total[10:0] << stage2_leading_zeros;

  // ROUND TO NEAREST EVEN
  assign round_up = normalized[2] & (normalized[1] | normalized[0] | normalized[3]);
  assign rounded = {1'b0, normalized[10:3]} + {8'd0, round_up};
  assign carry = rounded[8];

  // The exponent and its range checks are formed for both outcomes of the
  // rounding beside the shift, and the rounding carry selects one.
  assign normalize_shift = stage2_total[11] ? 4'd0 : stage2_leading_zeros;
  assign exponent_plain = {2'b00, stage2_exponent} + 10'd16 + {9'd0, stage2_total[11]} - {6'd0, normalize_shift};
  assign overflow = carry ? exponent_plain >= 10'd270 : exponent_plain >= 10'd271;
  assign underflow = carry ? exponent_plain <= 10'd15 : exponent_plain <= 10'd16;
  assign exponent_unbiased = carry ? 8'(exponent_plain - 10'd15) : 8'(exponent_plain - 10'd16);

  // PACK
  always_comb begin
    if (stage2_nan) begin
      result = 16'h7fc0;
    end else if (stage2_infinite) begin
      result = {stage2_infinite_sign, 8'hff, 7'd0};
    end else if (stage2_total == 12'd0) begin
      result = {stage2_both_negative, 15'd0};
    end else if (overflow) begin
      result = {stage2_sign, 8'hff, 7'd0};
    end else if (underflow) begin
      result = {stage2_sign, 15'd0};
    end else if (carry) begin
      result = {stage2_sign, exponent_unbiased, rounded[7:1]};
    end else begin
      result = {stage2_sign, exponent_unbiased, rounded[6:0]};
    end
  end

  assign sum = result;

endmodule
