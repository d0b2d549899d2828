// Ring stage

module ring_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_west_n,
  input  logic         rst_east_n,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [255:0] ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [255:0] ring_out_data,
  output logic         cmd_valid,
  output logic [255:0] cmd_flit,
  input  logic         cmd_take,
  input  logic [7:0]   cluster_next,
  input  logic [7:0]   cluster_after_next,
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [255:0] done_flit
);

  // West buffer side
  logic         head_valid;
  logic         head_build;
  logic [255:0] head_data;
  logic         centre_ready;
  logic         centre_hold;

  // East buffer side
  logic         east_valid;
  logic         east_pending;
  logic         east_ready;
  logic [255:0] east_data;

  // West skid buffer, placed at the west ring pins
  ring_west_buffer u_west (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_west_n         (rst_west_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .cluster_after_next (cluster_after_next),
    .out_ready          (centre_ready),
    .hold               (centre_hold),
    .head_valid         (head_valid),
    .head_build         (head_build),
    .head_data          (head_data)
  );

  // Centre skid buffer, placed by the command queue: BUILD offer and DONE merge
  ring_centre_buffer u_centre (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cluster_next (cluster_next),
    .in_valid     (head_valid),
    .in_ready     (centre_ready),
    .in_build     (head_build),
    .in_data      (head_data),
    .hold         (centre_hold),
    .done_valid   (done_valid),
    .done_ready   (done_ready),
    .done_flit    (done_flit),
    .cmd_valid    (cmd_valid),
    .cmd_flit     (cmd_flit),
    .cmd_take     (cmd_take),
    .out_valid    (east_valid),
    .out_pending  (east_pending),
    .out_ready    (east_ready),
    .out_data     (east_data)
  );

  // East skid buffer, placed at the east ring pins
  ring_east_buffer u_east (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_east_n     (rst_east_n),
    .scan_en        (scan_en),
    .in_valid       (east_valid),
    .in_pending     (east_pending),
    .in_ready       (east_ready),
    .in_data        (east_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

endmodule
