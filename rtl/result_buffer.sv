// Tile result buffer

module result_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // Fill from the merge register, never stalled
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  output logic         fill_active,
  output logic         fill_bank,

  // Bin unit read, data in the next cycle
  input  logic         read_enable,
  input  logic [8:0]   read_slot,
  output logic [255:0] read_data
);

  localparam int LANES      = 2;
  localparam int LANE_WIDTH = 128;

  // Fill slots in arrival order
  logic [8:0] fill_slot;

  assign fill_active = fill_valid;
  assign fill_bank   = fill_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= '0;
    end else if (fill_active) begin
      fill_slot <= fill_slot + 9'd1;
    end
  end

  // Remember the bank of the read in flight
  logic read_bank;

  always_ff @(posedge clk) begin
    read_bank <= read_slot[0];
  end

  // Two banks of two box lanes
  logic [LANE_WIDTH-1:0] bank_data [2][LANES];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write   = fill_active && fill_bank == bank[0];
    assign bank_read    = read_enable && read_slot[0] == bank[0];
    assign bank_address = bank_write ? fill_slot[8:1] : read_slot[8:1];

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      result_ram u_ram (
        .clk          (clk),
        .chip_enable  (bank_write || bank_read),
        .write_enable (bank_write),
        .address      (bank_address),
        .write_data   (fill_data[lane*LANE_WIDTH +: LANE_WIDTH]),
        .read_data    (bank_data[bank][lane])
      );
    end
  end

  // Select the bank that was read
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_read
    assign read_data[lane*LANE_WIDTH +: LANE_WIDTH] = bank_data[read_bank][lane];
  end

  // Reads wait for a fill of the same bank
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_active && read_enable && fill_bank == read_slot[0]));
    end
  end

endmodule
