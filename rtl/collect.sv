// Tile result collection

module collect #(
  parameter int TILE_COUNT = 12,
  parameter int WEST_TILES = TILE_COUNT / 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [TILE_COUNT-1:0]        tile_valid,
  input  logic [TILE_COUNT-1:0][255:0] tile_data,

  output logic                         merge_valid,
  output logic [255:0]                 merge_data
);

  // Run one bus a side along the spine, from the outermost tile to the centre
  // Each tile joins the bus in a link of its own, which synthesis keeps apart, so the links are placed beside their
  // tiles and one bus a side reaches the merge register instead of every tile's result
  localparam int EAST_TILES = TILE_COUNT - WEST_TILES;

  logic [240:0] west_bus [WEST_TILES+1];
  logic [240:0] east_bus [EAST_TILES+1];

  assign west_bus[0] = '0;
  assign east_bus[0] = '0;

  for (genvar link = 0; link < WEST_TILES; link++) begin : gen_west
    collect_link #(
      .FIRST (link == 0)
    ) u_link (
      .valid   (tile_valid[link]),
      .data    (tile_data[link]),
      .bus_in  (west_bus[link]),
      .bus_out (west_bus[link+1])
    );
  end

  for (genvar link = 0; link < EAST_TILES; link++) begin : gen_east
    collect_link #(
      .FIRST (link == 0)
    ) u_link (
      .valid   (tile_valid[TILE_COUNT-1-link]),
      .data    (tile_data[TILE_COUNT-1-link]),
      .bus_in  (east_bus[link]),
      .bus_out (east_bus[link+1])
    );
  end

  // Merge the two sides
  logic [240:0] merged;

  assign merged = west_bus[WEST_TILES] | east_bus[EAST_TILES];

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
