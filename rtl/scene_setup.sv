// Scene setup

module scene_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [191:0] bounds,
  output logic         done,
  output logic [95:0]  origin_half,
  output logic [95:0]  scale
);

  typedef enum logic [4:0] {
    IDLE,
    HALVE,
    ORDER,
    DISTANCE,
    ALIGN,
    ADD_LOW,
    ADD_MIDDLE,
    ADD_HIGH,
    NORMALIZE,
    ROUND_LOW,
    ROUND_HIGH,
    CLASSIFY,
    DIVIDE,
    REMAINDER,
    QUOTIENT_SELECT,
    QUOTIENT_LOW,
    QUOTIENT_HIGH,
    PACK
  } state_t;

  localparam logic [31:0] PLUS_INFINITY  = 32'h7F80_0000;
  localparam logic [4:0]  DIVIDE_LAST    = 5'd24;
  localparam logic [4:0]  REMAINDER_LAST = 5'd2;

  state_t      state;
  logic [1:0]  axis;
  logic [4:0]  step;

  // Work registers, reused from step to step
  logic [31:0] work_x;
  logic [31:0] work_y;
  logic [26:0] partial_sum;
  logic [26:0] partial_carry;
  logic [24:0] quotient_plus;
  logic [24:0] quotient_minus;
  logic        digit_pending;
  logic        last_plus;
  logic        last_zero;
  logic [9:0]  exponent;
  logic [7:0]  distance;
  logic        carry;
  logic        swap;
  logic        subtract;
  logic        special;
  logic        negative;
  logic        zero;
  logic        tiny;
  logic        h_valid;
  logic        h_power;

  // Halve a value, flushing results below the normal range
  function automatic logic [31:0] halve(input logic [31:0] value);
    logic [31:0] result;
    if (value[30:23] == 8'hFF) begin
      result = value;
    end else if (value[30:23] <= 8'd1) begin
      result = {value[31], 31'd0};
    end else begin
      result = {value[31], value[30:23] - 8'd1, value[22:0]};
    end
    return result;
  endfunction

  // Halve the minimum bounds
  assign origin_half[31:0]  = halve(bounds[31:0]);
  assign origin_half[63:32] = halve(bounds[63:32]);
  assign origin_half[95:64] = halve(bounds[95:64]);

  // Select the axis operands
  logic [31:0] axis_max;
  logic [31:0] axis_min_half;

  always_comb begin
    case (axis)
      2'd1:    axis_max = bounds[159:128];
      2'd2:    axis_max = bounds[191:160];
      default: axis_max = bounds[127:96];
    endcase
    case (axis)
      2'd1:    axis_min_half = origin_half[63:32];
      2'd2:    axis_min_half = origin_half[95:64];
      default: axis_min_half = origin_half[31:0];
    endcase
  end

  // Compare magnitudes in byte slices, so no carry runs the full width
  logic order_swap;

  assign order_swap = work_y[30:23] > work_x[30:23] ||
                      (work_y[30:23] == work_x[30:23] &&
                       (work_y[22:15] > work_x[22:15] ||
                        (work_y[22:15] == work_x[22:15] &&
                         (work_y[14:7] > work_x[14:7] ||
                          (work_y[14:7] == work_x[14:7] && work_y[6:0] > work_x[6:0])))));

  // Order the halves by magnitude, h = x - y
  logic [30:0] larger;
  logic [30:0] smaller;

  assign larger  = swap ? work_y[30:0] : work_x[30:0];
  assign smaller = swap ? work_x[30:0] : work_y[30:0];

  // Align the smaller significand with guard, round and sticky bits
  logic [26:0] smaller_field;
  logic [26:0] smaller_aligned;
  logic [26:0] shifted_out;
  logic [26:0] aligned;

  assign smaller_field = {smaller[30:23] != 8'd0, smaller[22:0], 3'b000};

  always_comb begin
    if (distance >= 8'd27) begin
      smaller_aligned = 27'd0;
      shifted_out     = smaller_field;
    end else begin
      smaller_aligned = smaller_field >> distance[4:0];
      shifted_out     = smaller_field & ~(27'h7FF_FFFF << distance[4:0]);
    end
  end

  // Invert the aligned operand ahead of a subtraction
  assign aligned = {smaller_aligned[26:1], smaller_aligned[0] | (|shifted_out)} ^ {27{subtract}};

  // Add the significands in three slices, work_x holding the larger significand
  logic [10:0] sum_low;
  logic [9:0]  sum_middle;
  logic [8:0]  sum_high;

  assign sum_low    = {1'b0, work_x[6:0], 3'b000} + {1'b0, work_y[9:0]} + {10'd0, subtract};
  assign sum_middle = {1'b0, work_x[15:7]} + {1'b0, work_y[18:10]} + {9'd0, carry};
  assign sum_high   = {1'b0, work_x[23:16]} + {subtract, work_y[26:19]} + {8'd0, carry};

  // Round h to nearest even in two halves
  logic        h_round_up;
  logic [12:0] h_low;
  logic [12:0] h_high;

  assign h_round_up = work_y[2] & (work_y[1] | work_y[0] | work_y[3]);
  assign h_low      = {1'b0, work_y[14:3]} + {12'd0, h_round_up};
  assign h_high     = {1'b0, work_y[26:15]} + {12'd0, carry};

  // Accept h only when positive, finite and normal, with tininess taken before rounding
  logic h_usable;
  logic h_power_of_two;

  assign h_power_of_two = work_x[22:0] == 23'd0;

  assign h_usable = !special && !negative && !zero && !tiny &&
                    (exponent <= 10'd253 || (exponent == 10'd254 && !carry));

  // Step the carry-save radix-2 SRT recurrence for 2^48 / M, with M = work_x[23:0]
  logic [26:0] sum_doubled;
  logic [26:0] carry_doubled;
  logic [3:0]  estimate;
  logic        digit_plus;
  logic        digit_zero;
  logic [26:0] divisor_term;
  logic [26:0] next_sum;
  logic [26:0] next_carry;

  assign sum_doubled   = {partial_sum[25:0], 1'b0};
  assign carry_doubled = {partial_carry[25:0], 1'b0};
  assign estimate      = sum_doubled[26:23] + carry_doubled[26:23];

  // Select digit +1 for an estimate of 2w at or above 0, 0 at -1/2 and -1 below
  assign digit_plus = !estimate[3];
  assign digit_zero = estimate == 4'hF;

  always_comb begin
    if (digit_plus) begin
      divisor_term = ~{3'b000, work_x[23:0]};
    end else if (digit_zero) begin
      divisor_term = 27'd0;
    end else begin
      divisor_term = {3'b000, work_x[23:0]};
    end
  end

  assign next_sum   = sum_doubled ^ carry_doubled ^ divisor_term;
  assign next_carry = {(sum_doubled[25:0] & carry_doubled[25:0]) |
                       (sum_doubled[25:0] & divisor_term[25:0]) |
                       (carry_doubled[25:0] & divisor_term[25:0]), digit_plus};

  // Add the final remainder nine bits a step, rotating the sum in from the top
  logic [9:0] remainder_slice;

  assign remainder_slice = {1'b0, partial_sum[8:0]} + {1'b0, partial_carry[8:0]} + {9'd0, carry};

  // Round the quotient in two halves with the sticky bit set, since 2^48 / M is never whole for M above 2^23
  logic [24:0] quotient;
  logic [12:0] q_low;
  logic [11:0] q_high;

  // Take Q - 1 when the final remainder is negative
  assign quotient = partial_sum[26] ? quotient_minus : quotient_plus;
  assign q_low    = {1'b0, work_x[12:1]} + {12'd0, work_x[0]};

  // Round without a carry out, since 2^48 / M stays below 2^25 - 3 for every M above 2^23
  assign q_high   = work_x[23:12] + {11'd0, carry};

  // Take 260 - e as the scale exponent, the quotient 2^48 / M lying between 2^24 and 2^25
  logic [7:0]  q_exponent;
  logic        q_overflow;
  logic [31:0] q_value;

  assign q_exponent = 8'((h_power ? 10'd261 : 10'd260) - exponent);
  assign q_overflow = h_power ? exponent <= 10'd6 : exponent <= 10'd5;

  always_comb begin
    if (!h_valid) begin
      q_value = 32'd0;
    end else if (q_overflow) begin
      q_value = PLUS_INFINITY;
    end else if (h_power) begin
      q_value = {1'b0, q_exponent, 23'd0};
    end else begin
      q_value = {1'b0, q_exponent, work_x[22:0]};
    end
  end

  // Sequence the steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      axis  <= 2'd0;
      step  <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          axis <= 2'd0;
          if (start) begin
            state <= HALVE;
          end
        end
        HALVE:      state <= ORDER;
        ORDER:      state <= DISTANCE;
        DISTANCE:   state <= ALIGN;
        ALIGN:      state <= ADD_LOW;
        ADD_LOW:    state <= ADD_MIDDLE;
        ADD_MIDDLE: state <= ADD_HIGH;
        ADD_HIGH:   state <= NORMALIZE;
        NORMALIZE: begin
          if (work_y[27] || work_y[26] || work_y[27:0] == 28'd0) begin
            state <= ROUND_LOW;
          end
        end
        ROUND_LOW:  state <= ROUND_HIGH;
        ROUND_HIGH: state <= CLASSIFY;
        CLASSIFY: begin
          step <= 5'd0;
          if (h_usable && !h_power_of_two) begin
            state <= DIVIDE;
          end else begin
            state <= PACK;
          end
        end
        DIVIDE: begin
          step <= step + 5'd1;
          if (step == DIVIDE_LAST) begin
            step  <= 5'd0;
            state <= REMAINDER;
          end
        end
        REMAINDER: begin
          step <= step + 5'd1;
          if (step == REMAINDER_LAST) begin
            state <= QUOTIENT_SELECT;
          end
        end
        QUOTIENT_SELECT: state <= QUOTIENT_LOW;
        QUOTIENT_LOW:    state <= QUOTIENT_HIGH;
        QUOTIENT_HIGH:   state <= PACK;
        PACK: begin
          axis <= axis + 2'd1;
          if (axis == 2'd2) begin
            state <= IDLE;
          end else begin
            state <= HALVE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Flag completion once the last scale is stored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= state == PACK && axis == 2'd2;
    end
  end

  // Gate the wide registers by step
  logic work_x_load;
  logic work_y_load;
  logic divide_load;
  logic scale_load;

  assign work_x_load = state == HALVE || state == ALIGN || state == ROUND_LOW || state == ROUND_HIGH ||
                       state == QUOTIENT_SELECT || state == QUOTIENT_LOW || state == QUOTIENT_HIGH;
  assign work_y_load = state == HALVE || state == ALIGN || state == ADD_LOW || state == ADD_MIDDLE ||
                       state == ADD_HIGH || state == NORMALIZE;
  assign divide_load = state == CLASSIFY || state == DIVIDE || state == REMAINDER;
  assign scale_load  = state == PACK;

  logic work_x_clk;
  logic work_y_clk;
  logic divide_clk;
  logic scale_clk;

  clock_gate u_work_x_gate (
    .clk       (clk),
    .enable    (work_x_load),
    .scan_en   (scan_en),
    .gated_clk (work_x_clk)
  );

  clock_gate u_work_y_gate (
    .clk       (clk),
    .enable    (work_y_load),
    .scan_en   (scan_en),
    .gated_clk (work_y_clk)
  );

  clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (divide_load),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (scale_load),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  // Load work_x with the halved maximum, the larger half, h's significand, then the rounded quotient
  always_ff @(posedge work_x_clk) begin
    case (state)
      HALVE:           work_x <= halve(axis_max);
      ALIGN:           work_x <= {larger[30:23], larger[30:23] != 8'd0, larger[22:0]};
      ROUND_LOW:       work_x <= {work_x[31:12], h_low[11:0]};
      ROUND_HIGH:      work_x <= {work_x[31:24], h_high[12] | h_high[11], h_high[10:0], work_x[11:0]};
      QUOTIENT_SELECT: work_x <= {work_x[31:25], quotient};
      QUOTIENT_LOW:    work_x <= {work_x[31:24], work_x[24:13], q_low[11:0]};
      default:         work_x <= {work_x[31:24], q_high, work_x[11:0]};
    endcase
  end

  // Load work_y with the halved minimum, the aligned smaller significand, the sum, then the normalized sum
  always_ff @(posedge work_y_clk) begin
    case (state)
      HALVE:      work_y <= axis_min_half;
      ALIGN:      work_y <= {5'd0, aligned};
      ADD_LOW:    work_y <= {work_y[31:10], sum_low[9:0]};
      ADD_MIDDLE: work_y <= {work_y[31:19], sum_middle[8:0], work_y[9:0]};
      ADD_HIGH:   work_y <= {4'd0, sum_high, work_y[18:0]};
      default: begin
        if (work_y[27]) begin
          work_y <= {5'd0, work_y[27:2], work_y[1] | work_y[0]};
        end else if (!work_y[26]) begin
          work_y <= {work_y[30:0], 1'b0};
        end
      end
    endcase
  end

  // Update the partial remainder, then resolve it into partial_sum for the sign
  always_ff @(posedge divide_clk) begin
    case (state)
      CLASSIFY: begin
        partial_sum   <= 27'h080_0000;
        partial_carry <= 27'd0;
      end
      DIVIDE: begin
        partial_sum   <= next_sum;
        partial_carry <= next_carry;
      end
      default: begin
        partial_sum   <= {remainder_slice[8:0], partial_sum[26:9]};
        partial_carry <= {9'd0, partial_carry[26:9]};
      end
    endcase
  end

  // Convert the digits on the fly one cycle behind, keeping the digit nets off the quotient registers
  always_ff @(posedge divide_clk) begin
    last_plus     <= digit_plus;
    last_zero     <= digit_zero;
    digit_pending <= state == DIVIDE;
    if (state == CLASSIFY) begin
      quotient_plus  <= 25'd0;
      quotient_minus <= 25'h1FF_FFFF;
    end else if (digit_pending) begin
      if (last_plus) begin
        quotient_plus  <= {quotient_plus[23:0], 1'b1};
        quotient_minus <= {quotient_plus[23:0], 1'b0};
      end else if (last_zero) begin
        quotient_plus  <= {quotient_plus[23:0], 1'b0};
        quotient_minus <= {quotient_minus[23:0], 1'b1};
      end else begin
        quotient_plus  <= {quotient_minus[23:0], 1'b1};
        quotient_minus <= {quotient_minus[23:0], 1'b0};
      end
    end
  end

  // Shift each axis's scale in from the top, so x ends at the bottom
  always_ff @(posedge scale_clk) begin
    scale <= {q_value, scale[95:32]};
  end

  // Chain carries between halves and slices
  always_ff @(posedge clk) begin
    case (state)
      ADD_LOW:      carry <= sum_low[10];
      ADD_MIDDLE:   carry <= sum_middle[9];
      ROUND_LOW:    carry <= h_low[12];
      ROUND_HIGH:   carry <= h_high[12];
      CLASSIFY:     carry <= 1'b0;
      REMAINDER:    carry <= remainder_slice[9];
      QUOTIENT_LOW: carry <= q_low[12];
      default: begin
      end
    endcase
  end

  // Update step flags
  always_ff @(posedge clk) begin
    case (state)
      ORDER: begin
        swap     <= order_swap;
        subtract <= work_x[31] == work_y[31];
        special  <= work_x[30:23] == 8'hFF || work_y[30:23] == 8'hFF;
      end
      DISTANCE: begin
        distance <= swap ? work_y[30:23] - work_x[30:23] : work_x[30:23] - work_y[30:23];
        negative <= swap ? !work_y[31] : work_x[31];
      end
      ALIGN: begin
        exponent <= {2'b00, larger[30:23]};
      end
      NORMALIZE: begin
        zero <= work_y[27:0] == 28'd0;
        if (work_y[27]) begin
          exponent <= exponent + 10'd1;
        end else if (!work_y[26] && work_y[27:0] != 28'd0) begin
          exponent <= exponent - 10'd1;
        end
      end
      ROUND_LOW: begin
        tiny <= exponent[9] || exponent == 10'd0;
      end
      CLASSIFY: begin
        h_valid  <= h_usable;
        h_power  <= h_power_of_two;
        exponent <= exponent + {9'd0, carry};
      end
      default: begin
      end
    endcase
  end

endmodule
