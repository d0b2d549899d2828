// Two-flop synchronizer

module bit_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // Leave both stages without reset so the far side's level shows through during a reset
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
