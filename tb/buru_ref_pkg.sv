// Leaf reference model

package buru_ref_pkg;

  import fp32_ref_pkg::*;

  // Record fields
  function automatic logic [31:0] record_term(input logic [1023:0] record, input int row, input int column);
    return record[32 * (4 * row + column) +: 32];
  endfunction

  function automatic logic [23:0] record_index(input logic [1023:0] record);
    return record[407:384];
  endfunction

  function automatic logic [7:0] record_mask(input logic [1023:0] record);
    return record[415:408];
  endfunction

  function automatic logic [31:0] record_box_min(input logic [1023:0] record, input int axis);
    return record[416 + 32 * axis +: 32];
  endfunction

  function automatic logic [31:0] record_box_max(input logic [1023:0] record, input int axis);
    return record[512 + 32 * axis +: 32];
  endfunction

  // Scene setup of one axis, as {origin_half, scale}
  function automatic logic [63:0] axis_setup(input logic [31:0] minimum, input logic [31:0] maximum);
    /* verilator no_inline_task */
    logic [31:0] half_range;
    logic [31:0] scale;
    logic [31:0] origin_half;
    origin_half = fp_scale_down(minimum, 1);
    half_range = fp_sub(fp_scale_down(maximum, 1), origin_half, MODE_RN);
    if (!half_range[31] && fp_is_normal(half_range)) begin
      scale = fp_div_normal(32'h4300_0000, half_range, MODE_RN);
    end else begin
      scale = FP_POS_ZERO;
    end
    return {origin_half, scale};
  endfunction

  // Scene setup of all axes from {max z, max y, max x, min z, min y, min x}
  function automatic logic [191:0] scene_setup(input logic [191:0] scene);
    /* verilator no_inline_task */
    logic [191:0] setup;
    for (int axis = 0; axis < 3; axis++) begin
      setup[64 * axis +: 64] = axis_setup(scene[32 * axis +: 32], scene[96 + 32 * axis +: 32]);
    end
    return setup;
  endfunction

  // Quantized code of a value of q
  function automatic logic [7:0] quantize(input logic [31:0] q);
    /* verilator no_inline_task */
    logic [23:0] significand;
    if (fp_is_nan(q) || q[31]) begin
      return 8'd0;
    end
    if (q[30:0] < 31'h3F00_0000) begin
      return 8'd0;
    end
    if (q[30:0] >= 31'h42FF_0000) begin
      return 8'd255;
    end
    significand = {1'b1, q[22:0]};
    return 8'(significand >> (149 - int'(q[30:23])));
  endfunction

  // Code of one axis
  function automatic logic [7:0] axis_code(input logic [31:0] lower, input logic [31:0] upper,
                                           input logic [63:0] setup);
    /* verilator no_inline_task */
    logic [31:0] centre_half;
    logic [31:0] offset;
    logic [31:0] q;
    centre_half = fp_add(fp_scale_down(lower, 2), fp_scale_down(upper, 2), MODE_RN);
    offset = fp_sub(centre_half, setup[63:32], MODE_RN);
    q = fp_mul(offset, setup[31:0], MODE_RN);
    return quantize(q);
  endfunction

  // Interleave from the most significant end, x above y above z
  function automatic logic [23:0] morton_interleave(input logic [7:0] x, input logic [7:0] y,
                                                    input logic [7:0] z);
    /* verilator no_inline_task */
    logic [23:0] code;
    for (int k = 0; k < 8; k++) begin
      code[3 * k + 2] = x[k];
      code[3 * k + 1] = y[k];
      code[3 * k] = z[k];
    end
    return code;
  endfunction

  // World box as {upper z, y, x, lower z, y, x}
  function automatic logic [191:0] world_box(input logic [1023:0] record);
    /* verilator no_inline_task */
    logic [191:0] box;
    logic [31:0] term;
    logic [31:0] lower_sum;
    logic [31:0] upper_sum;
    logic [31:0] lower_product;
    logic [31:0] upper_product;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        term = record_term(record, row, column);
        // Choose each bound by the sign bit of the term
        if (term[31]) begin
          lower_product = fp_mul(term, record_box_max(record, column), MODE_RD);
          upper_product = fp_mul(term, record_box_min(record, column), MODE_RU);
        end else begin
          lower_product = fp_mul(term, record_box_min(record, column), MODE_RD);
          upper_product = fp_mul(term, record_box_max(record, column), MODE_RU);
        end
        if (column == 0) begin
          lower_sum = lower_product;
          upper_sum = upper_product;
        end else begin
          lower_sum = fp_add(lower_sum, lower_product, MODE_RD);
          upper_sum = fp_add(upper_sum, upper_product, MODE_RU);
        end
      end
      box[32 * row +: 32] = fp_add(lower_sum, record_term(record, row, 3), MODE_RD);
      box[96 + 32 * row +: 32] = fp_add(upper_sum, record_term(record, row, 3), MODE_RU);
    end
    return box;
  endfunction

  // Empty rule
  function automatic bit box_is_empty(input logic [191:0] box, input logic [7:0] mask);
    /* verilator no_inline_task */
    bit empty;
    empty = mask == 8'd0;
    for (int axis = 0; axis < 3; axis++) begin
      if (fp_is_nan(box[32 * axis +: 32]) || fp_is_nan(box[96 + 32 * axis +: 32])) begin
        empty = 1'b1;
      end
      if (box[32 * axis +: 32] == FP_POS_INF || box[96 + 32 * axis +: 32] == FP_NEG_INF) begin
        empty = 1'b1;
      end
    end
    return empty;
  endfunction

  // Morton code of a non-empty box
  function automatic logic [23:0] box_morton(input logic [191:0] box, input logic [191:0] setup);
    /* verilator no_inline_task */
    logic [7:0] codes [3];
    for (int axis = 0; axis < 3; axis++) begin
      codes[axis] = axis_code(box[32 * axis +: 32], box[96 + 32 * axis +: 32], setup[64 * axis +: 64]);
    end
    return morton_interleave(codes[0], codes[1], codes[2]);
  endfunction

  // Leaf before binning, as {empty, morton, leaf} with a previous index of 0
  function automatic logic [280:0] leaf_unlinked(input logic [1023:0] record, input logic [191:0] setup);
    /* verilator no_inline_task */
    logic [191:0] box;
    logic [23:0] morton;
    logic [255:0] leaf;
    box = world_box(record);
    if (box_is_empty(box, record_mask(record))) begin
      box = {FP_NEG_INF, FP_NEG_INF, FP_NEG_INF, FP_POS_INF, FP_POS_INF, FP_POS_INF};
      morton = 24'd0;
      leaf = {16'd0, 24'hFF_FFFF, record_index(record), box};
      return {1'b1, morton, leaf};
    end
    morton = box_morton(box, setup);
    leaf = {morton[15:0], 24'd0, record_index(record), box};
    return {1'b0, morton, leaf};
  endfunction

endpackage
