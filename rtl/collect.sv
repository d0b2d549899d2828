// Tile result collection

module collect #(
  parameter int TILE_COUNT = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [TILE_COUNT-1:0]        tile_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_COUNT-1:0][255:0] tile_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                         merge_valid,
  output logic [255:0]                 merge_data
);

  // Gate each tile's result fields by its valid
  logic [240:0] gated [TILE_COUNT];

  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : gen_gate
    assign gated[tile] = {tile_data[tile][247:128], tile_data[tile][120:0]} & {241{tile_valid[tile]}};
  end

  // Merge the gated buses
  logic [240:0] merged;

  always_comb begin
    merged = '0;
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      merged = merged | gated[tile];
    end
  end

  // Merge register
  logic [240:0] merge_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= |tile_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_fields <= merged;
  end

  // Leave the unused result bits at zero
  assign merge_data = {8'd0, merge_fields[240:121], 7'd0, merge_fields[120:0]};

  // Results leave the tiles one at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((tile_valid & (tile_valid - 1'b1)) == '0);
    end
  end

endmodule
