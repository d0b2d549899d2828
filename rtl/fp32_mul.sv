// FP32 multiplier

module fp32_mul (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        round_down,
  input  logic        round_up,
  output logic [31:0] result
);

  localparam int DIGITS = 13;

  // Classify, add exponents and recode operand A

  logic [7:0]        exponent_a;
  logic [7:0]        exponent_b;
  logic              zero_a;
  logic              zero_b;
  logic              top_a;
  logic              top_b;
  logic              nan_a;
  logic              nan_b;
  logic              inf_a;
  logic              inf_b;
  logic [26:0]       recode_bits;
  logic [DIGITS-1:0] digit_negative;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign top_a = exponent_a == 8'd255;
  assign top_b = exponent_b == 8'd255;
  assign nan_a = top_a & (operand_a[22:0] != 23'd0);
  assign nan_b = top_b & (operand_b[22:0] != 23'd0);
  assign inf_a = top_a & (operand_a[22:0] == 23'd0);
  assign inf_b = top_b & (operand_b[22:0] == 23'd0);

  // Recode the significand of A in radix 4, two zero bits above the hidden bit
  assign recode_bits = {2'b00, 1'b1, operand_a[22:0], 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_recode
    logic [2:0] window;
    assign window = recode_bits[2*digit+2 -: 3];
    assign digit_negative[digit] = window[2];
    assign digit_one[digit] = window[1] ^ window[0];
    assign digit_two[digit] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
  end

  logic [DIGITS-1:0] stage1_negative;
  logic [DIGITS-1:0] stage1_one;
  logic [DIGITS-1:0] stage1_two;
  logic [23:0]       stage1_multiplicand;
  logic [9:0]        stage1_exponent;
  logic              stage1_sign;
  logic              stage1_nan;
  logic              stage1_inf;
  logic              stage1_zero;
  logic              stage1_round_down;
  logic              stage1_round_up;

  always_ff @(posedge clk) begin
    stage1_negative <= digit_negative;
    stage1_one <= digit_one;
    stage1_two <= digit_two;
    stage1_multiplicand <= {1'b1, operand_b[22:0]};
    stage1_exponent <= {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd127;
    stage1_sign <= operand_a[31] ^ operand_b[31];
    stage1_nan <= nan_a | nan_b | (inf_a & zero_b) | (inf_b & zero_a);
    stage1_inf <= inf_a | inf_b;
    stage1_zero <= zero_a | zero_b;
    stage1_round_down <= round_down;
    stage1_round_up <= round_up;
  end

  // Form the partial products and compress 13 rows to 3

  logic [DIGITS-1:0][47:0] partial;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_partial
    logic [24:0] magnitude;
    logic [24:0] row_bits;
    assign magnitude = ({25{stage1_one[digit]}} & {1'b0, stage1_multiplicand}) | ({25{stage1_two[digit]}} & {stage1_multiplicand, 1'b0});
    assign row_bits = magnitude ^ {25{stage1_negative[digit]}};
    // Replace each row's sign extension by constant ones, and carry the
    // previous row's negation increment in its two free low bits
    if (digit == 0) begin : g_first
      assign partial[digit] = 48'({~stage1_negative[digit], stage1_negative[digit], stage1_negative[digit], row_bits});
    end else begin : g_next
      logic [28:0] row_value;
      assign row_value = {1'b1, ~stage1_negative[digit], row_bits, 1'b0, stage1_negative[digit-1]};
      assign partial[digit] = 48'({19'd0, row_value} << (2 * digit - 2));
    end
  end

  // Add three rows into a sum row (low half) and a carry row (high half)
  function automatic logic [95:0] compress(input logic [47:0] in_x, input logic [47:0] in_y, input logic [47:0] in_z);
    logic [47:0] majority;
    majority = (in_x & in_y) | (in_x & in_z) | (in_y & in_z);
    return {majority[46:0], 1'b0, in_x ^ in_y ^ in_z};
  endfunction

  logic [47:0] level1_sum [4];
  logic [47:0] level1_carry [4];
  logic [47:0] level2_sum [3];
  logic [47:0] level2_carry [3];
  logic [47:0] level3_sum [2];
  logic [47:0] level3_carry [2];
  logic [47:0] level4_sum;
  logic [47:0] level4_carry;

  for (genvar group = 0; group < 4; group++) begin : g_level1
    assign {level1_carry[group], level1_sum[group]} = compress(partial[3*group], partial[3*group+1], partial[3*group+2]);
  end

  assign {level2_carry[0], level2_sum[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = compress(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign {level2_carry[2], level2_sum[2]} = compress(level1_sum[3], level1_carry[3], partial[12]);
  assign {level3_carry[0], level3_sum[0]} = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign {level3_carry[1], level3_sum[1]} = compress(level2_carry[1], level2_sum[2], level2_carry[2]);
  assign {level4_carry, level4_sum} = compress(level3_sum[0], level3_carry[0], level3_sum[1]);

  logic [47:0] stage2_row0;
  logic [47:0] stage2_row1;
  logic [47:0] stage2_row2;
  logic [9:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_nan;
  logic        stage2_inf;
  logic        stage2_zero;
  logic        stage2_round_down;
  logic        stage2_round_up;

  always_ff @(posedge clk) begin
    stage2_row0 <= level4_sum;
    stage2_row1 <= level4_carry;
    stage2_row2 <= level3_carry[1];
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_zero <= stage1_zero;
    stage2_round_down <= stage1_round_down;
    stage2_round_up <= stage1_round_up;
  end

  // Compress the last rows and add

  logic [47:0] level5_sum;
  logic [47:0] level5_carry;
  logic [47:0] product;

  assign {level5_carry, level5_sum} = compress(stage2_row0, stage2_row1, stage2_row2);
  assign product = level5_sum + level5_carry;

  logic [25:0] stage3_product;
  logic        stage3_sticky_low;
  logic [7:0]  stage3_exponent;
  logic [7:0]  stage3_exponent_next;
  logic [7:0]  stage3_exponent_second;
  logic        stage3_tiny_low;
  logic        stage3_tiny_high;
  logic        stage3_overflow_low;
  logic        stage3_overflow_next;
  logic        stage3_overflow_second;
  logic        stage3_sign;
  logic        stage3_nan;
  logic        stage3_inf;
  logic        stage3_zero;
  logic        stage3_round_down;
  logic        stage3_round_up;

  // Prepare the exponents and range flags that normalization and rounding select from
  always_ff @(posedge clk) begin
    stage3_product <= product[47:22];
    stage3_sticky_low <= product[21:0] != 22'd0;
    stage3_exponent <= stage2_exponent[7:0];
    stage3_exponent_next <= stage2_exponent[7:0] + 8'd1;
    stage3_exponent_second <= stage2_exponent[7:0] + 8'd2;
    stage3_tiny_low <= $signed(stage2_exponent) < 10'sd1;
    stage3_tiny_high <= $signed(stage2_exponent) < 10'sd0;
    stage3_overflow_low <= $signed(stage2_exponent) > 10'sd254;
    stage3_overflow_next <= $signed(stage2_exponent) > 10'sd253;
    stage3_overflow_second <= $signed(stage2_exponent) > 10'sd252;
    stage3_sign <= stage2_sign;
    stage3_nan <= stage2_nan;
    stage3_inf <= stage2_inf;
    stage3_zero <= stage2_zero;
    stage3_round_down <= stage2_round_down;
    stage3_round_up <= stage2_round_up;
  end

  // Normalize, round and pack

  logic        high;
  logic [23:0] significand;
  logic        round_bit;
  logic        sticky;
  logic        inexact;
  logic        increment;
  logic        away;
  logic [22:0] rounded;
  logic        carry_out;
  logic [7:0]  exponent_exact;
  logic [7:0]  exponent_carry;
  logic [7:0]  exponent_rounded;
  logic        tiny;
  logic        overflow_exact;
  logic        overflow_carry;
  logic        overflow;
  logic [31:0] packed_result;

  assign high = stage3_product[25];
  assign significand = high ? stage3_product[25:2] : stage3_product[24:1];
  assign round_bit = high ? stage3_product[1] : stage3_product[0];
  assign sticky = high ? (stage3_product[0] | stage3_sticky_low) : stage3_sticky_low;
  assign inexact = round_bit | sticky;
  assign away = (stage3_round_down & stage3_sign) | (stage3_round_up & ~stage3_sign);

  // Round to nearest even, or away from zero where the directed mode points outward
  assign increment = (stage3_round_down | stage3_round_up) ? (inexact & away) : (round_bit & (sticky | significand[0]));

  significand_increment u_increment (
    .value     (significand),
    .increment (increment),
    .rounded   (rounded),
    .carry_out (carry_out)
  );

  assign exponent_exact = high ? stage3_exponent_next : stage3_exponent;
  assign exponent_carry = high ? stage3_exponent_second : stage3_exponent_next;
  assign exponent_rounded = carry_out ? exponent_carry : exponent_exact;
  assign tiny = high ? stage3_tiny_high : stage3_tiny_low;
  assign overflow_exact = high ? stage3_overflow_next : stage3_overflow_low;
  assign overflow_carry = high ? stage3_overflow_second : stage3_overflow_next;
  assign overflow = carry_out ? overflow_carry : overflow_exact;

  always_comb begin
    if (stage3_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (stage3_inf) begin
      packed_result = {stage3_sign, 8'hFF, 23'd0};
    end else if (stage3_zero) begin
      packed_result = {stage3_sign, 31'd0};
    end else if (tiny) begin
      packed_result = {stage3_sign, 7'd0, away, 23'd0};
    end else if (overflow) begin
      packed_result = (away | ~(stage3_round_down | stage3_round_up)) ? {stage3_sign, 8'hFF, 23'd0} : {stage3_sign, 8'hFE, 23'h7F_FFFF};
    end else begin
      packed_result = {stage3_sign, exponent_rounded, rounded};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
