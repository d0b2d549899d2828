// Transform tile axis lane

module xform_lane (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            next_product_lower,
  input  logic [2:0]            next_product_upper,
  input  logic                  next_quantize,
  input  logic [2:0]            next_sum_lower,
  input  logic [2:0]            next_sum_upper,
  input  logic                  next_centre,
  input  logic                  next_offset,
  input  logic                  early_product_load,
  input  logic                  late_product_load,
  input  logic [2:0]            lower_load,
  input  logic [2:0]            upper_load,
  input  logic [2:0][31:0]      terms,
  input  logic [31:0]           translation,
  input  logic [2:0][31:0]      box_min,
  input  logic [2:0][31:0]      box_max,
  input  logic [31:0]           origin_half,
  input  logic [31:0]           scale,
  output logic [31:0]           lower,
  output logic [31:0]           upper,
  output logic [31:0]           quantized
);

  logic [31:0] multiply_a;
  logic [31:0] multiply_b;
  logic [31:0] multiply_result;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_result;
  logic [31:0] early_product;
  logic [31:0] late_product;
  logic [2:0][31:0] lower_hold;
  logic [2:0][31:0] upper_hold;

  // Register the operand selects a cycle ahead, a copy in every lane to keep their fanout low
  logic [3:0] multiply_select;
  logic       multiply_round_down;
  logic       multiply_round_up;
  logic [2:0] add_a_select;
  logic [4:0] add_b_select;
  logic       add_round_down;
  logic       add_round_up;
  logic       add_quarter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_select <= '0;
      multiply_round_down <= 1'b0;
      multiply_round_up <= 1'b0;
      add_a_select <= '0;
      add_b_select <= '0;
      add_round_down <= 1'b0;
      add_round_up <= 1'b0;
      add_quarter <= 1'b0;
    end else begin
      multiply_select <= {next_quantize, next_product_lower | next_product_upper};
      multiply_round_down <= |next_product_lower;
      multiply_round_up <= |next_product_upper;
      add_a_select[0] <= next_sum_lower[0] | next_sum_upper[0];
      add_a_select[1] <= next_sum_lower[1] | next_sum_lower[2] | next_sum_upper[1] | next_sum_upper[2] | next_offset;
      add_a_select[2] <= next_centre;
      add_b_select[0] <= next_sum_lower[0];
      add_b_select[1] <= next_sum_upper[0] | next_sum_lower[1] | next_sum_upper[1];
      add_b_select[2] <= next_sum_lower[2] | next_sum_upper[2];
      add_b_select[3] <= next_centre;
      add_b_select[4] <= next_offset;
      add_round_down <= |next_sum_lower;
      add_round_up <= |next_sum_upper;
      add_quarter <= next_centre;
    end
  end

  // Take the minimum for a lower product of a positive term or an upper product of a negative one
  logic [2:0][31:0] bound;

  for (genvar column = 0; column < 3; column++) begin : g_bound
    assign bound[column] = (multiply_round_up ^ terms[column][31]) ? box_max[column] : box_min[column];
  end

  // Multiplier operands: a term and its bound, or the offset centre and the scale
  assign multiply_a = ({32{multiply_select[0]}} & terms[0])
                    | ({32{multiply_select[1]}} & terms[1])
                    | ({32{multiply_select[2]}} & terms[2])
                    | ({32{multiply_select[3]}} & add_result);
  assign multiply_b = ({32{multiply_select[0]}} & bound[0])
                    | ({32{multiply_select[1]}} & bound[1])
                    | ({32{multiply_select[2]}} & bound[2])
                    | ({32{multiply_select[3]}} & scale);

  fp32_mul u_multiply (
    .clk        (clk),
    .operand_a  (multiply_a),
    .operand_b  (multiply_b),
    .round_down (multiply_round_down),
    .round_up   (multiply_round_up),
    .result     (multiply_result)
  );

  // Hold the products that wait for their partner
  logic early_clk;
  logic late_clk;

  clock_gate u_early_gate (
    .clk       (clk),
    .enable    (early_product_load),
    .scan_en   (scan_en),
    .gated_clk (early_clk)
  );

  clock_gate u_late_gate (
    .clk       (clk),
    .enable    (late_product_load),
    .scan_en   (scan_en),
    .gated_clk (late_clk)
  );

  always_ff @(posedge early_clk) begin
    early_product <= multiply_result;
  end

  always_ff @(posedge late_clk) begin
    late_product <= multiply_result;
  end

  // Adder operands, two products for the first sums and the previous sum for the later ones
  assign add_a = ({32{add_a_select[0]}} & early_product)
               | ({32{add_a_select[1]}} & add_result)
               | ({32{add_a_select[2]}} & lower_hold[1]);
  assign add_b = ({32{add_b_select[0]}} & late_product)
               | ({32{add_b_select[1]}} & multiply_result)
               | ({32{add_b_select[2]}} & translation)
               | ({32{add_b_select[3]}} & upper_hold[1])
               | ({32{add_b_select[4]}} & {~origin_half[31], origin_half[30:0]});

  fp32_add u_add (
    .clk        (clk),
    .operand_a  (add_a),
    .operand_b  (add_b),
    .round_down (add_round_down),
    .round_up   (add_round_up),
    .quarter    (add_quarter),
    .result     (add_result)
  );

  // Carry both bounds to the result, one register a frame
  for (genvar stage = 0; stage < 3; stage++) begin : g_bound_hold
    logic lower_clk;
    logic upper_clk;

    clock_gate u_lower_gate (
      .clk       (clk),
      .enable    (lower_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (lower_clk)
    );

    clock_gate u_upper_gate (
      .clk       (clk),
      .enable    (upper_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (upper_clk)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge lower_clk) begin
        lower_hold[stage] <= add_result;
      end

      always_ff @(posedge upper_clk) begin
        upper_hold[stage] <= add_result;
      end
    end else begin : g_next
      always_ff @(posedge lower_clk) begin
        lower_hold[stage] <= lower_hold[stage-1];
      end

      always_ff @(posedge upper_clk) begin
        upper_hold[stage] <= upper_hold[stage-1];
      end
    end
  end

  assign lower = lower_hold[2];
  assign upper = upper_hold[2];
  assign quantized = multiply_result;

endmodule
