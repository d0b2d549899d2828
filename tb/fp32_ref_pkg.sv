// FP32 reference arithmetic

package fp32_ref_pkg;

  // Rounding modes
  localparam logic [1:0] MODE_RN = 2'd0;
  localparam logic [1:0] MODE_RD = 2'd1;
  localparam logic [1:0] MODE_RU = 2'd2;

  // Special encodings
  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;
  localparam logic [31:0] FP_POS_INF = 32'h7F80_0000;
  localparam logic [31:0] FP_NEG_INF = 32'hFF80_0000;
  localparam logic [31:0] FP_POS_MAX = 32'h7F7F_FFFF;
  localparam logic [31:0] FP_NEG_MAX = 32'hFF7F_FFFF;
  localparam logic [31:0] FP_POS_MIN_NORMAL = 32'h0080_0000;
  localparam logic [31:0] FP_NEG_MIN_NORMAL = 32'h8080_0000;
  localparam logic [31:0] FP_POS_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;

  // Classes
  function automatic bit fp_is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic bit fp_is_inf(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 23'd0;
  endfunction

  // Subnormals read as zero
  function automatic bit fp_is_zero(input logic [31:0] value);
    return value[30:23] == 8'd0;
  endfunction

  function automatic bit fp_is_normal(input logic [31:0] value);
    return value[30:23] != 8'd0 && value[30:23] != 8'hFF;
  endfunction

  function automatic logic [31:0] fp_negate(input logic [31:0] value);
    return {~value[31], value[30:0]};
  endfunction

  // Position of the leading one, by halving the search range
  function automatic int leading_one(input logic [63:0] value);
    /* verilator no_inline_task */
    int position;
    logic [63:0] rest;
    position = 0;
    rest = value;
    if (rest[63:32] != 32'd0) begin
      position += 32;
      rest = rest >> 32;
    end
    if (rest[31:16] != 16'd0) begin
      position += 16;
      rest = rest >> 16;
    end
    if (rest[15:8] != 8'd0) begin
      position += 8;
      rest = rest >> 8;
    end
    if (rest[7:4] != 4'd0) begin
      position += 4;
      rest = rest >> 4;
    end
    if (rest[3:2] != 2'd0) begin
      position += 2;
      rest = rest >> 2;
    end
    if (rest[1] != 1'b0) begin
      position += 1;
    end
    return position;
  endfunction

  // Overflow result per mode
  function automatic logic [31:0] overflow_result(input bit sign, input logic [1:0] mode);
    /* verilator no_inline_task */
    if (mode == MODE_RD) begin
      return sign ? FP_NEG_INF : FP_POS_MAX;
    end
    if (mode == MODE_RU) begin
      return sign ? FP_NEG_MAX : FP_POS_INF;
    end
    return sign ? FP_NEG_INF : FP_POS_INF;
  endfunction

  // Tiny result per mode, decided before rounding
  function automatic logic [31:0] tiny_result(input bit sign, input logic [1:0] mode);
    /* verilator no_inline_task */
    if (mode == MODE_RD) begin
      return sign ? FP_NEG_MIN_NORMAL : FP_POS_ZERO;
    end
    if (mode == MODE_RU) begin
      return sign ? FP_NEG_ZERO : FP_POS_MIN_NORMAL;
    end
    return sign ? FP_NEG_ZERO : FP_POS_ZERO;
  endfunction

  // Round a non-zero exact magnitude to FP32
  // The magnitude is significand * 2^scale, plus a fraction of one unit of
  // the significand's bit 0 when sticky is set. Callers keep at least two
  // bits below the rounding point whenever sticky is set.
  function automatic logic [31:0] round_pack(input bit sign, input logic [63:0] significand,
                                             input int scale, input bit sticky,
                                             input logic [1:0] mode);
    /* verilator no_inline_task */
    int top_bit;
    int exponent;
    int shift;
    int biased;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    bit inexact;
    bit round_up;
    top_bit = leading_one(significand);
    exponent = top_bit + scale;

    // Flush tiny results outward
    if (exponent < -126) begin
      return tiny_result(sign, mode);
    end

    // Split kept and dropped bits
    shift = top_bit - 23;
    if (shift > 0) begin
      kept = significand >> shift;
      rest = significand & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
    end else begin
      kept = significand << (-shift);
      rest = 64'd0;
      half = 64'd1;
    end
    inexact = rest != 64'd0 || sticky;

    // Choose the rounding direction
    if (mode == MODE_RN) begin
      round_up = rest > half || (rest == half && (sticky || kept[0]));
    end else if (mode == MODE_RD) begin
      round_up = sign && inexact;
    end else begin
      round_up = !sign && inexact;
    end
    if (round_up) begin
      kept = kept + 64'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        exponent = exponent + 1;
      end
    end

    // Saturate per mode on overflow
    biased = exponent + 127;
    if (biased >= 255) begin
      return overflow_result(sign, mode);
    end
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  // Product
  function automatic logic [31:0] fp_mul(input logic [31:0] left, input logic [31:0] right,
                                         input logic [1:0] mode);
    /* verilator no_inline_task */
    bit sign;
    logic [63:0] product;
    int scale;
    sign = left[31] ^ right[31];
    if (fp_is_nan(left) || fp_is_nan(right)) begin
      return FP_QNAN;
    end
    if (fp_is_inf(left) || fp_is_inf(right)) begin
      if (fp_is_zero(left) || fp_is_zero(right)) begin
        return FP_QNAN;
      end
      return {sign, FP_POS_INF[30:0]};
    end
    if (fp_is_zero(left) || fp_is_zero(right)) begin
      return {sign, 31'd0};
    end
    product = {41'd1, left[22:0]} * {41'd1, right[22:0]};
    scale = int'(left[30:23]) + int'(right[30:23]) - 300;
    return round_pack(sign, product, scale, 1'b0, mode);
  endfunction

  // Sum
  function automatic logic [31:0] fp_add(input logic [31:0] left, input logic [31:0] right,
                                         input logic [1:0] mode);
    /* verilator no_inline_task */
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [63:0] larger_aligned;
    logic [63:0] smaller_full;
    logic [63:0] smaller_aligned;
    logic [63:0] total;
    int difference;
    int scale;
    bit sticky;

    // Take NaNs and infinities first
    if (fp_is_nan(left) || fp_is_nan(right)) begin
      return FP_QNAN;
    end
    if (fp_is_inf(left) && fp_is_inf(right)) begin
      if (left[31] != right[31]) begin
        return FP_QNAN;
      end
      return left;
    end
    if (fp_is_inf(left)) begin
      return left;
    end
    if (fp_is_inf(right)) begin
      return right;
    end

    // Take zeros next
    if (fp_is_zero(left) && fp_is_zero(right)) begin
      if (left[31] == right[31]) begin
        return {left[31], 31'd0};
      end
      return (mode == MODE_RD) ? FP_NEG_ZERO : FP_POS_ZERO;
    end
    if (fp_is_zero(left)) begin
      return right;
    end
    if (fp_is_zero(right)) begin
      return left;
    end

    // Order by magnitude
    if (left[30:0] >= right[30:0]) begin
      larger = left;
      smaller = right;
    end else begin
      larger = right;
      smaller = left;
    end

    // Align with 30 guard bits and a sticky bit
    difference = int'(larger[30:23]) - int'(smaller[30:23]);
    larger_aligned = {41'd1, larger[22:0]} << 30;
    smaller_full = {41'd1, smaller[22:0]} << 30;
    if (difference > 60) begin
      smaller_aligned = 64'd0;
      sticky = 1'b1;
    end else begin
      smaller_aligned = smaller_full >> difference;
      sticky = (smaller_full & ((64'd1 << difference) - 64'd1)) != 64'd0;
    end
    scale = int'(larger[30:23]) - 150 - 30;

    // Add or subtract magnitudes
    if (larger[31] == smaller[31]) begin
      total = larger_aligned + smaller_aligned;
    end else begin
      total = larger_aligned - smaller_aligned;
      // Borrow one unit so that the sticky fraction stays positive
      if (sticky) begin
        total = total - 64'd1;
      end
      if (total == 64'd0 && !sticky) begin
        return (mode == MODE_RD) ? FP_NEG_ZERO : FP_POS_ZERO;
      end
    end
    return round_pack(larger[31], total, scale, sticky, mode);
  endfunction

  function automatic logic [31:0] fp_sub(input logic [31:0] left, input logic [31:0] right,
                                         input logic [1:0] mode);
    /* verilator no_inline_task */
    return fp_add(left, fp_negate(right), mode);
  endfunction

  // Quotient of two normal numbers
  function automatic logic [31:0] fp_div_normal(input logic [31:0] dividend, input logic [31:0] divisor,
                                                input logic [1:0] mode);
    /* verilator no_inline_task */
    logic [63:0] numerator;
    logic [63:0] denominator;
    logic [63:0] quotient;
    logic [63:0] remainder;
    int scale;
    numerator = {41'd1, dividend[22:0]} << 26;
    denominator = {41'd1, divisor[22:0]};
    quotient = numerator / denominator;
    remainder = numerator % denominator;
    scale = int'(dividend[30:23]) - int'(divisor[30:23]) - 26;
    return round_pack(dividend[31] ^ divisor[31], quotient, scale, remainder != 64'd0, mode);
  endfunction

  // Halving and quartering
  function automatic logic [31:0] fp_scale_down(input logic [31:0] value, input int steps);
    /* verilator no_inline_task */
    if (value[30:23] == 8'd0) begin
      return {value[31], 31'd0};
    end
    if (value[30:23] == 8'hFF) begin
      return value;
    end
    if (int'(value[30:23]) <= steps) begin
      return {value[31], 31'd0};
    end
    return {value[31], value[30:23] - 8'(steps), value[22:0]};
  endfunction

endpackage
