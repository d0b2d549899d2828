// Instance record staging buffer

module stage_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Read return port, used bits only
  input  logic         rsp_valid,
  input  logic [607:0] rsp_data,

  // Fill of the coming edge
  output logic         fill_active,
  output logic         fill_bank,

  // Dispatcher read, data in the next cycle
  input  logic         read_enable,
  input  logic [6:0]   read_slot,
  output logic [607:0] read_data
);

  localparam int LANES      = 4;
  localparam int LANE_WIDTH = 152;

  // Register the return port
  logic         return_valid;
  logic [607:0] return_data;
  logic         return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= rsp_valid;
    end
  end

  clock_gate u_return_gate (
    .clk       (clk),
    .enable    (rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= rsp_data;
  end

  // Fill slots in arrival order
  logic [6:0] fill_slot;

  assign fill_active = return_valid;
  assign fill_bank   = fill_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= '0;
    end else if (fill_active) begin
      fill_slot <= fill_slot + 7'd1;
    end
  end

  // Remember the bank of the read in flight
  logic read_bank;

  always_ff @(posedge clk) begin
    read_bank <= read_slot[0];
  end

  // Two banks of four lanes, each lane holding 152 of the 608 used bits
  logic [255:0] bank_data [2][LANES];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic       bank_write;
    logic       bank_read;
    logic [5:0] bank_address;

    assign bank_write   = fill_active && fill_bank == bank[0];
    assign bank_read    = read_enable && read_slot[0] == bank[0];
    assign bank_address = bank_write ? fill_slot[6:1] : read_slot[6:1];

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      stage_ram u_ram (
        .clk          (clk),
        .chip_enable  (bank_write || bank_read),
        .write_enable (bank_write),
        .address      (bank_address),
        .write_data   ({104'd0, return_data[lane*LANE_WIDTH +: LANE_WIDTH]}),
        .read_data    (bank_data[bank][lane])
      );
    end
  end

  // Select the bank that was read
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_read
    assign read_data[lane*LANE_WIDTH +: LANE_WIDTH] = bank_data[read_bank][lane][LANE_WIDTH-1:0];
  end

  // Reads wait for a fill of the same bank
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_active && read_enable && fill_bank == read_slot[0]));
    end
  end

endmodule
