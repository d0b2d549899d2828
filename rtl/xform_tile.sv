// Instance transform tile

module xform_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         ld_cfg,
  input  logic         ld_rec,
  input  logic [607:0] ld_data,
  output logic         res_valid,
  output logic [255:0] res_data
);

  // Cycles from ld_rec to res_valid, set by the schedule below
  localparam int LATENCY = 48;

  // Unit latencies from operands to a readable result
  localparam int MULTIPLY_LATENCY = 4;
  localparam int ADD_LATENCY = 4;

  // Operation offsets, counted from the cycle in which the record sits in the input register.
  // Records arrive a whole number of frames of 12 to 16 cycles apart, so no two offsets of
  // one unit may differ by a multiple of 12 to 16. The multiplier works at offsets 1 to 9
  // and 42, the adder at the odd offsets 7 to 17 and the even offsets 34 and 38, so the
  // centre sum waits 17 cycles for a free slot. No operation takes offset 0, which leaves
  // a cycle to register the operand selects.
  localparam int PRODUCT_LOWER_0 = 1;
  localparam int PRODUCT_LOWER_1 = 2;
  localparam int PRODUCT_UPPER_0 = 4;
  localparam int PRODUCT_UPPER_1 = 5;
  localparam int PRODUCT_LOWER_2 = 7;
  localparam int PRODUCT_UPPER_2 = 9;
  localparam int QUANTIZE = 42;
  localparam int SUM_LOWER_0 = 7;
  localparam int SUM_UPPER_0 = 9;
  localparam int SUM_LOWER_1 = 11;
  localparam int SUM_UPPER_1 = 13;
  localparam int SUM_LOWER_2 = 15;
  localparam int SUM_UPPER_2 = 17;
  localparam int CENTRE = 34;
  localparam int OFFSET = 38;

  // Copy and hold loads, each value kept for one frame of at least 12 cycles
  localparam int RECORD_COPY_0 = 11;
  localparam int RECORD_COPY_1 = 23;
  localparam int RECORD_COPY_2 = 35;
  localparam int BOUND_HOLD = 12;

  // The result register loads as the quantized value leaves the multiplier
  localparam int RESULT = LATENCY - 2;

  assign scan_out = 4'd0;

  // Input registers
  logic         record_strobe;
  logic         config_strobe;
  logic [607:0] input_data;
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_strobe <= 1'b0;
      config_strobe <= 1'b0;
    end else begin
      record_strobe <= ld_rec;
      config_strobe <= ld_cfg;
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ld_rec | ld_cfg),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= ld_data;
  end

  // Origin_half and scale per axis
  logic [2:0][31:0] origin_half;
  logic [2:0][31:0] scale;
  logic             config_clk;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_strobe),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    origin_half <= input_data[95:0];
    scale <= input_data[191:96];
  end

  // Record ages
  logic [RESULT:0] record_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_at[RESULT:1] <= '0;
    end else begin
      record_at[RESULT:1] <= record_at[RESULT-1:0];
    end
  end

  assign record_at[0] = record_strobe;

  // Copy the translations, index and mask, which are needed after the first frame
  logic [2:0][31:0] translation;
  logic [23:0]      index_first;
  logic [23:0]      index_second;
  logic [23:0]      index_third;
  logic             mask_set_first;
  logic             mask_set_second;
  logic             mask_set_third;
  logic             first_copy_clk;
  logic             second_copy_clk;
  logic             third_copy_clk;

  clock_gate u_first_copy_gate (
    .clk       (clk),
    .enable    (record_at[RECORD_COPY_0]),
    .scan_en   (scan_en),
    .gated_clk (first_copy_clk)
  );

  clock_gate u_second_copy_gate (
    .clk       (clk),
    .enable    (record_at[RECORD_COPY_1]),
    .scan_en   (scan_en),
    .gated_clk (second_copy_clk)
  );

  clock_gate u_third_copy_gate (
    .clk       (clk),
    .enable    (record_at[RECORD_COPY_2]),
    .scan_en   (scan_en),
    .gated_clk (third_copy_clk)
  );

  always_ff @(posedge first_copy_clk) begin
    translation[0] <= input_data[127:96];
    translation[1] <= input_data[255:224];
    translation[2] <= input_data[383:352];
    index_first <= input_data[407:384];
    mask_set_first <= input_data[415:408] != 8'd0;
  end

  always_ff @(posedge second_copy_clk) begin
    index_second <= index_first;
    mask_set_second <= mask_set_first;
  end

  always_ff @(posedge third_copy_clk) begin
    index_third <= index_second;
    mask_set_third <= mask_set_second;
  end

  // Axis lanes
  logic [2:0][31:0] box_min;
  logic [2:0][31:0] box_max;
  logic [2:0][31:0] lower;
  logic [2:0][31:0] upper;
  logic [2:0][31:0] quantized;
  logic [2:0]       product_lower_step;
  logic [2:0]       product_upper_step;
  logic [2:0]       sum_lower_step;
  logic [2:0]       sum_upper_step;
  logic [2:0]       next_product_lower;
  logic [2:0]       next_product_upper;
  logic [2:0]       next_sum_lower;
  logic [2:0]       next_sum_upper;
  logic [2:0]       lower_load;
  logic [2:0]       upper_load;

  assign box_min = input_data[511:416];
  assign box_max = input_data[607:512];
  assign product_lower_step = {record_at[PRODUCT_LOWER_2], record_at[PRODUCT_LOWER_1], record_at[PRODUCT_LOWER_0]};
  assign product_upper_step = {record_at[PRODUCT_UPPER_2], record_at[PRODUCT_UPPER_1], record_at[PRODUCT_UPPER_0]};
  assign sum_lower_step = {record_at[SUM_LOWER_2], record_at[SUM_LOWER_1], record_at[SUM_LOWER_0]};
  assign sum_upper_step = {record_at[SUM_UPPER_2], record_at[SUM_UPPER_1], record_at[SUM_UPPER_0]};

  // Announce each operation a cycle ahead
  assign next_product_lower = {record_at[PRODUCT_LOWER_2-1], record_at[PRODUCT_LOWER_1-1], record_at[PRODUCT_LOWER_0-1]};
  assign next_product_upper = {record_at[PRODUCT_UPPER_2-1], record_at[PRODUCT_UPPER_1-1], record_at[PRODUCT_UPPER_0-1]};
  assign next_sum_lower = {record_at[SUM_LOWER_2-1], record_at[SUM_LOWER_1-1], record_at[SUM_LOWER_0-1]};
  assign next_sum_upper = {record_at[SUM_UPPER_2-1], record_at[SUM_UPPER_1-1], record_at[SUM_UPPER_0-1]};

  // Capture each final sum as it leaves the adder, then move it on once a frame
  assign lower_load = {record_at[SUM_LOWER_2 + ADD_LATENCY + 2 * BOUND_HOLD], record_at[SUM_LOWER_2 + ADD_LATENCY + BOUND_HOLD], record_at[SUM_LOWER_2 + ADD_LATENCY]};
  assign upper_load = {record_at[SUM_UPPER_2 + ADD_LATENCY + 2 * BOUND_HOLD], record_at[SUM_UPPER_2 + ADD_LATENCY + BOUND_HOLD], record_at[SUM_UPPER_2 + ADD_LATENCY]};

  for (genvar axis = 0; axis < 3; axis++) begin : g_lane
    xform_lane u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .next_product_lower (next_product_lower),
      .next_product_upper (next_product_upper),
      .next_quantize      (record_at[QUANTIZE-1]),
      .next_sum_lower     (next_sum_lower),
      .next_sum_upper     (next_sum_upper),
      .next_centre        (record_at[CENTRE-1]),
      .next_offset        (record_at[OFFSET-1]),
      .early_product_load (record_at[PRODUCT_LOWER_0 + MULTIPLY_LATENCY] | record_at[PRODUCT_UPPER_0 + MULTIPLY_LATENCY]),
      .late_product_load  (record_at[PRODUCT_LOWER_1 + MULTIPLY_LATENCY]),
      .lower_load         (lower_load),
      .upper_load         (upper_load),
      .terms              (input_data[128*axis+95 : 128*axis]),
      .translation        (translation[axis]),
      .box_min            (box_min),
      .box_max            (box_max),
      .origin_half        (origin_half[axis]),
      .scale              (scale[axis]),
      .lower              (lower[axis]),
      .upper              (upper[axis]),
      .quantized          (quantized[axis])
    );
  end

  // Mark the leaf empty for a zero mask, a NaN bound, a lower bound of +inf or an upper bound of -inf
  logic [2:0]  axis_empty;
  logic        empty;
  logic [23:0] morton;

  for (genvar axis = 0; axis < 3; axis++) begin : g_empty
    logic lower_nan;
    logic upper_nan;
    assign lower_nan = (lower[axis][30:23] == 8'hFF) & (lower[axis][22:0] != 23'd0);
    assign upper_nan = (upper[axis][30:23] == 8'hFF) & (upper[axis][22:0] != 23'd0);
    assign axis_empty[axis] = lower_nan | upper_nan | (lower[axis] == 32'h7F80_0000) | (upper[axis] == 32'hFF80_0000);
  end

  assign empty = ~mask_set_third | (|axis_empty);

  morton_quant u_morton (
    .quantized (quantized),
    .morton    (morton)
  );

  // Result register, zero while no result is valid
  logic [255:0] result;

  always_comb begin
    result = '0;
    result[119:96] = index_third;
    result[120] = empty;
    if (empty) begin
      result[95:0] = {3{32'h7F80_0000}};
      result[223:128] = {3{32'hFF80_0000}};
    end else begin
      result[95:0] = lower;
      result[223:128] = upper;
      result[247:224] = morton;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= record_at[RESULT];
      res_data <= record_at[RESULT] ? result : '0;
    end
  end

  // Check the schedule. Each unit takes one operation a cycle, records come at least a frame
  // apart, and no configuration beat arrives while a record still needs the configuration.
  logic [6:0] multiply_steps;
  logic [7:0] add_steps;

  assign multiply_steps = {product_lower_step, product_upper_step, record_at[QUANTIZE]};
  assign add_steps = {sum_lower_step, sum_upper_step, record_at[CENTRE], record_at[OFFSET]};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((multiply_steps & (multiply_steps - 7'd1)) == 7'd0)
        else $error("xform_tile: multiplier booked twice, steps %b", multiply_steps);
      assert ((add_steps & (add_steps - 8'd1)) == 8'd0)
        else $error("xform_tile: adder booked twice, steps %b", add_steps);
      assert (!(record_strobe && (record_at[BOUND_HOLD-1:1] != '0)))
        else $error("xform_tile: records closer than one frame");
      assert (!(config_strobe && (record_strobe || (record_at[QUANTIZE:1] != '0))))
        else $error("xform_tile: configuration beat while a record is in the tile");
    end
  end

endmodule
