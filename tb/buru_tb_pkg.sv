// Bench record and random utilities

package buru_tb_pkg;

  // Random sequence step
  function automatic logic [63:0] next_random_state(input logic [63:0] state);
    /* verilator no_inline_task */
    logic [63:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  // Random filler for the unused bits of a record
  function automatic logic [1023:0] filler_from(input logic [63:0] seed);
    /* verilator no_inline_task */
    logic [1023:0] filler;
    logic [63:0] state;
    state = seed | 64'd1;
    for (int word = 0; word < 16; word++) begin
      state = next_random_state(state);
      filler[64 * word +: 64] = state;
    end
    return filler;
  endfunction

  // Record fields
  function automatic logic [1023:0] record_from_fields(input logic [31:0] terms [12], input logic [31:0] box_min [3],
                                                       input logic [31:0] box_max [3], input logic [23:0] index,
                                                       input logic [7:0] mask, input logic [1023:0] filler);
    /* verilator no_inline_task */
    logic [1023:0] record;
    record = filler;
    for (int term = 0; term < 12; term++) begin
      record[32 * term +: 32] = terms[term];
    end
    record[407:384] = index;
    record[415:408] = mask;
    for (int axis = 0; axis < 3; axis++) begin
      record[416 + 32 * axis +: 32] = box_min[axis];
      record[512 + 32 * axis +: 32] = box_max[axis];
    end
    return record;
  endfunction

endpackage
