// Significand rounding increment

module significand_increment (
  input  logic [23:0] value,
  input  logic        increment,
  output logic [22:0] rounded,
  output logic        carry_out
);

  // Increment six-bit blocks locally and select each by the carry into it.
  // A plain 24-bit increment is rebuilt as a ripple of half adders by the
  // generic mapping and full-adder extraction, which misses the clock.
  (* keep *) logic [3:0]  block_ones;
  (* keep *) logic [3:0]  block_carry;
  logic [23:0] result;

  for (genvar block = 0; block < 4; block++) begin : g_block
    (* keep *) logic [5:0] local_sum;
    assign block_ones[block] = &value[6*block+5 -: 6];
    assign local_sum = value[6*block+5 -: 6] + 6'd1;
    assign result[6*block+5 -: 6] = block_carry[block] ? local_sum : value[6*block+5 -: 6];
  end

  assign block_carry[0] = increment;
  assign block_carry[1] = increment & block_ones[0];
  assign block_carry[2] = increment & block_ones[0] & block_ones[1];
  assign block_carry[3] = increment & block_ones[0] & block_ones[1] & block_ones[2];
  assign rounded = result[22:0];
  assign carry_out = block_carry[3] & block_ones[3];

endmodule
