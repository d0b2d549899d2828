// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so scan controls the reset from the pin
  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
