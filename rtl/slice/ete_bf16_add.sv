// BF16 adder of one lane, two register stages, the sum to be registered by the caller.
module ete_bf16_add (
  input  logic        clk,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic [15:0] sum
);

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

  assign exponent_a = operand_a[14:7];
  assign exponent_b = operand_b[14:7];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign nan_a = exponent_a == 8'hff && operand_a[6:0] != 7'd0;
  assign nan_b = exponent_b == 8'hff && operand_b[6:0] != 7'd0;
  assign infinite_a = exponent_a == 8'hff && operand_a[6:0] == 7'd0;
  assign infinite_b = exponent_b == 8'hff && operand_b[6:0] == 7'd0;
  assign magnitude_a = zero_a ? 15'd0 : operand_a[14:0];
  assign magnitude_b = zero_b ? 15'd0 : operand_b[14:0];

  // ORDER BY MAGNITUDE
  logic        a_larger;
  logic        sign_large;
  logic        sign_small;
  logic [14:0] magnitude_large;
  logic [14:0] magnitude_small;
  logic [7:0]  significand_large;
  logic [7:0]  significand_small;
  logic [7:0]  exponent_difference;
  logic [3:0]  shift;

  assign a_larger = magnitude_a >= magnitude_b;
  assign sign_large = a_larger ? operand_a[15] : operand_b[15];
  assign sign_small = a_larger ? operand_b[15] : operand_a[15];
  assign magnitude_large = a_larger ? magnitude_a : magnitude_b;
  assign magnitude_small = a_larger ? magnitude_b : magnitude_a;
  assign significand_large = {magnitude_large[14:7] != 8'd0, magnitude_large[6:0]};
  assign significand_small = {magnitude_small[14:7] != 8'd0, magnitude_small[6:0]};
  assign exponent_difference = magnitude_large[14:7] - magnitude_small[14:7];
  assign shift = exponent_difference > 8'd11 ? 4'd11 : exponent_difference[3:0];

  // ALIGN WITH GUARD, ROUND AND STICKY
  logic [21:0] shifted;
  logic [10:0] aligned_small;

  assign shifted = {significand_small, 3'b000, 11'd0} >> shift;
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
    stage1_sign <= sign_large;
    stage1_subtract <= sign_large != sign_small;
    stage1_both_negative <= operand_a[15] & operand_b[15];
    stage1_exponent <= magnitude_large[14:7];
    stage1_large <= significand_large;
    stage1_small <= aligned_small;
    stage1_nan <= nan_a | nan_b | (infinite_a & infinite_b & (operand_a[15] != operand_b[15]));
    stage1_infinite <= infinite_a | infinite_b;
    stage1_infinite_sign <= infinite_a ? operand_a[15] : operand_b[15];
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
  logic [9:0]  exponent_biased;             // exponent plus 16, never negative
  logic [15:0] result;

  assign normalized = stage2_total[11] ? {stage2_total[11:2], stage2_total[1] | stage2_total[0]}
                                       : stage2_total[10:0] << stage2_leading_zeros;

  // ROUND TO NEAREST EVEN
  assign round_up = normalized[2] & (normalized[1] | normalized[0] | normalized[3]);
  assign rounded = {1'b0, normalized[10:3]} + {8'd0, round_up};
  assign exponent_biased = {2'b00, stage2_exponent} + 10'd16 + {9'd0, stage2_total[11]}
                         + {9'd0, rounded[8]} - {6'd0, stage2_leading_zeros};

  // PACK
  logic [7:0]  exponent_unbiased;

  assign exponent_unbiased = 8'(exponent_biased - 10'd16);

  always_comb begin
    if (stage2_nan) begin
      result = 16'h7fc0;
    end else if (stage2_infinite) begin
      result = {stage2_infinite_sign, 8'hff, 7'd0};
    end else if (stage2_total == 12'd0) begin
      result = {stage2_both_negative, 15'd0};
    end else if (exponent_biased >= 10'd271) begin
      result = {stage2_sign, 8'hff, 7'd0};
    end else if (exponent_biased <= 10'd16) begin
      result = {stage2_sign, 15'd0};
    end else if (rounded[8]) begin
      result = {stage2_sign, exponent_unbiased, rounded[7:1]};
    end else begin
      result = {stage2_sign, exponent_unbiased, rounded[6:0]};
    end
  end

  assign sum = result;

endmodule
