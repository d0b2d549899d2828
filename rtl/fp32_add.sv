// FP32 adder

module fp32_add (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        round_down,
  input  logic        round_up,
  input  logic        quarter,
  output logic [31:0] result
);

  // Classify and order the operands

  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        flush_a;
  logic        flush_b;
  logic        top_a;
  logic        top_b;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic        swap;
  logic        effective_subtract;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];

  // Read a zero exponent as zero, and in quarter mode also any exponent below 3
  assign flush_a = (exponent_a == 8'd0) | (quarter & (exponent_a[7:2] == 6'd0) & ~(exponent_a[1] & exponent_a[0]));
  assign flush_b = (exponent_b == 8'd0) | (quarter & (exponent_b[7:2] == 6'd0) & ~(exponent_b[1] & exponent_b[0]));
  assign top_a = exponent_a == 8'd255;
  assign top_b = exponent_b == 8'd255;
  assign nan_a = top_a & (operand_a[22:0] != 23'd0);
  assign nan_b = top_b & (operand_b[22:0] != 23'd0);
  assign inf_a = top_a & (operand_a[22:0] == 23'd0);
  assign inf_b = top_b & (operand_b[22:0] == 23'd0);
  assign significand_a = flush_a ? 24'd0 : {1'b1, operand_a[22:0]};
  assign significand_b = flush_b ? 24'd0 : {1'b1, operand_b[22:0]};

  // Order the raw fields, which also orders every flushed operand below a kept one
  assign swap = operand_a[30:0] < operand_b[30:0];
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;

  assign effective_subtract = operand_a[31] ^ operand_b[31];

  logic [23:0] stage1_big;
  logic [23:0] stage1_small;
  logic        stage1_swap;
  logic [7:0]  stage1_difference_ab;
  logic [7:0]  stage1_difference_ba;
  logic [7:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_subtract;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_inf_sign;
  logic        stage1_both_zero;
  logic        stage1_zero_sign;
  logic        stage1_quarter;
  logic        stage1_round_down;
  logic        stage1_round_up;

  always_ff @(posedge clk) begin
    stage1_big <= swap ? significand_b : significand_a;
    stage1_small <= swap ? significand_a : significand_b;
    stage1_swap <= swap;
    stage1_difference_ab <= difference_ab;
    stage1_difference_ba <= difference_ba;
    stage1_exponent <= swap ? exponent_b : exponent_a;
    stage1_sign <= swap ? operand_b[31] : operand_a[31];
    stage1_subtract <= effective_subtract;
    stage1_nan <= nan_a | nan_b | (inf_a & inf_b & effective_subtract);
    stage1_inf <= inf_a | inf_b;
    stage1_inf_sign <= inf_a ? operand_a[31] : operand_b[31];
    stage1_both_zero <= flush_a & flush_b;
    stage1_zero_sign <= (operand_a[31] & operand_b[31]) | (effective_subtract & round_down);
    stage1_quarter <= quarter;
    stage1_round_down <= round_down;
    stage1_round_up <= round_up;
  end

  // Align the smaller operand (far path) and subtract close operands (near path)

  logic [7:0]  difference;
  logic [4:0]  shift;
  logic [25:0] extended;
  logic [25:0] aligned;
  logic [25:0] dropped_mask;
  logic        sticky;
  logic [27:0] far_operand;
  logic [9:0]  exponent_wide;
  logic [9:0]  exponent_center;
  logic [9:0]  exponent_below;
  logic [9:0]  exponent_above;
  logic [9:0]  exponent_second;
  logic [24:0] near_big;
  logic [24:0] near_small;

  // Clamp the shift, since from 26 places on the whole operand is sticky
  assign difference = stage1_swap ? stage1_difference_ba : stage1_difference_ab;
  assign shift = (difference[7:5] != 3'd0) ? 5'd31 : difference[4:0];
  assign extended = {stage1_small, 2'b00};
  assign aligned = extended >> shift;
  assign dropped_mask = ~(26'h3FF_FFFF << shift);
  assign sticky = (extended & dropped_mask) != 26'd0;
  assign far_operand = {1'b0, aligned, sticky} ^ {28{stage1_subtract}};

  // Keep one extra low bit so that an exponent difference of 1 stays exact
  assign near_big = {stage1_big, 1'b0};
  assign near_small = difference[0] ? {1'b0, stage1_small} : {stage1_small, 1'b0};

  // Lower the exponent by 2 in quarter mode, and prepare its neighbours for normalization
  assign exponent_wide = {2'b00, stage1_exponent};
  assign exponent_center = exponent_wide - (stage1_quarter ? 10'd2 : 10'd0);
  assign exponent_below = exponent_wide - (stage1_quarter ? 10'd3 : 10'd1);
  assign exponent_above = exponent_wide + (stage1_quarter ? 10'h3FF : 10'd1);
  assign exponent_second = exponent_wide + (stage1_quarter ? 10'd0 : 10'd2);

  logic [23:0] stage2_big;
  logic [27:0] stage2_far_operand;
  logic [24:0] stage2_near_magnitude;
  logic        stage2_near_allowed;
  logic [9:0]  stage2_exponent;
  logic [9:0]  stage2_exponent_below;
  logic [9:0]  stage2_exponent_above;
  logic [9:0]  stage2_exponent_second;
  logic        stage2_sign;
  logic        stage2_subtract;
  logic        stage2_nan;
  logic        stage2_inf;
  logic        stage2_inf_sign;
  logic        stage2_both_zero;
  logic        stage2_zero_sign;
  logic        stage2_round_down;
  logic        stage2_round_up;

  always_ff @(posedge clk) begin
    stage2_big <= stage1_big;
    stage2_far_operand <= far_operand;
    stage2_near_magnitude <= near_big - near_small;
    stage2_near_allowed <= stage1_subtract & (difference[7:1] == 7'd0);
    stage2_exponent <= exponent_center;
    stage2_exponent_below <= exponent_below;
    stage2_exponent_above <= exponent_above;
    stage2_exponent_second <= exponent_second;
    stage2_sign <= stage1_sign;
    stage2_subtract <= stage1_subtract;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_inf_sign <= stage1_inf_sign;
    stage2_both_zero <= stage1_both_zero;
    stage2_zero_sign <= stage1_zero_sign;
    stage2_round_down <= stage1_round_down;
    stage2_round_up <= stage1_round_up;
  end

  // Add the far path and normalize both paths

  logic [28:0] far_total;
  logic [27:0] far_sum;
  logic [23:0] far_significand;
  logic        far_round;
  logic        far_sticky;
  logic [9:0]  far_exponent;
  logic [9:0]  far_exponent_next;
  logic [5:0]  near_count;
  logic [24:0] near_normalized;
  logic        near_zero;
  logic        use_near;

  // Add the carry-in of a subtraction through an extra low bit on both operands
  assign far_total = {1'b0, stage2_big, 3'b000, stage2_subtract} + {stage2_far_operand, stage2_subtract};
  assign far_sum = far_total[28:1];

  always_comb begin
    if (far_sum[27]) begin
      far_significand = far_sum[27:4];
      far_round = far_sum[3];
      far_sticky = far_sum[2:0] != 3'd0;
      far_exponent = stage2_exponent_above;
      far_exponent_next = stage2_exponent_second;
    end else if (far_sum[26]) begin
      far_significand = far_sum[26:3];
      far_round = far_sum[2];
      far_sticky = far_sum[1:0] != 2'd0;
      far_exponent = stage2_exponent;
      far_exponent_next = stage2_exponent_above;
    end else begin
      far_significand = far_sum[25:2];
      far_round = far_sum[1];
      far_sticky = far_sum[0];
      far_exponent = stage2_exponent_below;
      far_exponent_next = stage2_exponent;
    end
  end

  leading_zero_count u_near_count (
    .value ({stage2_near_magnitude, 7'd0}),
    .count (near_count)
  );

  assign near_normalized = stage2_near_magnitude << near_count[4:0];
  assign near_zero = stage2_near_magnitude == 25'd0;

  // The near result is exact whenever it cancels at least its top bit
  assign use_near = stage2_near_allowed & ~stage2_near_magnitude[24];

  logic [23:0] stage3_significand;
  logic        stage3_round;
  logic        stage3_sticky;
  logic [7:0]  stage3_exponent;
  logic [7:0]  stage3_exponent_next;
  logic        stage3_far_tiny;
  logic        stage3_overflow_exact;
  logic        stage3_overflow_carry;
  logic        stage3_use_near;
  logic [9:0]  stage3_near_base;
  logic [5:0]  stage3_near_count;
  logic        stage3_sign;
  logic        stage3_exact_zero;
  logic        stage3_nan;
  logic        stage3_inf;
  logic        stage3_inf_sign;
  logic        stage3_both_zero;
  logic        stage3_zero_sign;
  logic        stage3_round_down;
  logic        stage3_round_up;

  // Leave the near exponent subtraction to the last stage, where a near result needs no rounding
  always_ff @(posedge clk) begin
    stage3_significand <= use_near ? near_normalized[24:1] : far_significand;
    stage3_round <= use_near ? 1'b0 : far_round;
    stage3_sticky <= use_near ? 1'b0 : far_sticky;
    stage3_exponent <= far_exponent[7:0];
    stage3_exponent_next <= far_exponent_next[7:0];
    stage3_far_tiny <= $signed(far_exponent) < 10'sd1;
    stage3_overflow_exact <= $signed(far_exponent) > 10'sd254;
    stage3_overflow_carry <= $signed(far_exponent_next) > 10'sd254;
    stage3_use_near <= use_near;
    stage3_near_base <= stage2_exponent;
    stage3_near_count <= near_count;
    stage3_sign <= stage2_sign;
    stage3_exact_zero <= use_near & near_zero;
    stage3_nan <= stage2_nan;
    stage3_inf <= stage2_inf;
    stage3_inf_sign <= stage2_inf_sign;
    stage3_both_zero <= stage2_both_zero;
    stage3_zero_sign <= stage2_zero_sign;
    stage3_round_down <= stage2_round_down;
    stage3_round_up <= stage2_round_up;
  end

  // Round and pack

  logic        inexact;
  logic        away;
  logic        increment;
  logic [22:0] rounded;
  logic        carry_out;
  logic [9:0]  near_exponent;
  logic [7:0]  exponent_rounded;
  logic        tiny;
  logic        overflow;
  logic [31:0] packed_result;

  assign inexact = stage3_round | stage3_sticky;
  assign away = (stage3_round_down & stage3_sign) | (stage3_round_up & ~stage3_sign);

  // Round to nearest even, or away from zero where the directed mode points outward
  assign increment = (stage3_round_down | stage3_round_up) ? (inexact & away) : (stage3_round & (stage3_sticky | stage3_significand[0]));

  significand_increment u_increment (
    .value     (stage3_significand),
    .increment (increment),
    .rounded   (rounded),
    .carry_out (carry_out)
  );

  assign near_exponent = stage3_near_base - {4'd0, stage3_near_count};

  always_comb begin
    if (stage3_use_near) begin
      exponent_rounded = near_exponent[7:0];
      tiny = $signed(near_exponent) < 10'sd1;
      overflow = 1'b0;
    end else begin
      exponent_rounded = carry_out ? stage3_exponent_next : stage3_exponent;
      tiny = stage3_far_tiny;
      overflow = carry_out ? stage3_overflow_carry : stage3_overflow_exact;
    end
  end

  always_comb begin
    if (stage3_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (stage3_inf) begin
      packed_result = {stage3_inf_sign, 8'hFF, 23'd0};
    end else if (stage3_both_zero) begin
      packed_result = {stage3_zero_sign, 31'd0};
    end else if (stage3_exact_zero) begin
      packed_result = {stage3_round_down, 31'd0};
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
