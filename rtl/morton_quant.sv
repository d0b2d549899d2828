// Morton code quantizer

module morton_quant (
  input  logic [2:0][31:0] quantized,
  output logic [23:0]      morton
);

  logic [2:0][7:0] code;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [7:0] exponent;
    logic       nan;
    logic       below;
    logic       above;
    logic [7:0] leading;
    logic [2:0] shift;

    assign exponent = quantized[axis][30:23];
    assign nan = (exponent == 8'hFF) & (quantized[axis][22:0] != 23'd0);

    // Give 0 below 0.5 (exponent 126) and 255 from 127.5 on (exponent 133, fraction 0x7F0000)
    assign below = quantized[axis][31] | (exponent < 8'd126);
    assign above = (exponent > 8'd133) | ((exponent == 8'd133) & (quantized[axis][22:16] == 7'h7F));

    // Take floor(2q) from the top eight significand bits
    assign leading = {1'b1, quantized[axis][22:16]};
    assign shift = 3'(8'd133 - exponent);

    always_comb begin
      if (nan | below) begin
        code[axis] = 8'd0;
      end else if (above) begin
        code[axis] = 8'd255;
      end else begin
        code[axis] = leading >> shift;
      end
    end
  end

  // Interleave from the most significant end: x, y, z
  for (genvar level = 0; level < 8; level++) begin : g_interleave
    assign morton[3*level+2] = code[0][level];
    assign morton[3*level+1] = code[1][level];
    assign morton[3*level] = code[2][level];
  end

endmodule
